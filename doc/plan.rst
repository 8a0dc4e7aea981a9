Giewont-HLU design plan
=======================

Giewont-HLU is the halo load unit of one shader cluster, built in ASAP7 for
1.1 GHz at SS, 0.63 V, 100 C. Eight loader slices (``hlu_slice``, one
hardened partition placed eight times) each keep the 32x32-pixel tile of one
core in eight 128x64 SRAMs and return the 10x6-pixel window around an 8x4-pixel
wave, eight 64-bit pixels a beat. A shared top (``hlu_top``) decodes the
cluster dispatch link, sends waves along a spine to the slices and runs MBIST
on all 64 macros. Everything runs on the single clock ``clk``.

What is seen at the ports and registers, with the outcome wherever requests
meet, is given in *Giewont-HLU interface*. This plan describes how the design
produces it. The review of the plan and of the design as built is kept in
*Giewont-HLU design review*.

Figures that rest on the abstract SRAM model (``fakeram7_128x64``, which has a
typical-only Liberty and no real layout) are marked *(estimate)*. They are the
SRAM's size, timing and power, and everything derived from them. Figures
marked *measured* come from the testbenches of the two levels.

The slice
---------

Pixel (x, y) of the tile sits in bank ``4*(y mod 2) + (x mod 4)`` at word
``8*(y div 2) + (x div 4)``, as in *Giewont-HLU interface*, section Tile
layout. A 4x2 quad is therefore one word of all eight banks, and a write beat
fills one word address in every bank it enables.

The units below are listed in the order in which a wave's data flows through
them. The write path joins that flow at the bank collars.

Wave port
~~~~~~~~~

The request register takes ``wave_x``, ``wave_y`` and ``wave_tag`` when
``wave_valid`` and ``wave_ready`` are both high. It holds one wave, and
``wave_ready`` is a register that is high only while the request register is
empty. A wave that reaches an idle slice moves on into the pixel queue at the
next edge. A wave that arrives while a window is still
being scheduled waits in the request register until that window has issued its
last request. ``wave_ready`` is also low during reset and from the edge that
samples ``bist_cmd_hold``.

In its first cycle in the request register the wave is checked against the
dirty-region tracker, exactly once. The result is a count of tracker swaps to
wait for, which counts down in the request register and then in the pixel
queue. The scheduler issues nothing from a window until its count is zero.

Dirty-region tracker
~~~~~~~~~~~~~~~~~~~~

The tracker divides the tile into 64 regions of 4x4 pixels (region
``8*(y div 4) + (x div 4)``, and quad *q* lies in region
``8*(q div 16) + (q mod 8)``). It keeps two phases, *open* and *closed*, each a
64-bit region map with a 2-bit count of writes in flight.

* A write is marked one edge after it is accepted, from the write port
  register, into the phase that was open in the cycle before that edge. The
  mark sets the region's bit and increments that phase's count.
* A write lands at the SRAM edge that writes it, whatever its mask, and
  decrements the count of the phase it was marked in. A write with mask 0
  passes the same stages and lands the same way.
* At every edge after a cycle in which the closed count is zero, the closed
  map is cleared and the phases swap. With no writes in flight they swap at
  every edge.
* A load is checked in its first cycle in the request register, against both
  maps and also against a write that sits in the write port register and has
  not been marked yet. That bypass is what makes a write accepted at the same
  edge as the load count as older. If the window touches the open map or that
  write, the load waits for two swaps, and if it touches only the closed map,
  for one. The swap at the end of the check cycle counts.

At most three writes are in flight at once, since each is counted for at most
three edges and one write is accepted a cycle, so 2 bits suffice.

With the depths as built, the tracker never changes a value that a load
returns. A write lands at most 4 edges after its acceptance, and 3 if it is not
held for the read's turn. A load's first SRAM read is sampled 4 edges after its
acceptance at the earliest. A write accepted at the same edge as the load can
land at the load's earliest read edge only if it was held, and it then takes
its banks in the first cycle in which the load can issue, so the load's reads
of those banks wait.
Every write accepted earlier lands earlier still. The tracker's holds are
therefore seen only as load delay. For example, with nothing else in flight, a
write into region 9 is accepted at edge 100. It is marked at edge 101, where
the phases also swap, so it lies in the closed map, and it lands at 103. A load
over region 9 accepted at 101 finds the bit in the closed map and waits for one
swap, which comes at 104. Its first bank read moves from edge 105 to 107,
though the write had landed at 103 in either case.

We keep the tracker because the requirements name it and because it keeps the
ordering rule if closure adds a register to the write path. The path from the
north-edge port registers to the banks is long, and such a register is the
likeliest change of the slice. A register added after the write port register
leaves the mark and the check in step, and the pipeline model covers it, but
it makes four writes in flight possible, so the counts must then grow to
3 bits. A register added in front of the write port register would make a same-edge
write miss the check, so it must be matched by one in front of the request
register.

Ordering rule
~~~~~~~~~~~~~

A load returns every write accepted before or at the edge at which the load was
accepted. Writes accepted after that edge and up to its last beat may or may
not be seen, window index by window index, and writes after the last beat are
not. Writes are never held for a load, so ``core_wr_ready`` never depends on
``core_halo_ready``. The rule at the slice and at the top ports is stated in
*Giewont-HLU interface*, section Ordering of writes and loads.

Address generator and pixel queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator expands a window into its 60 pixel requests, each carrying the
bank, the word and the window position (row and column, so index
``w = 10*r + c``). Coordinates are clamped to 0..31 before the bank and word are
formed, so at a tile edge several requests name the same pixel.

Requests are emitted in row pairs (rows 0-1, 2-3, 4-5), within a pair column by
column, and top row first within a column. The first eight requests of an
interior window are therefore (r0,c0), (r1,c0), (r0,c1), (r1,c1) and so on.
Within a row pair any eight consecutive requests hit eight different banks,
because they span four or five columns and two of them with the same x mod 4
(columns c and c + 4) lie in different rows. Across the boundary of two row
pairs this does not hold. Requests 16 to 23 of an interior window contain
(r0,c8) and (r2,c0), both in bank 7 (x mod 4 = 3, odd y). The scheduler's
look-ahead absorbs the repeat.

The pixel queue holds the oldest ``LOOKAHEAD`` pending requests of the current
window. Every cycle the requests that did not issue move up in order, and the
generator refills the tail from the next eight requests of the window. When the
window has issued its last request and a wave waits in the request register,
the queue loads the first ``LOOKAHEAD`` requests of the new window at the same
edge. These are formed directly from the request register, so windows follow
each other with no idle cycle.

Conflict scheduler
~~~~~~~~~~~~~~~~~~

Every cycle the scheduler issues a set of requests from the pixel queue, oldest
first. A request issues when:

