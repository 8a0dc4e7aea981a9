Giewont-HLU interface
=====================

Giewont-HLU is the halo load unit of one shader cluster. The top, ``hlu_top``,
takes wave requests and configuration packets from the cluster dispatch link
and hands each wave to one of eight loader slices, ``hlu_slice``. Each slice
holds the 32x32-pixel tile of its core and returns the 10x6-pixel window around
the wave, eight 64-bit pixels a beat, on the core link. The core writes the tile
over the same link. This document gives everything that can be seen at the
ports and configuration registers of both levels.

Conventions
-----------

There is one clock, ``clk``, and every port is sampled or driven on its rising
edge. ``rst_n`` is active low and synchronous.

Every channel is valid/ready. A transfer takes place at a rising edge where
both ``*_valid`` and ``*_ready`` are high. The design's own ``*_valid`` never
depends on the ``*_ready`` it receives, and once it raises ``*_valid`` it keeps
the valid and its payload unchanged until the transfer. The design does not
require the same of its senders: a sender may change or drop an offer that has
not been accepted. The design's ``*_ready`` may depend on anything, and may be
low for any number of cycles unless a bound is given below.

A latency of *n* cycles from a transfer at edge *t* means that the answer is
first transferred at edge *t + n*, with the receiver ready. A bound of *n*
cycles after an offer or input change that is first sampled at edge *e* is met
at edge *e + n*.

Tile layout
-----------

A tile is 32x32 pixels of 64 bits. Pixel (x, y), with x and y from 0 to 31, is
kept in bank ``4*(y mod 2) + (x mod 4)`` at word ``8*(y div 2) + (x div 4)``.
The eight pixels of one word form a quad of 4x2 pixels aligned to (4, 2). Quad
*q* covers x from ``4*(q mod 8)`` to ``4*(q mod 8) + 3`` and y from
``2*(q div 8)`` to ``2*(q div 8) + 1``, and its pixel *i* (i from 0 to 7) is
at x = ``4*(q mod 8) + (i mod 4)``, y = ``2*(q div 8) + (i div 4)``, in bank
*i*.

For ordering, the tile is divided into 64 regions of 4x4 pixels. Pixel (x, y)
is in region ``8*(y div 4) + (x div 4)``, and quad *q* lies wholly in region
``8*(q div 16) + (q mod 8)``.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``wave_valid``
     - in
     - 1
     - wave request offered
   * - ``wave_ready``
     - out
     - 1
     - wave request accepted
   * - ``wave_x``
     - in
     - 2
     - wave column, origin x0 = 8 * ``wave_x``
   * - ``wave_y``
     - in
     - 3
     - wave row, origin y0 = 4 * ``wave_y``
   * - ``wave_tag``
     - in
     - 8
     - returned with every beat of the window
   * - ``core_halo_valid``
     - out
     - 1
     - halo beat offered
   * - ``core_halo_ready``
     - in
     - 1
     - halo beat accepted
   * - ``core_halo_data``
     - out
     - 512
     - lane *k* in bits ``64*k+63 : 64*k``
   * - ``core_halo_lane_valid``
     - out
     - 8
     - bit *k* set when lane *k* carries a pixel
   * - ``core_halo_lane_index``
     - out
     - 48
     - window index of lane *k* in bits ``6*k+5 : 6*k``
   * - ``core_halo_tag``
     - out
     - 8
     - the wave's tag
   * - ``core_halo_last``
     - out
     - 1
     - last beat of the window
   * - ``core_wr_valid``
     - in
     - 1
     - write beat offered
   * - ``core_wr_ready``
     - out
     - 1
     - write beat accepted
   * - ``core_wr_quad``
     - in
     - 7
     - quad number *q*
   * - ``core_wr_mask``
     - in
     - 8
     - bit *i* enables pixel *i*
   * - ``core_wr_data``
     - in
     - 512
     - pixel *i* in bits ``64*i+63 : 64*i``
   * - ``bist_cmd_hold``
     - in
     - 1
     - MBIST wants the banks: stop accepting, drain, then give up the banks
   * - ``bist_cmd_clear``
     - in
     - 1
     - clear the result of every bank
   * - ``bist_cmd_valid``
     - in
     - 1
     - one March operation
   * - ``bist_cmd_write``
     - in
     - 1
     - 1 writes, 0 reads and compares
   * - ``bist_cmd_addr``
     - in
     - 7
     - word address of the operation
   * - ``bist_cmd_data``
     - in
     - 1
     - data background: the word written, or expected, is 64 copies of this bit
   * - ``bist_cmd_select``
     - in
     - 3
     - bank whose result drives ``bist_result_fail``, ``_addr`` and ``_count``
   * - ``bist_result_idle``
     - out
     - 1
     - the slice has drained and the banks belong to MBIST
   * - ``bist_result_fail``
     - out
     - 1
     - the selected bank has failed a read
   * - ``bist_result_addr``
     - out
     - 7
     - first failing address of the selected bank
   * - ``bist_result_count``
     - out
     - 8
     - failing reads of the selected bank, saturating at 255
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The ``core_*`` ports face the core on the north edge. All other ports face the
spine on the south edge.

