Giewont-HLU MBIST
=================

Giewont-HLU tests its 64 ``fakeram7_128x64`` macros with one March C-
controller at the west end of the top (``hlu_top_mbist``). The controller
sends one operation a cycle along the spine's BIST command bus: read or write,
a word address and one background bit. Every slice applies the operation to
its eight banks at once, and the collar of each bank (``hlu_slice_collar``)
compares its own read data and keeps its own result. All 64 macros therefore
run the same test in lockstep, slice *n* a fixed *n* + 2 cycles behind the
controller. The results come back over the return spine and leave on the
dispatch response channel, one packet per macro. A test is launched and read back with
configuration packets on the dispatch link, and needs no test pins of its own.

The test runs at speed on ``clk`` (909 ps) with ``scan_en`` low. The
``mbist`` constraint mode times it with ``bist_cmd_hold`` held at 1 at every
slice, and the handover of the banks (the rise and fall of the hold) is timed
in ``func``, as *Giewont-HLU design plan*, section Clocking, describes.

March C- as built
-----------------

Each word is written with one bit repeated 64 times, so there are two data
backgrounds, all zeros and all ones, and a read is compared against the same
repeated bit. The elements run over the 128 words in this order:

=======  ==========================  ============  ==========
element  address order               operations    cycles
=======  ==========================  ============  ==========
M0       ascending, 0 to 127         w0            128
M1       ascending                   r0, w1        256
M2       ascending                   r1, w0        256
M3       descending, 127 to 0        r0, w1        256
M4       descending                  r1, w0        256
M5       ascending                   r0            128
=======  ==========================  ============  ==========

That is 1,280 operations, 640 of them reads. In elements M1 to M4 the read and
the write of a word take two consecutive cycles. The descending elements use
the inverted address counter (word 127 - *i* in step *i*). A compare fails
when any of the 64 bits differs, and a failing read counts once however many
of its bits are wrong.

Before M0 the controller sends one clear, which resets the results of all 64
banks a cycle ahead of the first operation, so every test starts from zero.

Launch and readback
-------------------

The packets and registers are specified in *Giewont-HLU interface*, sections
Request packets, Response packets and Configuration registers. The fields that
a test uses are these:

=========================  ====  ==========================================  ======================
packet                     kind  fields                                      example
=========================  ====  ==========================================  ======================
launch (register write)    2     register 59:52 = 0x01, bit 0 = 1            ``0x2010000000000001``
status read                3     register 59:52 = 0x02                       ``0x3020000000000000``
register data (response)   3     register 59:52, data 31:0
MBIST result (response)    4     macro 59:54, fail 53, first failing         ``0x4135408000000000``
                                 address 52:46, fail count 45:38
=========================  ====  ==========================================  ======================

The example result is macro 4, failed, first failing address 0x55, two failing
reads. Bits not listed are zero.

=========  ===================  ===============================================
register   name                 use in a test
=========  ===================  ===============================================
0x01       ``MBIST_CONTROL``    write bit 0 = 1 to launch, ignored while a test
                                runs. Reads bit 0 = running
0x02       ``MBIST_STATUS``     bit 0 running, bit 1 a test has finished since
                                reset, bit 2 a macro failed
0x03       ``MBIST_FAIL_LOW``   bit *m* = fail of macro *m*, 0 to 31
0x04       ``MBIST_FAIL_HIGH``  bit *m* - 32 = fail of macro *m*, 32 to 63
=========  ===================  ===============================================

The launch clears bit 2 of ``MBIST_STATUS`` and both fail registers. Each fail
bit is set as its result packet is offered, so a read during the test shows
the results sent so far. Bit 1 is set when the last result packet has left.
The result packets are sent once. After the test only the fail bits can be
read again, until the next launch or a reset.

Register packets are still taken while a test runs, at most one every other
cycle and only from an offer that has stood for a cycle, so the sender must
keep an offer unchanged until it is taken. The first wave packet after the
launch waits on ``disp_req_*`` until the test ends, and the packets behind it
wait with it. A register response may leave between two result packets.

Sequence
--------

A launch takes the banks from traffic in three steps, as *Giewont-HLU
interface*, section MBIST at the top, specifies:

#. Stop the waves. The controller waits until every wave credit is home,
   so every wave accepted before the launch has reached its slice.
#. Deliver the windows. Each spine stage counts the windows that its
   slice has taken and not yet finished at the core port, and the controller
   waits until every count is zero. The write ports stay open meanwhile,
   because a core may take its halo beats only after one of its writes has
   been accepted.
#. Take the banks. The controller raises ``bist_cmd_hold``. Each slice closes
   ``wave_ready`` and ``core_wr_ready``, lets its accepted writes land and,
   once idle, raises ``bist_result_idle``. The controller waits at least 24
   cycles and until all eight idle flags are set, which keeps a stale idle
   from the last test from being taken for a new one.