* every older request in the queue for the same bank names the same word, so
  that it either takes a free bank or shares the read of an older request for
  the same pixel (up to four requests at a tile corner);
* its bank is not taken by a write in that cycle;
* fewer than eight requests before it issue, so a beat holds at most eight,
  shared ones included. This limit binds only for ``LOOKAHEAD`` above 8.

The issued set, the bank words and the tag go into the schedule register. In
the next cycle the issued requests are ranked by window index into lanes, and
the bank read enables and words are formed. The lane descriptors are then
registered beside the bank input registers and travel with the beat.

An interior window needs at least 9 beats whatever ``LOOKAHEAD`` is, because
one bank serves one read a cycle and the busiest banks hold 9 of its pixels.
The window's columns run from x0 - 1 to x0 + 8 with x0 a multiple of 8, so
x mod 4 takes the values 3, 0, 1, 2, 3, 0, 1, 2, 3, 0. Values 0 and 3 occur
three times and 1 and 2 twice. Its six rows give three even and three odd y.
Banks with x mod 4 of 0 or 3 therefore hold 3 x 3 = 9 pixels and the others
2 x 3 = 6, 60 in all. The eight lanes alone would allow 60 / 8 = 7.5 beats, so
the banks set the bound.

Working the issue rule cycle by cycle over all 32 wave positions gives:

=============  ================================  ====================
``LOOKAHEAD``  beats per window, worst position  beats, best position
=============  ================================  ====================
4              15                                15
5              12                                12
6              12                                11
7 to 16        9                                 9
=============  ================================  ====================

Clamped windows read fewer distinct pixels (45 at wave (0,0)) but still have
one bank with 9 of them, so every position takes 9 beats from ``LOOKAHEAD`` 7
up. The RTL is written for 8 to 16.

Write path and bank contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write beat takes one quad. Pixel i of ``core_wr_data`` goes to bank i at word
``core_wr_quad`` when ``core_wr_mask[i]`` is set. The SRAM has no bit mask and
needs none, since a pixel is a whole word.

The write port register holds one beat. In the cycle after acceptance the write
normally moves into the write stage, which sits beside the schedule register,
and its masked banks count as taken for the reads issued in that same cycle.
The two stages then load the bank input registers at the same edge. If a
write cycle kept a read request from its bank, a ``read_turn`` flag is set,
and a write in the port register in the next cycle waits there for that cycle
while the read goes. A write therefore waits there at most one cycle, and a window makes
progress at least every other cycle.

=======  ===============================================================
edge     write accepted at edge a, not held
=======  ===============================================================
a        write port register, bank arbitration against the pixel queue
a+1      marked in the tracker; write stage
a+2      bank input registers
a+3      SRAM edge, the write lands
=======  ===============================================================

A held write spends one more cycle in the port register and lands at a+4.

``core_wr_ready`` is a register. It is high when the slice is out of reset,
``bist_cmd_hold`` is low, and it is not the case that a write will be waiting
in the port register while the read has the turn. Ready therefore never falls
for two cycles in a row on account of contention, and a write offered
continuously is accepted within 2 cycles, inside the 4 of *Giewont-HLU
interface*, section Bank contention.

Bank collars
~~~~~~~~~~~~

Each bank has a collar beside its pin edge. It holds:

* the bank input register (chip enable, write enable, address, write data),
  which drives the SRAM pins directly, with the multiplexer ahead of it. An
  MBIST operation takes priority, then a write, then a read. A read and a write
  never meet on one bank, since the scheduler issues no read to a bank that a
  write takes;
* the read-data register at the SRAM outputs, loaded only when the read-data
  stage can move on. A read whose beat is held by back-pressure stays on the
  SRAM outputs, since no further read of that bank is issued until it moves.
  This relies on the SRAM keeping its outputs through writes and idle cycles,
  as the bench's SRAM model does *(estimate)*;
* the MBIST comparator, which compares the read-data register one cycle later
  with the expected background that travels with the operation;
* the bank's result: a sticky fail bit, the first failing address and a
  saturating 8-bit count of failing reads.

An MBIST operation is sampled into the slice's MBIST port register at edge s
and applied only if ``bist_result_idle`` was high as seen at that edge. It
reaches the bank input register at s+1, the SRAM at s+2, the read-data register
at s+3, the compare register at s+4 and the result registers at s+5. A clear
travels down a matching pipeline and takes effect at s+5 too, so clears and
compares stay in order. The select is registered at the port, and the selected
bank's result is registered at the outputs, so the result of the selected bank
appears two cycles after the select. Together this gives the 7 cycles stated in
*Giewont-HLU interface*, section MBIST at the slice.

The banks are instantiated in a generate loop named ``gen_bank``, and the top
places the slices in one named ``gen_slice``. The bench's SRAM model takes the
macro number (8 x slice + bank) from these names.

Read crossbar
~~~~~~~~~~~~~

The crossbar is an 8x8 crossbar of 64-bit pixels from the eight read-data
registers to the eight lanes, 512 multiplexers of eight inputs. The lane
descriptors reach the read-data stage with their beat, where each lane's window
index is formed as ``10*r + c``. Each lane selects one bank, so one bank read
can feed up to four lanes at a clamped corner. An unused lane carries zero data
and index 0. The crossbar has no register of its own and feeds the output
register and the skid buffer.

Halo output and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output register drives ``core_halo_*`` directly. Behind it is a skid buffer
of 3 entries of 577 bits (data, lane valid bits, lane indices, tag and last
flag). ``core_halo_ready`` acts only on the clock-gate enables of the output
register and on the few flops that control the skid buffer. The output
register has one clock gate for each lane and one for the tag, so that each
gate drives about 70 flops. With one gate for all of them the tree placed it
some 200 ps ahead of the port registers. The skid entry at the tail takes
every beat, whether it is pushed or not, so its enable does not depend on
``core_halo_ready`` either. A beat that goes straight to the output register
leaves the tail where it was, and the entry is written again by the next beat.

Even the per-lane gates are clocked about 120 ps ahead of the port registers,
which leaves the path from ``core_halo_ready`` to their enables little time. In
slice-signoff-4 (commit 3918df0) it had 21 ps of slack inside the slice, with
337 ps of data path from the port and 42 ps of ICG setup. The top adds its
port buffer (about 19 ps) and 5% OCV on its deeper clock tree, and top-eval-3
(commit ba36ffd, global route) missed the path by 78.9 to 84.7 ps. The port
therefore enters the enables through one gate. The output register loads on
``load_when_empty | (core_halo_ready & load_when_ready)``, where both terms
are registers loaded with their next-cycle values. ``load_when_ready`` is set
when a beat will be waiting (in the skid buffer, or arriving from the
crossbar, which gives ``next_data_valid`` for this), and ``load_when_empty``
when, in addition, ``core_halo_valid`` will be low. This is the former
``(skid_used | beat_valid) & (~core_halo_valid | core_halo_ready)`` in every
cycle, so the port behaves as before. After synthesis of commit 5201230 the
port reaches the gates through one inverter and one OAI21, where it went
through an OR2, an AND2 and an AO21 before. The slice's own constraints now
also count the top's share of the core link, as given under Budgets.