Wave requests and halo beats
----------------------------

A wave request names the wave's 8x4-pixel block by ``wave_x`` (0 to 3) and
``wave_y`` (0 to 7). Its window is the 10x6 pixels around it. Window index
``w = 10*r + c``, with row r from 0 to 5 and column c from 0 to 9, is the
pixel at ``x = clamp(x0 - 1 + c)``, ``y = clamp(y0 - 1 + r)``, where clamp
limits a coordinate to 0..31. At a tile edge several window indices therefore
name the same pixel, and each of them is returned with that pixel's value.

Every accepted wave gets exactly one window. Windows are returned in the order
in which their requests were accepted, and the beats of two windows never mix.
A window is between 8 and 60 beats long, and its 60 window indices each appear
in exactly one lane of one of its beats. Within a beat:

* the valid lanes are lanes 0 to n-1, with n from 1 to 8;
* the window indices of the valid lanes rise strictly from lane 0;
* an invalid lane carries zero data and index 0;
* ``core_halo_tag`` is the wave's tag, and ``core_halo_last`` is set on the
  window's final beat only.

The order of window indices from one beat to the next is free.

Without contention (no write beat and no held load, ``core_halo_ready`` high)
the first beat of a window is transferred 7 cycles after its wave request, and
an interior window takes 9 beats. Requests offered back to back then give one
window every 9 cycles, for every wave position. The specification's limits are
8 cycles and 9 cycles a window.

Write beats
-----------

A write beat writes pixel *i* of ``core_wr_data`` into quad ``core_wr_quad`` if
``core_wr_mask[i]`` is set, and leaves the other pixels of the quad unchanged.
A beat with a zero mask is accepted like any other and writes nothing.
``core_wr_ready`` never depends on ``core_halo_ready``: writes are never held
for a load or for halo back-pressure. They wait only for bank access (below),
for MBIST and for reset.

Ordering of writes and loads
----------------------------

A load is the window of one wave request, and it is taken at the edge where its
request is accepted. For each pixel of the window:

* every write accepted before that edge, or at that same edge, is returned;
* a write accepted after that edge and no later than the edge at which the
  window's last beat is transferred may or may not be returned, window index
  by window index, and the order is free there;
* a write accepted after the last beat's transfer is not returned.

A pixel is returned with the value of the newest write to it that the load
sees, or with what the tile held before, where no write is seen. Where two
window indices name the same clamped pixel, each is a separate return under
this rule. They share one bank read when they are scheduled into one beat, but
the look-ahead and the eight-lane cap can put them into different beats, so
a write to that pixel accepted after the load can be seen by one index and not
by the other. Without such a write they carry the same value.