It then sends the clear and the 1,280 operations, waits 9 cycles in a drain
state and reads the results back. For each macro it sends a readback request
(slice and bank) down the spine, which selects that bank's result at the
slice, and the spine stage of that slice puts the result on the return bus. At
most 8 requests are in flight, so the 8-entry result queue at the response
port never overflows.

The results leave in ascending macro order, from macro 0 to macro 63:

====  ============  ===================  =================
bank  macros        pixels held          column and slot
====  ============  ===================  =================
0     0, 8, .. 56   x mod 4 = 0, y even  west, northmost
1     1, 9, .. 57   x mod 4 = 1, y even  west, second
2     2, 10, .. 58  x mod 4 = 2, y even  west, third
3     3, 11, .. 59  x mod 4 = 3, y even  west, southmost
4     4, 12, .. 60  x mod 4 = 0, y odd   east, northmost
5     5, 13, .. 61  x mod 4 = 1, y odd   east, second
6     6, 14, .. 62  x mod 4 = 2, y odd   east, third
7     7, 15, .. 63  x mod 4 = 3, y odd   east, southmost
====  ============  ===================  =================

Macro *m* is bank ``m mod 8`` of slice ``m div 8``, and slice 0 is the
westmost. Bank *b* of slice *s* is the instance
``gen_slice[s].u_slice.gen_bank[b].u_collar.u_sram.u_macro`` of ``hlu_top``.
Word *w* of bank *b* holds pixel *b* of quad *w*, as in *Giewont-HLU
interface*, section Tile layout.

After the test
--------------

``bist_cmd_hold`` falls when the last result packet leaves the port. Each
slice then clears its write tracker, lowers ``bist_result_idle`` and opens its
wave and write ports again. From the RTL, slice *n* can take a transfer
*n* + 4 edges after the last result's transfer. The tile contents are
undefined and must be written again before waves are sent. As built, a
fault-free bank holds the all-zeros background of M4, but nothing may rely on
it.

Results
-------

Each macro's result packet carries:

======================  =====  =====  ==============================================
field                   bits   width  meaning
======================  =====  =====  ==============================================
macro                   59:54  6      8 x slice + bank
fail                    53     1      some read returned a word other than the
                                      expected background
first failing address   52:46  7      word of the first failing read in test order,
                                      not the lowest failing word; 0 when passed
fail count              45:38  8      failing reads, saturating at 255
======================  =====  =====  ==============================================

There is no separate saturation bit. A count of 255 means 255 failing reads
or more, out of at most 640. A macro that passed reports fail, address and
count as zero.

Cycle count
-----------

The specification allows 6,000 cycles from the launch packet's transfer to
the transfer of the last result, under the condition stated in *Giewont-HLU
interface*, section MBIST at the top. Without traffic the count follows from
the RTL step by step. L is the edge at which the launch packet is transferred.

============================  ========  ======  ===================================================
step                          from      cycles  what sets it
============================  ========  ======  ===================================================
decode                        L         2       the port register takes the packet at L and the
                                                request buffer at L + 1, and the head is decoded
                                                in the cycle after
credits home                  L + 2     1       registered credit count
windows delivered             L + 3     3       at least 2 cycles of wait for the delivered flags,
                                                which come back a cycle behind the credits
hold and idle                 L + 6     25      24 cycles of wait. The hold reaches slice 7 in 9
                                                cycles and its idle flag is back at L + 24
M0 to M5                      L + 31    1,280   one operation a cycle, as in the element table
drain                         L + 1311  9       the first readback request leaves 10 cycles after
                                                the last operation, 5 more than a slice needs
readback                      L + 1320  143     first result transferred 8 cycles after, then one
                                                packet every other cycle, and 9 cycles lost where
                                                the readback moves on to slices 5, 6 and 7
total                                   1,463
============================  ========  ======  ===================================================

The port register of the dispatch link (commit 5201230) added the second
cycle of the decode step. Every later step is as it was at commit 89119d9,
which took 1,462 cycles.

The readback loses 1, 3 and 5 cycles where it moves on to slices 5, 6 and 7.
Their results take 16, 18 and 20 cycles from the request to the output
register, and 8 requests in flight cover only 16 cycles at one packet every
other cycle. A register response that competes for the port, or
``disp_rsp_ready`` held low, delays the remaining results by the cycles it
takes.

Traffic at the launch delays only the start of the hold. The hold is raised
at L + 6 or, for each slice *n* that still owes windows, *n* + 3 cycles after
the transfer of its last beat, whichever is later. Everything after it takes
the same 1,457 cycles. Writes accepted as the hold arrives delay a slice's
idle flag by at most 4 cycles, and even at slice 7 the flag is then back
within the 24-cycle wait.

The top testbench's runs at commit 5201230 (``hlu_top_tb +test=mbist`` and
``+test=mbist_review +seed=11``, both BENCH PASS) print these counts:

=================================================================  ======
case                                                               cycles
=================================================================  ======
no traffic, each of the six tests of ``+test=mbist``               1,463
a wave for core 7 one edge before the launch, three trials         1,492
core 2 taking beats only after its writes, last beat at L + 71     1,533
eight windows queued for core 0, ``core0_halo_ready`` low for 600  2,136
=================================================================  ======

The two middle rows agree with the rule above: slice 7's last beat at L + 25
gives 1,463 + 29, and slice 2's at L + 71 gives 1,463 + 70. The run with core 0
does not print its last beat, so it is not checked against the rule. At commit
89119d9 the first three rows read 1,462, 1,491 and 1,533. The wave for core 7
now reaches its slice a cycle later, so its last beat moved from L + 24 to
L + 25. In the core 2 case the hold waits for a last beat that the core's own
writes set at L + 71, so that count did not change.

Faults in the testbench
-----------------------

The bench injects faults through ``hlu_fault_pkg``. A fault names a macro, one
word or every word, a bit and a kind: stuck at 0, stuck at 1, or inverted. The
testbench's SRAM model (``fakeram7_128x64``) applies the macro's faults to
the word it returns on every read and stores writes unchanged, so these are
read faults of single bits. The model takes its macro number from the
instance path (``gen_slice`` and ``gen_bank``). The bench puts the faults in
only after every window accepted before the launch has been delivered,
because they act on functional reads too.

Each macro gets a role, (bank + slice) mod 8, so every role appears once in
each slice and once at each bank position. The bit is (7 *m* + 3 + 11 *p*)
mod 64 for macro *m* in plan *p*. Because every word holds one bit repeated,
the bit changes no result. The results below are the bench's March C-
reference for each case, and every result packet of the runs matched its
reference exactly:

====  ====  =============================================  ====  =============  =====
plan  role  fault                                          fail  first address  count
====  ====  =============================================  ====  =============  =====
0     0     inverted, every word                           1     0              255
0     1     stuck at 1, every word                         1     0              255
0     2     stuck at 0, every word                         1     0              255
0     3     inverted, words 64 to 127                      1     64             255
0     4     stuck at 0, word 0x55                          1     85             2
0     5     stuck at 1, word 0x2A                          1     42             3
0     6     inverted at 0x7F, stuck at 1 at 0x13           1     19             8
0     7     inverted at 0x6A and 0x15                      1     21             10
1     1     inverted, words 32 to 95                       1     32             255
1     2     stuck at 1, words 96 to 127                    1     96             96
1     4     inverted, every word                           1     0              255
1     7     stuck at 0, every word                         1     0              255
2     0     stuck at 0 at 0x4B, stuck at 1 at 0x7F           1     127            5
2     3     stuck at 1, word 0x34                          1     52             3
2     5     inverted, every word                           1     0              255
2     6     stuck at 1, every word                         1     0              255
====  ====  =============================================  ====  =============  =====

The roles not listed for plans 1 and 2 get no fault and pass. Plan 2's
stuck-at-1 bit at word 0x7F of macro 0 fails the last operation of the test,
M5's read of word 127, on the first macro read back, so a readback that leaves
before that compare has reached the result reports 4 failing reads where 5 are
due. With 4 drain cycles the bench passes, and with 3 it fails
(``short_drain`` in ``make bench-altered``). A stuck-at-0 bit
fails the two r1 reads of its word (M2 and M4), a stuck-at-1 bit the three r0
reads (M1, M3 and M5), and an inverted bit all five. The reported address is
the first in test order. A stuck-at-1 bit at word 100 with a stuck-at-0 bit at
word 5 would report word 100, because M1 reads word 100 before M2 reads
word 5.

``+test=mbist`` runs nine tests back to back: plans 0, 1 and 2, plan 1 with a
status read taken at the edge of the last result's transfer, plan 2 with a
launch taken at that edge, and the test so launched. Then plan 2 with a status
read taken at the edge before the last result's transfer, plan 1 with a launch
taken at that edge, and the test so launched. The two launched tests have no
faults. All 576 result packets matched, and ``MBIST_FAIL_LOW`` and
``MBIST_FAIL_HIGH`` read back each plan's fail map. Plans 1 and 2 follow plan 0 and plan 1
directly, so a macro that failed in one test and passes in the next shows that
the clear works. ``+test=mbist_review`` checks the 512 result packets of its
eight tests, which have no faults, and that every window accepted before the
launch returns the tile as written, never March data.

What is not checked
-------------------

* The bench injects only read faults of single bits. Transition, coupling,
  address decoder and write faults are not modelled, so March C- is not shown
  to find them on this design.
* The backgrounds are solid, so faults between bits of one word that need
  opposite values in the word are not targeted.
* The bench checks only that the ports reopen within 200 cycles of the last
  result. The *n* + 4 edges given above are derived from the RTL.
* The results rest on the behavioural SRAM model, since the kit's macro
  ships as an empty stub.