The scheduler issues only while the skid buffer is empty, and the SRAM and
read-data stages hold two cycles after the skid buffer first takes a beat.
Suppose the output register cannot take a beat at edge s. That beat goes into
the skid buffer, and the scheduler issues nothing from the cycle after edge s
on. At edge s four newer beats are on their way, in the read-data register, in
the SRAM stage, in the bank input registers and in the schedule register. The
read-data and SRAM stages run for two more cycles, so the first two follow it
into the skid buffer, and the other two stop in the read-data register and on
the SRAM outputs. At most 3 beats are therefore caught in the skid buffer. The
count is reached whenever the core holds ready low for three cycles during a
stream of beats, as in the back-pressure run of the slice bench. Once the core
takes beats again and the skid buffer empties, the scheduler restarts, so each
stall costs a few cycles of throughput and no beat is lost or repeated.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The SRAM samples its inputs on a clock edge and shows the read data after that
edge, so it counts as a pipeline stage. A wave accepted at edge t meets these
edges on its way to the core port:

====  ===============================  ==============================================
edge  register loaded                  work in the following cycle
====  ===============================  ==============================================
t     request register                 region check, first requests of the window
t+1   pixel queue                      conflict check and issue, compaction, refill
t+2   schedule register, write stage   lane ranking, bank reads, MBIST, write and
                                       read multiplexer
t+3   bank input and lane registers    SRAM setup
t+4   SRAM's own edge                  SRAM read (218 ps, *estimate*)
t+5   read-data register               read crossbar, skid multiplexer
t+6   output register                  core-link wire
====  ===============================  ==============================================

The first beat is transferred at edge t+7, 7 cycles after the wave (*measured*
``halo_latency_cycles`` 7), against the specification's limit of 8. One
register can still be added during closure. A register added to the beat path
also adds one skid entry of 577 flops, and one added to the write path is
covered under the tracker above.

An interior window takes 9 beats and beats of two windows never mix, so
back-to-back interior windows give one window every 9 cycles (*measured*
``window_cycles`` 9.00).

Slice flops
~~~~~~~~~~~

Flops set the scan chains and much of the area. Counted from the RTL at
``LOOKAHEAD`` 11:

==========================================================  ======
unit                                                        flops
==========================================================  ======
wave port and address generator                             37
dirty-region tracker                                        133
pixel queue, schedule register and lane descriptors         486
write port register and write stage (2 x 527, and control)  1,063
bank collars, 8 x (input 73, read data 65, MBIST 17)        1,240
lane descriptors in the SRAM and read-data stages           188
skid buffer, 3 x 577                                        1,731
output register and its control                             589
MBIST port                                                  71
reset                                                       2
slice                                                       5,540
==========================================================  ======

Synthesis maps 5,541.

Look-ahead and slice size
~~~~~~~~~~~~~~~~~~~~~~~~~

``LOOKAHEAD`` is set within 8 to 16 by trial synthesis, as the value whose mapped
cell count comes nearest the slice's 26,000. The trials, mapped to the ASAP7
LVT cells at the slow corner before scan insertion and placement, are recorded
in *Giewont-HLU runs*, section Trial synthesis and LOOKAHEAD:

=============  ============  ======
``LOOKAHEAD``  mapped cells  flops
=============  ============  ======
8              23,752        5,454
10             24,922        5,512
11             25,740        5,541
12             26,284        5,570
16             29,431        5,686
=============  ============  ======

Each request slot costs about 29 flops and some 650 cells of compare, rank
and compaction logic. The RTL's default is ``LOOKAHEAD`` 11, 260 cells below
the plan. The figures in this plan are for 11 unless stated.

The top
-------

The top is a strip with the dispatch logic at its west end and the spine along
its south edge.

Dispatch decoder and configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Request packets enter on ``disp_req_*`` at the west end. A packet is
registered at the port, together with the offer and the port's ready, and
moves on into a three-entry buffer in the next cycle. The port register and
the buffer keep only the fields that the decoder uses (kind, bits 59:52, the
tag and bit 0). The packet at the head is decoded and retired in order, at
most one a cycle. The kind field selects a wave request, a register write or a
register read, as listed in *Giewont-HLU interface*, sections Request packets
and Configuration registers.
A wave waits at the head while its slice has no credit and while MBIST runs,
and a register read or an error waits for room in the response queue. The
packets behind it wait with it.

``disp_req_valid`` and ``disp_req_data`` arrive 500 ps into the cycle. The
top's port references get no clock reconvergence credit, so a path from these
inputs must take at least about 80 ps at the fast corner, for hold, and at most
about 310 ps at the slow corner, for setup. When the inputs fed both registers
and logic, hold repair padded the shared input nets, and top-eval-3 (commit
ba36ffd, global route) was left at -66.7 ps of setup from ``disp_req_valid``
into the write pointer and -37.2 ps from ``disp_req_data`` into
``disp_req_ready``. Apart from the ready decision, the inputs now reach only the
port registers, with no gate in front. The packet register loads whenever ready
is high, and the offer and ready registered beside it tell the buffer in the
next cycle whether the packet was taken. Before hold repair the top's flow moves
the register pins of an input that also feeds logic behind a buffer of their
own, because hold repair pads a net only where every load keeps its setup
slack. The padding on that branch then delays nothing else.

The ready decision still takes the inputs, in its last few gates. Ready
stays high while the buffer and the port register will hold at most two
packets after this cycle's accept and retire, so a packet taken in the next
cycle still finds an entry. At one packet a cycle two are held, and ready never
drops. The port register costs one cycle from acceptance to decode.

An error is counted in ``ERROR_COUNT`` when its packet retires at the head.
Packets retire in order, so any later read of the register includes it.

From the cycle in which a launch packet is taken until the test ends, no wave
may cross the port. The port then raises ready only for an offer that has stood
for one cycle and is not a wave, so it takes at most one packet every other
cycle.

Response channel
~~~~~~~~~~~~~~~~

Register data and error responses wait in packet order in a two-entry queue,
and MBIST results in an 8-entry queue that the controller never overfills. The
output register at the port takes from the two in turn when both have a
packet. ``disp_rsp_valid`` and ``disp_rsp_data`` come from that register.
Results arrive in ascending macro order, so the macro number is a counter.
The output register loads only while ``disp_rsp_valid`` is low, so
``disp_rsp_ready``, which arrives late, reaches only the valid flop and the
flop that tells the MBIST controller a result has left. A packet therefore
leaves at most every other cycle, which adds 64 cycles to a test at most.