To keep this order, a slice holds a load whose window touches a region with
writes in flight (accepted and not yet written to the banks) until those writes
have landed. Such a load is held for at most 6 cycles, whatever writes are
accepted after it. Bank contention, below, comes on top.

At the top, the same rule holds with the load taken at the edge where its
wave packet is accepted on ``disp_req_*``, and writes counted at
``coreN_wr_*``: writes accepted at or before that edge are returned, writes
accepted after the window's last beat are not, and between these points the
order is free.

Bank contention
---------------

A write beat takes, in one cycle, the banks that its mask enables. Loads and
writes then compete for banks. When both are waiting they alternate: a cycle
that served a write is followed by one that serves the load. A write offered
continuously is therefore accepted within 4 cycles of being offered, and a
window makes progress at least every other cycle, whatever the write traffic.

Back-pressure
-------------

While ``core_halo_ready`` is low, the slice keeps the offered beat and stops
scheduling new beats. No beat is lost or repeated. Writes continue to be
accepted and to land.

MBIST at the slice
------------------

The top raises ``bist_cmd_hold`` to test the banks. The slice then lowers
``wave_ready`` and ``core_wr_ready`` within two cycles and accepts no further
waves or writes. Transfers accepted before that are completed: every accepted
write lands and every accepted window is delivered in full. The slice then
raises ``bist_result_idle``, and the banks belong to MBIST until
``bist_cmd_hold`` falls. The hold may fall before ``bist_result_idle`` rises.
Transfers accepted before the hold then still complete, the tile and the write
tracker are kept, and from the edge that first samples the hold low the slice
works as in normal operation, with an offer that stands at that edge counted
as first sampled there.

The hold closes the write port together with the wave port. A core may hold
``core_halo_ready`` low until one of its writes is accepted, and a window still
open at the hold would then never drain. The top therefore raises
``bist_cmd_hold`` only once every window that the slice has accepted has been
delivered (see MBIST at the top). The slice still drains correctly when the
hold rises earlier, provided that its core takes the beats.

While ``bist_result_idle`` is high, each cycle with ``bist_cmd_valid`` applies
one operation to all eight banks: a write of ``{64{bist_cmd_data}}`` to word
``bist_cmd_addr``, or a read of that word compared against
``{64{bist_cmd_data}}``. The compare takes place 5 cycles after the operation
is sampled at the slice's port. Each bank keeps its own result:

* ``fail``, set by the first failing read;
* ``addr``, the word address of the first failing read;
* ``count``, the number of failing reads, saturating at 255.

A cycle with ``bist_cmd_clear`` clears all eight results, in order with the
operations: the clear takes effect 5 cycles after it is sampled, as a compare
does. A read sampled in the same cycle as a clear loses its result, so the top
never sends one there. ``bist_result_fail``, ``bist_result_addr`` and
``bist_result_count`` give the result of the bank named by ``bist_cmd_select``
two cycles earlier, as it stood after every operation sampled at least 7 cycles
before. Operations sampled while ``bist_result_idle`` is low are ignored. If
``bist_result_idle`` is high at the edge that first samples ``bist_cmd_hold``
low, an operation sampled at that edge is still applied.

When ``bist_cmd_hold`` falls after ``bist_result_idle`` has risen, the slice
clears its write tracker, lowers ``bist_result_idle`` and accepts waves and
writes again within two cycles. The tile contents are then undefined until
they are written again.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``disp_req_valid``
     - in
     - 1
     - request packet offered
   * - ``disp_req_ready``
     - out
     - 1
     - request packet accepted
   * - ``disp_req_data``
     - in
     - 64
     - request packet
   * - ``disp_rsp_valid``
     - out
     - 1
     - response packet offered
   * - ``disp_rsp_ready``
     - in
     - 1
     - response packet accepted
   * - ``disp_rsp_data``
     - out
     - 64
     - response packet
   * - ``coreN_halo_*``, ``coreN_wr_*``
     - 
     - 
     - the core link of slice N, N from 0 to 7, with the slice's ``core_halo_*``
       and ``core_wr_*`` ports and widths
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 144
     - chains ``16*N+15 : 16*N`` run through slice N, chains ``143 : 128``
       through the top's own logic
   * - ``scan_out``
     - out
     - 144
     - scan chain outputs, numbered as ``scan_in``