``MBIST_FAIL_LOW`` and ``MBIST_FAIL_HIGH`` are cleared at the launch, and each
fail bit is set when its result packet is loaded into the output register. A
register response read after that leaves behind the result packet, so no
response shows a fail bit ahead of its packet. Bit 1 of ``MBIST_STATUS`` is set
when the last result packet has been transferred.

Wave distributor and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine has one register stage at each slice position. Outbound it carries
the wave bus, the MBIST command bus (hold, clear, operation and readback
request) and, on a chain of its own, the reset. Each stage hands a wave
addressed to its own slice to that position's wave queue and drives its slice's
``bist_cmd_*`` inputs. On the way back it carries the credits, as one bit per
slice, the idle flags and the delivered flags, each ANDed along the chain, and
the MBIST results on one 16-bit bus, where the stage addressed by a readback request puts its slice's
result in the slot. The stages are one slice pitch apart, about 128 um, which
keeps the rule of a register at least every 200 um.

The distributor holds a credit counter for each slice and sends a wave only to
a slice with a credit. A wave retired in cycle a is in stage n at edge a+1+n,
in the output register of queue n at a+2+n, and can be taken by the slice at
a+3+n. Its credit enters stage n at that edge, reaches stage 0 at a+3+2n and
is counted at a+4+2n, in time for a send in that cycle. The round trip is
therefore 2n+4 cycles, and queue n is that deep, from 4 entries at slice 0 to
18 at slice 7, 88 in all. An entry holds 13 bits (position and tag), so the
queues take 1,144 flops. The distributor can then send to one slice every cycle
until the slice itself falls behind. A busy slice holds only its own queue, and
the others keep receiving waves until a wave for the busy slice reaches the
head of the dispatch buffer.

A wave packet accepted on ``disp_req_*`` at edge a is in the request buffer at
a+1 and reaches slice N's wave port at a+4+N, so the first beat of an
uncontended window leaves slice N 11 + N cycles after the packet (*measured*,
18 cycles at slice 7 in the top bench at commit 5201230).

MBIST controller
~~~~~~~~~~~~~~~~

A write of 1 to bit 0 of ``MBIST_CONTROL`` launches the test. The controller
proceeds in these steps:

1. It stops the waves and waits until every credit is home, so every wave
   accepted before the launch has reached its slice.
2. It waits, at least 2 cycles and until every delivered flag is set, for each
   slice to finish every window that it has taken. Each spine stage counts the
   windows that its slice took from the queue and has not yet finished at the
   core port (the last beat's transfer, registered once). The flags come back
   through the same stages as the credits, at most a cycle behind them. The
   write ports stay open meanwhile, because a core may take its halo beats only
   after one of its writes has been accepted, and the hold closes both ports.
3. It raises ``bist_cmd_hold`` and waits at least 24 cycles and until every
   slice reports idle. A change of hold takes 9 cycles to reach slice 7, 2 in
   the slice and 9 for the idle flag to come back, 20 in all, and the 24 keep
   a stale idle from the previous test from being taken for a new one.
4. It sends one clear, then March C- at one operation a cycle: ascending w0,
   ascending r0 w1, ascending r1 w0, descending r0 w1, descending r1 w0,
   ascending r0. That is 1,280 operations on all 64 macros in lockstep, each
   slice a fixed number of cycles behind the controller.
5. It waits in a drain state for 9 cycles. The last operation's compare
   reaches the result registers 5 edges after the slice samples it, and a
   readback request travels to its slice as fast as an operation does and
   reads the bank's result one edge after it arrives. The first request must
   therefore leave at least 5 cycles after the last operation, which takes 4
   cycles in the drain state, the exact minimum. With 3, the first macro read
   back loses the compare of the last operation.
6. It reads the 64 results back, slice by slice and bank by bank, with at most
   8 requests outstanding so that the result queue never overflows. Requests
   go in macro order and a later request never addresses a nearer slice, so
   results come back in macro order and never meet on the bus.
7. ``bist_cmd_hold`` falls when the last result packet leaves the port, and the
   slices clear their trackers and reopen.

The budget is 6,000 cycles from the launch packet's transfer to the last result,
under the condition stated in *Giewont-HLU interface*, section MBIST at the
top. The top bench at commit 5201230 measures:

==============================  =====================  ==================================
case                            cycles (*measured*)    where the cycles go
==============================  =====================  ==================================
no traffic, response ready      1,463                  2 to decode the launch through the
                                                       port register, 1 for the credits,
                                                       3 for the delivered flags, 25 of
                                                       hold, 1,280 of March C-, 9 of
                                                       drain, 143 for readback and
                                                       sending, at one packet every
                                                       other cycle
no traffic, response ready 50%  not measured since     the results wait at the port
                                the response change
launched behind 40 waves        1,884 and 1,897        ``+test=mbist_traffic``, seeds 3
                                                       and 7. The waves are delivered
                                                       first, with writes offered on every
                                                       core and the cores at 80% halo
                                                       ready, then at 10% for the 400
                                                       cycles after the launch
8 waves queued for core 0       2,136                  ``+test=mbist_review``, seed 11.
                                                       ``core0_halo_ready`` is low while
                                                       the waves queue, for 300 cycles
                                                       after the launch, and for 300
                                                       more with two windows left
==============================  =====================  ==================================

The worst case with ready cores is a full queue at slice 7 with writes
competing: 20 windows (18 queued, one waiting in the request register and one
being scheduled), each at most 18 cycles with alternating writes plus about 8
of tracker wait. That adds about 520 cycles to the 1,463, about 2,000 in all,
and the measured mid-traffic runs, with halo back-pressure added, stay below
2,400, well inside 6,000.

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is registered at a port register, which closes the dispatch ports
(``disp_req_ready`` and ``disp_rsp_valid``) and, through one more register,
resets the decoder, registers, response channel, distributor and MBIST
controller. The ports are therefore closed from the second edge after ``rst_n``
is first sampled low, the edge at which that logic clears. A packet is
therefore never taken into a buffer that is clearing, which an assertion in the
decoder (``packet_outside_reset``) checks in every bench run. From the port
register one register at each slice position carries the reset east. The
register at position n resets that position's spine stage, its wave queue and
slice n, so slice n's ``rst_n`` lags the top pin by n + 2 cycles, and the
decoder always enters reset before any slice. A counter at the west end opens
the dispatch port once the last position is out of reset.

Top size
~~~~~~~~

The top's own logic maps to 6,794 cells (top-eval-1, commit 3938df4), 2,334 of
them flops and 129 clock gates, against the 15,000 of the first estimate. The
function is the one specified, and the difference has two causes. The dispatch
decoder, configuration registers, MBIST controller and spine stages need far
fewer cells than 15,000. The port buffers, which the estimate counted in (a
buffer for each of the 8,864 core-link ports, *Giewont-HLU design review*,
row 16), are not in the synthesized netlist, because placement adds them at
every port that switches, so they are counted after placement. We therefore
plan the top's own logic at 7,000 cells after synthesis, and about 16,500
after placement. Note that the logic alone is 11% above the 6,100 cells that
the same row left for it beside the port buffers.

The placed top of top-route-3 shows the split. It is the design of commit
bd9c5d0, before the dispatch port changes, and holds 16,442 cells of its own
besides its 1,792 taps: 6,403 of the 6,701 cells of its synthesized netlist,
9,236 port buffers (8,864 of them on the core links) and 803 buffers from
repair.

Reset
-----

A reset clears every window, write and wave in flight, the write trackers, the
queues and credits, and the MBIST state and results. Windows in flight are
dropped without their remaining beats, and the tile contents are undefined
afterwards. The minimum lengths and the opening times are given in
*Giewont-HLU interface*, section Reset. This section explains how the design
meets them.

At the slice
~~~~~~~~~~~~

``rst_n`` goes through two registers to the slice's logic. Every control flop
(valid bits, pointers, counters, tracker maps and counts, MBIST state and
results) has a synchronous reset from the second register. Data registers have
none. The flops that drive the handshakes (``wave_ready``, ``core_wr_ready``,
``core_halo_valid`` and ``bist_result_idle``) are instead enabled by the AND of
``rst_n`` itself and the first register, so they close at once and open only
when the logic behind them is out of reset.

When ``rst_n`` is first sampled low at edge r, the handshake flops go low at
edge r, so no port takes part in a transfer after r. The logic is reset from
edge r + 2 on, which also clears a transfer accepted at edge r. When ``rst_n``
is first sampled high at edge u, the logic is reset for the last time at u + 1
and the handshake flops rise at the same edge. A transfer offered in the first
cycle after ``rst_n`` rises is therefore accepted at u + 2, 2 cycles after
``rst_n`` rises, within the 4 allowed.

Every control flop is reset directly, so no stage has to drain. Two cycles of
``rst_n`` low are enough for the slice as built, because the handshake flops
open at the logic's last reset edge and load from state that the edge before
it has cleared. The specification's 8 cycles leave room for closure, for
example for a reset register per region of the slice.

At the top
~~~~~~~~~~

Every top flop with a reset is reset directly too, but the reset does not reach
every position at once. It runs east along the spine at one stage a cycle, while
the credits, idle flags and results run west at one stage a cycle, so the two
cross at two stages a cycle. With ``rst_n`` low for L cycles, each position is
in reset for L edges, starting one edge later than its western neighbour. A
value that flows west passes a position two edges later in that position's
reset window than it passed the position east of it. If L is 1, such a value
can slip through the gaps. For example, a credit that leaves slice 4's stage at
the edge before that stage's reset reaches stage 3 just after stage 3 has left
reset, and the distributor, already reset to a full count, counts one credit
more than queue 4 can hold. With L of 2 or more every westbound value meets a
position in reset and is dropped. The minimum at the top is therefore
2 cycles. In general it is the number of registers per slice position on the
reset chain plus the number on the return path. The specification's 32 cycles
leave ample room for registers added during closure.

The dispatch port is closed from the second edge after the edge at which
``rst_n`` is first sampled low, and the core link of slice N from the
(N + 3)rd, as *Giewont-HLU interface*, section Reset, states. A transfer taken
on a core link in that time is cleared with everything else. After ``rst_n``
rises, the core link of slice N opens N + 4 cycles later and the dispatch port
11 cycles later (*measured*), once every slice and queue is out of reset,
within the 24 allowed.

Clocking
--------

There is one clock, ``clk``, at 909 ps (1.1 GHz) in functional and MBIST
modes, and at 10 ns for scan shift.

=========  ======  ========================================================
mode       period  what it times
=========  ======  ========================================================
``func``   909 ps  functional paths, with ``scan_en`` at 0. The rise and
                   fall of ``bist_cmd_hold`` (the handover of the banks)
                   are timed here. At the top, setup from ``scan_in`` is a
                   false path here and in ``mbist``, since no flop takes SI
                   while ``scan_en`` is 0 (``make scan-chains`` proves it);
                   hold from ``scan_in`` stays timed.
``mbist``  909 ps  the same clock with ``bist_cmd_hold`` held at 1 by case
                   analysis at every slice, so the banks stay with MBIST
``shift``  10 ns   scan shift with ``scan_en`` free, so that every
                   register is timed on D and SI and the paths from
                   ``scan_en`` to every SE and clock gate are timed too
=========  ======  ========================================================

``clk`` enters the top at the middle of its south edge. Port budgets count
from the mean clock arrival at the registers of each level, so a slice's
registers must meet the top's. A slice's latest register lies behind its
clock pin by the internal latency that its view states (295.4 ps at the slow
corner and 179.2 ps at the fast one in the preliminary view of top-eval-3), so
a slice must take its clock well ahead of the top's own registers. Left to itself, the tree builder
put the slices on one macro tree with the top's clock gates, gathered sinks far
apart along the strip under one leaf, and balanced with delay buffers and long
wires that scale apart between the corners. The top's clock is therefore built
as follows, with one buffer type, ``BUFx12f``, in the trunk, the region taps
and every delay chain, so that the clock paths of the slices and of the
regions scale alike between the corners:

* The top's registers and clock gates are split by position into 16 regions of
  equal width along the spine, each behind a tap buffer at its sinks' centre.
  The tree builder builds and balances the tree below each tap, with the
  slices' clock pins disconnected.
* The builder's tree above the taps is taken out again, and a trunk of
  ``BUFx12f`` is built in its place. It is a binary tree from a root buffer at
  the ``clk`` pin to the middle of every region, on a line 7.5 um above the
  south edge, with repeaters at most 70 um apart and the same number of them
  on every branch of a level. Every region therefore sees the same buffers and
  the same wire lengths.
* Each tap is held back behind its trunk leaf by a delay chain of ``BUFx12f``.
  The chain is long enough that the mean arrival of the region's registers,
  averaged over the slow and the fast corner, comes within half a buffer of a
  common target, 5 ps and two buffers behind the latest slice register. The
  two buffers leave room for the slices' own chains.
* Each slice takes its clock from the trunk leaf nearest its clock pin, ahead
  of that region's delay chain, through a chain of ``BUFx12f`` of its own
  beside the pin. The chain is set so that the slice's latest register leads
  the top's mean arrival by 5 ps, on average over the slow and the fast
  corner.

A slice's clock path and that of the top's registers near it therefore part
only at the trunk leaf, and both go on through chains of the same buffer, so
they scale alike between the corners. The slices' own trees are part of their
views and scale a little apart from the buffers, which is why the lead is set
on the average of the two corners. In top-eval-3 (commit ba36ffd, global
route, preliminary slice views) the trunk had 40 buffers, each region chain
9 to 12 and each slice chain 2. The region means came within 7 ps of their
target on the average of the corners, and the top's registers lay within
40 ps of their mean at the slow corner and 20 ps at the fast one. Each slice's
latest register was 12 to 18 ps ahead of the top's mean at the slow corner and
4 to 8 ps at the fast one (*measured*, top-eval-3).

The SRAMs are clocked ahead of their collar registers, on a branch of their own
that taps the slice's tree earlier. Their model asks 50 ps of hold on every
input, 55 ps with the 10% derate on a typical-only model *(estimate)*. A collar
register's clock-to-output is about 27 ps at the fast corner, so with the 8 ps
hold uncertainty the SRAM's clock must arrive at least 55 + 8 - 27 = 36 ps
earlier. We set the offset at about 40 ps at the fast corner, where hold is
checked. Clock buffers are about twice as slow at the slow corner (a ``BUFx2``
takes about 10 ps at FF and 20 ps at SS), so the offset is about 80 ps there.
It costs no setup. The collar register still has 909 - 80 - 27 - 55 = 747 ps
to reach the SRAM pin, and the SRAM's read path gains the 80 ps. The
alternative, some five hold buffers on each of the 584 SRAM inputs of a slice,
is avoided. The area plan keeps room for one hold buffer (``HB1xp67``, about
7 ps at FF) on each input in case the offset comes out short.

Every clock gate is the kit's ICG behind ``hlu_clock_gate``, with ``scan_en``
as its test enable. The registers that load only on a transfer (output register,
skid entries, write port register and write stage, bank input data, read-data
registers, pixel queue, schedule and lane registers, wave queues and the
response queues) are gated. The slice has 43 clock gates and the top's own
logic 129.

Floorplan
---------

Slice
~~~~~

The slice's outline is sized once, from the area of the routed slice of the
frozen RTL (slice-route-3, commit f191ed6). Its utilization counts standard
cells, taps and macros over the core, as placement and sign-off do.

The height follows from the bank columns. Each bank (16.72 x 21.6 um
*(estimate)*) has a keep-out of 2.16 um, and the banks of a column sit at a
pitch of 25.92 um, a multiple of 4.32 um that keeps every bank origin on a row
and on an M4 pin track. Four banks and the 10 um strip of core-link port
registers give the core's 111.78 um. The width then follows from the measured
area at 56%. The banks' size comes from the abstract model, so the core and die
below hold for that model only *(estimate)*:

==============================================  ========================
item                                            area or size
==============================================  ========================
standard cells, routed (slice-route-3)          4,694.1 um²
taps                                            43.0 um²
eight banks *(estimate)*                        2,889.2 um²
cells, taps and macros                          7,626.3 um²
core at 56%                                     13,618 um²
core width, 13,618 um² over 111.78 um           121.824 um
die, with 1.08 um margins at the sides and      123.984 x 116.1 um,
2.16 um at top and bottom                       14,394.5 um²
==============================================  ========================

The width is rounded down to the 0.054 um site, because one site more gives a
die of 14,400.8 um², over the slice's limit of 14,400 um². On this core the
7,626.3 um² of slice-route-3 read 56.00%, and the floorplan expects 51.0% after
placement, which grows the scan netlist by about 2%.

Utilization is read on the final routed database and reported to the
specification's precision of a whole percent. A reading from 55.5% up to, but
not including, 56.5% therefore meets the specification's 56%. The band is
7,558 to 7,694 um² of cells, taps and macros, so the slice may gain or lose
about 68 um² after slice-route-3 before the outline must be sized again.

.. code-block:: text

      north edge: 1,108 core-link pins, M3 and M5
   +----------------------------------------------------+
   |  port registers of the core link (about 10 um)     |
   +--------+----------------------------------+--------+
   | bank 0 | collar   skid buffer    collar   | bank 4 |
   | (MY)   |                                  |        |
   | bank 1 | collar                   collar  | bank 5 |
   |        |           read crossbar          |        |
   | bank 2 | collar                   collar  | bank 6 |
   |        |                                  |        |
   | bank 3 | collar   wave port, generator,   | bank 7 |
   |        |   tracker, scheduler, MBIST port |        |
   +--------+----------------------------------+--------+
      south edge: spine pins (wave, MBIST, reset, scan, clk)

The west column holds banks 0 to 3 (even rows of the tile), bank 0 to the
north, and is mirrored (MY), so its pins face east. The east column holds banks
4 to 7 (odd rows) in R0, pins facing west. The banks sit at y = 2.16, 28.08,
54.0 and 79.92 um, the west column at x = 1.08 um and the east one at
x = 106.184 um. Besides its 2.16 um keep-out, each bank has a soft blockage to
5 um on its pin side, which keeps ordinary logic out of the band where hold
buffers and pin access go. The central column between the blockages is
78.4 um wide, and each collar sits against its bank's pin edge.

The north edge carries all 1,108 core-link signals (579 halo, 529 write). Every
core-link bus of 8 bits or a multiple of 8 is split by pixel, so that pixels 0
to 3 sit over the west column that stores them and pixels 4 to 7 over the east
one. The other signals (handshakes, last flag and quad) sit in the middle. Both
M3 (pitch 36 nm) and M5 (pitch 48 nm) are vertical, so they can leave a
horizontal edge. With one free track between pins, the 121.8 um edge has
1,692 places on M3 and 1,269 on M5, less the M5 tracks under the power straps.
The 1,108 pins use under 40% of them.

The south edge carries 82 pins (clock, reset, wave request, MBIST bus and scan)
in its central 78.4 um, the scan pins spread out and the clock in the middle.
The slice routes on M1 to M6.

Top
~~~

The top follows from the slice. The eight slices sit in one row, each under
its core, at a pitch of the slice's width and a 5 um channel, rounded up to a
0.432 um grid that keeps the slice's pins on the top's tracks, with about 5 um
at each end. Channels stay at most 10 um.

From north to south the strip holds:

* a 4 um row of port buffers over each slice's north edge, one buffer for each
  core-link port (8,864 in all), since sign-off wants a buffer at every top
  port that switches. Each top pin lies straight above its slice pin, on the
  same layer;
* the slices, 116.1 um;
* a 3 um gap and the 15 um spine along the south edge, with the spine stages,
  wave queues, reset chain and clock trunk.

With the slice derived above, the strip comes to the size below, and the top's
outline limit of 145,000 um² is set 1% above it:

====================================================  ==============
item                                                  size
====================================================  ==============
slice pitch, 123.984 um and the 5 um channel,         129.168 um
rounded up to 0.432 um
width, 5.184 um at the west end, seven pitches, the   1,038.366 um
last slice and 5 um at the east end
height, spine and gap to the slice row (18.09 um),    138.24 um
the slice's 116.1 um and the 4 um port strip,
rounded up to a row
die                                                   143,544 um²
====================================================  ==============

The top of top-route-3 was built with the slice of slice-signoff-3 (123.3 um
wide) and is 1,031.6 x 138.2 um, at a pitch of 128.3 um.

The dispatch decoder, configuration registers, response channel, distributor
and MBIST controller sit at the west end of the spine, where the dispatch link
enters on the west edge. The top routes on M1 to M7 and keeps M8 and M9 for
power.

The top's cells are placed at a target density of 0.30 with routability-driven
placement (commit 5201230). At 0.60 the first detailed-route iteration on the
database of top-eval-3 left 7,339 markers, 91% of them in the spine, and the
same netlist at 0.30 left 5,528 (top-eval-4).

Power
-----

The slice grid has M1 and M2 rails along the rows (0.54 um pitch), M5 straps
0.12 um wide and M6 straps 0.288 um wide, each as a VDD/VSS pair every 5.4 um.
The M5 straps also run over the banks to reach their M4 supply pins, and the
slice's width is reduced by whole sites until no strap pair ends on a bank's
supply pin (the width of 121.824 um needs no step). The M6 straps are the
slice's supply pins.

The top has M7 straps that land on the slices' M6 pins and feed the spine, and
an M8/M9 mesh. In the spine and the north strip the M7 straps are stacked down
to the rails, and no cell is placed under a stack pair or within 4 sites of it,
since M3 and M5 are closed over the stacks and a cell there has only M1 and M2
for its pins. The mesh is fed at the cluster's bumps on a 25 um grid, VDD and
VSS alternating, so each rail's bumps are 35.4 um apart diagonally. Each bump
is fed over its pad area on M9.

Sign-off's power check measures the slice on the final netlist with extracted
parasitics, on the testbench's workload run in functional mode, at the typical
corner (TT, 0.7 V, 25 C) that is the SRAM model's only corner. The slice of
slice-signoff-5 draws 67.4 mW:

==============================================  ==========================
part                                            power (slice-signoff-5)
==============================================  ==========================
eight SRAMs, as their Liberty gives them        24.9 mW *(estimate)*
3 mW added to each SRAM by the slice's limits   24.0 mW *(estimate)*
clock tree and clock gates                      4.9 mW
flops                                           6.2 mW
other cells                                     7.5 mW
slice                                           67.4 mW *(estimate)*
==============================================  ==========================

The 48.9 mW of the banks therefore hold every SRAM about twice. The SRAM's
Liberty charges 1.345 pJ at each edge of its clock pin, whether the bank is
enabled or not, which is 2.96 mW at 1.1 GHz. With 0.13 mW of leakage and about
0.02 mW on its address, data and enable pins and its read-data nets, the model
alone gives 3.1 mW per SRAM. Sign-off adds the 3 mW that the slice's limits
set for the SRAM to this, because its macro power setting is added to a
macro's own power, and no setting replaces a kit macro's Liberty power.

The IR analyses count each SRAM at the specification's 3 mW instead, plus the
18.6 mW that slice-signoff-5 measured for the other cells. That is 42.6 mW and
61 mA for each slice *(estimate)*, or 3.0 W/mm² over the slice's die, 1.7 W/mm²
of it from the SRAMs. The top's sign-off configuration gives each slice this
figure. The early IR run of the top computes it from the slice's sign-off
power table and stops if the configuration no longer agrees. The slice's own
ir check cannot be set this way and reads its drop at 67.4 mW. In
slice-signoff-5 that is 0.690% on the worse rail *(estimate)*, still within the
slice's share.

The static IR limit of 3% is shared out as 0.8% inside a slice and 2.2% from
the bumps to the slice pins, since the two drops add. Both analyses read the
drop at the typical corner, where the power is, so the shares are 5.6 mV and
15.4 mV of its 0.7 V.

The top's own cells draw 8.4 mW on the workload in top-signoff-1. The early
run on the placed top of top-route-3 drives their inputs at an activity of
0.5, which gives 9.4 mW. With the slices at 42.3 mW the top draws 348 mW,
497 mA at 0.7 V, or 3.9 mA on average for each of the 126 VDD bumps of the
strip derived above *(estimate)*. The early drop of the placed top of
top-route-3, with the slices at the 40.2 mW of slice-signoff-3, is 0.847% on
VDD and 0.829% on VSS *(estimate)*, both at slice 3, against 1.370% and 1.341%
with the slices at 65.1 mW in top-route-2.
On the routed top of the current design (top-signoff-2, before its ECO),
the own cells draw 9.7 mW and the top 350.2 mW, and sign-off reads 0.858% on
VDD (at slice 2) and 0.832% on VSS (at slice 7) *(estimate)*, within the top's
2.2%.

Test
----

Every flop is on a scan chain of at most 400 flops, stitched by placement. Each
slice has 16 chains, so it can hold 6,400 flops, and its 5,541 give 346 or 347
a chain. The top has 16 chains of its own (``scan_in[143:128]``) for its 2,334
flops, about 146 a chain. Chain ``16*N + i`` of the top runs through slice N.
The top's own chains are stitched into stripes of equal flop count from west to
east, and each chain's two pins stand on the south edge under the expected
middle of its stripe. A chain's last flop drives its ``scan_out``, which keeps
the 500 ps functional budget of every top port, so it must lie near its pin.
With all 32 pins at the west end, the eastern chains missed that budget by
415 ps.

ASAP7's scan flops have only an inverted output (QN), so each chain inverts at
every flop. The scan chain description gives each chain's length and parity,
and the shift simulation expects the pattern inverted where the length is odd.

The scan flops have no asynchronous reset, so every register resets
synchronously. Clock gates take ``scan_en`` as their test enable, so every
gated register shifts in ``shift`` mode.

MBIST runs at speed on ``clk`` as described under the MBIST controller. The
MBIST and scan chain descriptions are handed over with the design.

Sign-off
--------

The design is signed off when one run of ``make signoff`` gives SIGNOFF PASS
at both levels and every check of the project passes. The target builds both
levels from a clean checkout to GDS, their ECO and twin stages included, and
needs nothing on the command line, since the Makefile sets the thread counts
(``SLICE_THREADS = 8``, ``TOP_THREADS = 12``).

A rebuild on another machine is not bit-exact. One at the same thread count
gave 31,866 slice cells against release 1.0's 31,680 (rebuild-6dee629 in
*Giewont-HLU runs*). On this machine the slice repeats exactly through its
clock tree stage, the last stage compared: the clock tree stages order the
banks' drivers and the trunk leaves by name, and two runs of the slice's
clock tree stage at 3 threads wrote the same database as the build at 8
(section cts-order). Later stages have not been compared. We hold a rebuild to SIGNOFF PASS at both
levels and to the sign-off record's tolerance, 2% of each figure recorded in
``runs/signoff.csv`` (for a slack, 2% of the 909 ps period, about 18 ps).