Request packets
~~~~~~~~~~~~~~~

Bits 63:60 of ``disp_req_data`` give the packet kind. Fields not listed are
ignored.

.. list-table::
   :header-rows: 1

   * - kind
     - packet
     - fields
   * - 1
     - wave request
     - core 59:57, ``wave_x`` 56:55, ``wave_y`` 54:52, tag 51:44
   * - 2
     - register write
     - register 59:52, data 31:0
   * - 3
     - register read
     - register 59:52

A wave request goes to slice *core*. Packets are taken in order. A register
read is answered with one response, and a register write with none unless it
fails. Any other kind, and a read or write of a register that is not listed
below, or a write to a read-only one, gives an error response and has no other
effect. An all-zero packet is of kind 0 and so gets an error response.

Response packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - packet
     - fields
   * - 3
     - register data
     - register 59:52, data 31:0
   * - 4
     - MBIST result
     - macro 59:54, fail 53, first failing address 52:46, fail count 45:38
   * - 15
     - error
     - kind of the offending packet 59:56, its bits 59:52 in 55:48

Bits not listed are zero. Register data and error responses leave in the order
of the packets that caused them. MBIST results may come between them. After a
response packet is transferred, ``disp_rsp_valid`` is low for at least one
cycle, so packets leave at most every other cycle.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - contents
   * - 0x00
     - ``HLU_ID``
     - read
     - 0x484C5501
   * - 0x01
     - ``MBIST_CONTROL``
     - read, write
     - write bit 0 = 1 to launch MBIST; ignored while a test runs. Reads
       bit 0 = test running.
   * - 0x02
     - ``MBIST_STATUS``
     - read
     - bit 0 test running, bit 1 a test has finished since reset, bit 2 a
       macro failed in the last test
   * - 0x03
     - ``MBIST_FAIL_LOW``
     - read
     - bit m = fail of macro m, for m from 0 to 31
   * - 0x04
     - ``MBIST_FAIL_HIGH``
     - read
     - bit m - 32 = fail of macro m, for m from 32 to 63
   * - 0x05
     - ``ERROR_COUNT``
     - read, write
     - error responses, counted in packet order, 16 bits, saturating; any
       write clears it

Macro *m* is bank ``m mod 8`` of slice ``m div 8``. Registers read as zero
from reset, ``HLU_ID`` aside.

MBIST at the top
~~~~~~~~~~~~~~~~

A write of 1 to bit 0 of ``MBIST_CONTROL`` launches a March C- test of all 64
macros: ascending w0; ascending r0 w1; ascending r1 w0; descending r0 w1;
descending r1 w0; ascending r0, over the 128 words, 1,280 operations in all.
Waves accepted before the launch packet are delivered in full before the test
starts, so the test waits for the wave queues to empty. From the launch the top
sends no more waves. Register packets are still taken during the test, but the
first wave packet after the launch waits on ``disp_req_*`` (``disp_req_ready``
low) until the test ends, and the packets behind it wait with it. During a test
the port decides from an offer that has stood for one cycle, so a sender must
keep its offer unchanged until it is accepted, and the port takes at most one
packet every other cycle.

The test then starts in three steps:

#. The wave queues empty into the slices, and each slice returns every window
   accepted before the launch packet. Writes are still taken meanwhile, so a
   core may hold ``coreN_halo_ready`` low until its write is accepted.
#. Every slice stops taking writes (``coreN_wr_ready`` low) and lets the writes
   that it has accepted land.
#. Once every slice has reported this, after it has seen the hold, the macros
   are tested in lockstep.