Budgets
-------

======================  ==========================  ============================================
path or figure          budget                      derivation and margin
======================  ==========================  ============================================
period                  909 ps, less 27 ps setup    a register-to-register path has about (909 -
                        uncertainty and 5% OCV      27 - 25) / 1.05 = 816 ps of cells and wire,
                                                    with 25 ps setup
core link               364 ps outside at each      every core-link port is registered inside
                        end for the core. The       the slice. The top's share comes out of the
                        slice's constraints         slice's side, so the slice is timed with
                        time it with 494 ps         130 ps more than the specification's 364 ps,
                                                    which leaves 388 ps inside the cycle. The
                                                    share is the top's port buffer (about
                                                    19 ps), its wire, 5% OCV on the 440 ps by
                                                    which the top's clock latency at SS exceeds
                                                    the slice's, on the launch and the capture
                                                    side, and the slices' registers ahead of
                                                    the top's mean: ``core_halo_ready`` with
                                                    21 ps in slice-signoff-4 missed by 88.4 ps
                                                    in top-eval-5b, a share of 109 ps
slice spine ports       40% of the period, 364 ps,  ``rst_n``, ``wave_*``, ``bist_*`` and
                        outside                     ``scan_*``. The top drives and takes them at
                                                    the spine register of the slice's position.
                                                    ``rst_n`` reaches the north-edge handshake
                                                    flops within the remaining 518 ps
dispatch link           500 ps outside              into the port registers and the ready
                                                    register at the west end, 382 ps inside,
                                                    with the hold and setup window given under
                                                    Dispatch decoder and configuration
                                                    registers
SRAM read               218 ps clock to output,     into the read-data register next to the
                        240 ps derated              bank. The 80 ps early SRAM clock at SS
                        *(estimate)*                leaves about 690 ps for the wire
SRAM inputs             50 ps setup and hold, 55    straight from the collar register. Setup
                        ps derated *(estimate)*     leaves 747 ps at SS, hold needs a 36 ps
                                                    early clock at FF, 40 ps planned
halo latency            8 cycles allowed            7 *measured*, one register to spare
window rate             9 cycles per interior       9.00 *measured*, 9 pixels in the busiest
                        window                      bank
MBIST                   6,000 cycles allowed        1,463 *measured* without traffic, up to
                                                    2,136 launched mid-traffic (top bench,
                                                    commit 5201230)
IR drop                 0.8% slice, 2.2% top        5.6 mV and 15.4 mV of the typical corner's
                                                    0.7 V, read as stated under Power
utilization             56% of the slice core,      read as stated under Floorplan; the outline
                        macros included             gives 56.00% for the area of slice-route-3
                                                    and 51.0% after placement
SLVT                    at most 35% of cells        LVT is the default library, 1.6% SLVT
                                                    after placement of the trial slice