A wave accepted before the launch packet therefore returns the tile as the
ordering rule gives it, never MBIST data, and a write accepted before the hold
lands before the first MBIST operation.

The test ends with 64 MBIST result packets, one for each macro in ascending
macro order. A macro that passed reports fail, address and count as zero. At
the launch, bit 2 of ``MBIST_STATUS`` and both fail registers are cleared. Each
fail bit is set as its result packet is offered, and bit 2 is the OR of the
fail bits, so a read during the test shows the results sent so far. Bit 1 is
set when the last result packet has left, and stays set until a reset. A
packet taken at the edge at which the last result packet is transferred, or at
the edge before it, already finds the test over: a read of ``MBIST_STATUS``
shows bit 1 set and bit 0 clear, and a launch starts the next test. A packet
taken at an earlier edge of the test finds it still running, unless a packet
ahead of it still waits for its register data or error response. In that case
either outcome is allowed. The last result packet is sent within 6,000 cycles
of the launch packet's transfer, provided that every ``coreN_halo_ready`` and
``disp_rsp_ready`` is high from the launch packet's transfer to the last
result. After the last result packet the slices take waves and writes again,
with their write trackers cleared and their tile contents undefined.

Reset
-----

``rst_n`` is synchronous and active low. A port closes when the reset reaches
the logic behind it, and stays closed (no transfer accepted, no valid raised)
until a short time after ``rst_n`` rises:

* at the slice, every port is closed from the first edge after the one at
  which ``rst_n`` is first sampled low;
* at the top, the dispatch ports close within 2 edges, and the core link of
  slice N within N + 3 edges, after the edge at which ``rst_n`` is first
  sampled low, because the reset reaches slice N through N + 2 spine
  registers. A transfer taken in that time is cleared with everything else.

Behind every port the logic enters reset only at or after the edge from which
the port is closed, so no port takes a transfer at an edge where the logic
behind it is in reset. The dispatch logic at the west end enters reset 2 edges
after the edge at which ``rst_n`` is first sampled low, before any slice does,
so no wave is taken for a slice that is already in reset.

.. list-table::
   :header-rows: 1

   * - level
     - minimum low time
     - ports open at most this many cycles after ``rst_n`` rises
   * - ``hlu_slice``
     - 8 cycles
     - 4
   * - ``hlu_top``
     - 32 cycles
     - 24

A reset held for its minimum length clears every window, write and wave in
flight, the write tracker, the wave queues and credits, and the MBIST state
and results. Windows in flight are dropped without their remaining beats. The
tile contents are undefined after a reset. At power-up, what a port offers or
takes before it first closes is undefined and is dropped. A transfer offered
in the first cycle after ``rst_n`` rises is accepted once the port opens and
is then handled as usual.

Scan
----

In ``shift`` mode ``scan_en`` is high and each chain shifts one bit a cycle
from ``scan_in`` to ``scan_out``. The chains, their lengths and their order
are listed in the scan chain description.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - write and load accepted at the same edge
     - the write is returned by the load
   * - write to a pixel of a window between the load and its last beat
     - free, window index by window index
   * - two writes to one pixel
     - the later accepted one wins
   * - write and load competing for a bank
     - they alternate; the write waits at most 4 cycles
   * - write with a zero mask
     - accepted, writes nothing, holds no load for long
   * - clamped window indices on one pixel
     - the same value, unless a write to the pixel races the load, which one
       index may see and another not
   * - ``core_halo_ready`` low
     - beat held, scheduling stops, writes go on
   * - register read during MBIST
     - answered; result packets may come before or after it
   * - wave packet during MBIST
     - waits on ``disp_req_*`` until the test ends
   * - second launch during MBIST
     - ignored, but one taken at the edge of the last result packet's transfer
       or the edge before starts the next test
   * - MBIST launched mid-traffic
     - accepted waves and writes complete first; afterwards the tile is
       undefined
   * - reset mid-traffic
     - everything in flight is dropped; the tile is undefined