cells                   26,000 for each slice,      25,740 mapped at ``LOOKAHEAD`` 11, 26,530
                        7,000 for the top's own     after placement. The top's own logic maps
                        logic (15,000 first         to 6,794 cells, and its port buffers are
                        estimated)                  counted after placement, as under Top size
scan                    400 flops a chain, 16       5,541 flops per slice, at most 347 a chain
                        chains a level
======================  ==========================  ============================================

Protocol model results
----------------------

Two Murphi models check the write and load ordering before and alongside the
RTL, and ``make model`` runs both (about 3.5 minutes on 4 threads).
``hlu_messages.m`` models writes accepted and landing, loads accepted, held
and released, phase swaps and the MBIST drain as messages between the units;
a message that a unit does not expect in its state is an error. It checks data
(a load returns every write accepted at or before it), order and liveness.
``hlu_pipeline.m`` is the slice pipeline cycle by cycle: both port registers,
the two phase maps and counts, the pixel queue with its look-ahead and lane
cap, the write stage beside the schedule register, the bank stage with the
read/write alternation, and the output path.

The pipeline model runs at the smallest size at which requests collide: 2
banks, 2 words, 2 regions, 2 wave positions, windows of 3 requests, a
look-ahead of 3 with 2 lanes. The read-data, skid and output registers are
merged into one queue, so it does not check the 7-cycle latency or the skid
depth, and writes to bank 1 alone were cut to keep the run under five minutes.
Neither model covers reset, tags, the spine or edge clamping.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - messages, plan
     - no error, three liveness properties hold
     - 3,383,424
     - 58 s
   * - pipeline, plan
     - no error
     - 4,052,928
     - 119 s
   * - pipeline, writes held two extra cycles before their grant
     - no error
     - 561,792
     - 9 s
   * - pipeline, write stalled for a pending load
     - deadlock in 2 edges
     - 110
     - under 1 s
   * - pipeline, load check blind to a same-edge write, writes held two
       extra cycles
     - stale read
     - 11,141
     - under 1 s
   * - messages, load checked before a same-edge write is marked
     - stale read
     -
     - under 1 s
   * - messages, swap notice overtaken by a check result
     - stale read
     -
     - under 1 s

``make model-bad`` runs the five failing variants and requires each to report
its own error, so the models are seen to fail on a bad design.

What the models found:

* The write stall of the first plan deadlocks, as the design review found. In
  the shortest trace a write to quad 0 with an empty mask and a wave over
  region 0 are accepted at the same edge; the load waits for two swaps, the
  second swap waits for the write, and the write waits for the load. The slice
  bench's ordering runs contain this case.
* At the depths built here the tracker never changes a returned value. A model
  with no tracker at all passes too (1,948,984 states), as described under
  Dirty-region tracker. Once a write can wait two cycles longer before its
  grant, the blind check loses data and the full tracker still passes, which
  is why the tracker is kept.
* A held load is released at most 7 edges after its acceptance, against 1
  without writes in flight. A bound of 6 extra cycles passes and 5 fails.
* A write stays in the port register for at most 2 cycles, and a released
  window with room in the output path issues a beat at least every other
  cycle.

What the plan left open and the models settled: a write is marked one edge
after its acceptance, into the phase open in the cycle before; it lands at the
SRAM edge, an empty mask included; a swap follows every cycle in which the
closed count is zero; a load is checked in the cycle after its acceptance
against the maps and the still unmarked write in the port register, and a swap
at the next edge already counts for it; the write stage sits beside the
schedule register, so the scheduler sees a write's banks one cycle before both
reach the bank input registers; and the alternation flag is set only when a
granted write took a bank that the window needed.
