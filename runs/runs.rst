Giewont-HLU runs
================

Every figure in the project's documents names one of these runs. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty, in functional mode with ideal clocks unless a row says
otherwise. Hold is not repaired before the clock tree, so the hold column is
for information only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - slice-place-la8
     - 7c6f595
     - global placement, repair
     - +14.6
     - 0
     - -13.1
     - not routed
     - not run
     - 23,961 cells, core 116.5 x 111.8 um, 51.4%
   * - slice-place-la11
     - 0ec77fb
     - global placement, repair
     - +15.4
     - 0
     - -13.5
     - not routed
     - not run
     - 26,530 cells, core 121.1 x 111.8 um, 52%
   * - slice-route-1
     - 3056201
     - detailed route, fill, GDS
     - +0.5 (extracted)
     - 0
     - -0.2 (fast corner, extracted)
     - 0
     - 0 router markers
     - 31,402 cells after the tree, 56.1% routed
   * - top-place-standin
     - 0246995
     - global placement, repair
     - +2.4 (own registers)
     - -53,000 (scan ports)
     - -17
     - not routed
     - not run
     - 15,960 cells, die 927.7 x 135.3 um
   * - slice-route-2
     - 72d8697
     - detailed route, fill, GDS, views
     - +8.3 (extracted)
     - 0
     - +5.4 (fast corner, extracted)
     - 0
     - 0 router markers
     - 31,624 cells, 56.30% routed
   * - slice-signoff-1
     - 72d8697
     - ``signoff run``, every check
     - +8.3 (sign-off, all modes)
     - 0
     - +5.4
     - 0
     - 0 judged (drc pass)
     - 259 to 333 slew misses on scan enable pins
   * - slice-eco-1
     - 78d4281
     - ECO on the routed slice, sign-off
     - +8.3 (sign-off)
     - 0
     - +4.9
     - 0
     - 0 router markers
     - 31,631 cells; 32 to 65 slew misses left
   * - slice-eco-2, slice-signoff-3
     - dc32e99
     - ECO with 15% slew margin, ``signoff run``: SIGNOFF PASS
     - +8.3 (sign-off, all modes)
     - 0
     - +4.7 (fast)
     - 0
     - 0 judged
     - 31,634 cells, 56.32% routed
   * - top-place-1
     - 12a686f
     - global placement, scan, repair
     - +0.97
     - 0
     - +1.3
     - not routed
     - not run
     - 16,094 cells of the top's own
   * - top-route-1, top-signoff-1
     - dc32e99
     - detailed route, fill, GDS, ``signoff run``
     - -149.2 (sign-off)
     - -3,818 (59 endpoints)
     - -40.2 (slow), -21.2 (fast)
     - 0
     - 20 router markers
     - 20,971 cells of the top's own
   * - top-cts-2
     - a3e5456, f2f3d76
     - clock tree by region, global route, repair
     - -106.2 (global route)
     - -1,009
     - -19.0 (slow), -50.2 (fast)
     - 0
     - not routed
     - 19,191 cells of the top's own
   * - top-place-2, top-route-2
     - bd9c5d0
     - new grid, placement to detailed route; stopped in extraction
     - -104.6 (global route)
     - -1,131
     - -14.6 (slow), -46.9 (fast)
     - 0
     - 7 router markers, none at the grid
     - early IR: VDD 1.370%, VSS 1.341%

   * - top-route-3
     - 73b0468 (design of bd9c5d0)
     - placement to detailed route, extracted
     - -80.2 (extracted)
     - -655
     - -23.4 (slow), -46.9 (fast)
     - 0
     - 7 router markers
     - 116,852 um² of cells and slices, 82%
   * - top-eval-1, top-eval-2
     - 3938df4
     - new dispatch ports, to global route, old slice views
     - -98.9 and -124.6 (global route)
     - -930 and -1,697
     - +19.2 / +2.8 and +16.2 / -2.1
     - 0
     - not routed
     - 6,794 cells synthesized
   * - slice-route-3
     - f191ed6
     - new halo output gates, wider outline, to detailed route
     - -0.2 (extracted)
     - -0.2
     - +14.2 (slow), +3.3 (fast)
     - 0
     - 0 router markers
     - 7,626 um², 55.2% of a 123.5 x 111.8 um core
   * - slice-eco-3, slice-eco-4
     - 89119d9, 88f1be6 (on slice-route-3)
     - ECO with neighbours' wires taken up; with every wire taken up
     - see record
     - not read
     - not read
     - not read
     - DRT-1231 on the same pin; see record
     - not read
   * - slice-route-4, slice-signoff-4
     - 88f1be6 (flow), SLVT stage of this commit
     - synthesis to GDS, views, ``signoff run --record``
     - +9.8 (sign-off)
     - 0
     - +2.3 (fast, sign-off)
     - 0
     - 0 router markers; DRC passed
     - 14,395 um² die, 56.07% utilization
   * - top-eval-3
     - ba36ffd
     - current RTL, new trunk, preliminary slice views, to global route
     - -84.7 (global route)
     - -988
     - +14.8 (slow), +6.0 (fast)
     - 0
     - first detailed-route iteration: 7,339 markers
     - die 1,038.4 x 138.2 um
   * - top-eval-4
     - ba36ffd, placement density 0.30
     - as top-eval-3, to global route and one route iteration
     - -53.7 (global route)
     - -471
     - -55.0 (slow), -43.4 (fast)
     - 0
     - first detailed-route iteration: 5,528 markers
     - die 1,038.4 x 138.2 um

Trial synthesis and LOOKAHEAD
-----------------------------

The plan sets ``LOOKAHEAD`` from trial synthesis, as the value between 8 and
16 whose mapped slice comes nearest the planned 26,000 cells. Each value was
synthesized with the flow's own script (``flow/synth.tcl``, LVT at the slow
corner) and the RTL of commit 7c6f595, with the parameter given on the
``read_slang`` command line.

.. list-table::
   :header-rows: 1

   * - LOOKAHEAD
     - mapped cells
     - flops
     - against 26,000
   * - 8
     - 23,752
     - 5,454
     - -2,248
   * - 10
     - 24,922
     - 5,512
     - -1,078
   * - 11
     - 25,740
     - 5,541
     - -260
   * - 12
     - 26,284
     - 5,570
     - +284
   * - 16
     - 29,431
     - 5,686
     - +3,431

We set 11, the nearest. Every value from 7 up gives 9 beats at all 32 wave
positions (reference model), so the choice costs no throughput. The placed
slice at 11 (run slice-place-la11) meets timing with +15.4 ps, against
+14.6 ps at 8, so the larger pixel queue costs no slack at this stage.

slice-place-la11
----------------

The slice flow ran from a clean build through synthesis, floorplan, power
grid, global placement, the scan flop swap and timing repair (``make
slice-place``, 8 threads, about 4 minutes). The floorplan report reads::

   core 121.122 x 111.780 um, 13539.0 um2
   utilization estimate: synthesized 47.4%, placed 51.3% (target 50%), routed 56.0%
   die 123.282 x 116.100 um
   north edge: 1108 core link pins over 121.122 um on M3 and M5, 9.15 pins/um

and the placed cell report::

   flop            5541     2019.7 um2
   logic          14565     1575.5 um2
   buffer          3515      337.5 um2
   macro              8     2889.2 um2
   cells          26530, SLVT 437 (1.6%)

The ten worst functional paths all start in the scheduler, from the schedule
register into the lane ranking (``u_scheduler.schedule_row[0][2]`` to
``lane_column[28]``, +15.4 ps) or from the read/write turn into the pixel
queue (``u_write_path.read_turn`` to ``u_scheduler.slot[102]``, +15.9 ps).
The flow's own view, with ``scan_en`` left free so that shift paths get hold
repair later, reads -4.4 ps WNS, all on ``scan_en`` to the scan flops' SE
pins, which functional mode holds at 0.

The die is 123.3 um wide, against the plan's estimate of 110 um, because the
width follows the synthesized area at the 56% target. The top's floorplan with
this abstract is 1,031.6 x 138.2 um, with 5.0 um channels. This is revisited at
RTL freeze, when the routed area is known.

What was not run: clock tree, routing, extraction, and every sign-off check
after ``--early``.

top-place-standin
-----------------

The top's own logic was synthesized (6,444 cells, 2,260 flops, 128 clock
gates), floorplanned with eight slices from a stand-in abstract of 110 x 113
um and placed with port buffers. The 256 scan ports that pass through to the
slices miss setup by up to 223 ps, which comes from the stand-in Liberty's
assumed 550 ps at the slice's spine pins, not from the design. The worst path
into a top register has +2.4 ps, within the top's own logic +31 ps. The run
shows that the strip, the north buffer row (8,864 port buffers) and the M7 to
M9 grid fit. It must be repeated with the slice's own abstract and timing
views, which the slice-place-la11 run now gives as an abstract only.

slice-route-1
-------------

The first pass of the slice past placement: clock tree, repair, global and
detailed route, fill and GDS (``make slice-final``), from the placed slice of
run slice-place-la11. The SRAM clock pins were disconnected before the tree
and hung afterwards on the ungated branch above their collars' clock gates, so
each bank is clocked 41.2 to 45.9 ps ahead of its collar at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ps)
     - hold WNS slow / fast (ps)
   * - tree, before repair
     - -136.0 / -43,740
     - -47.1 / -53.1
   * - tree, after repair
     - -7.8 / -20.3
     - +16.7 / +9.0
   * - global route, after repair
     - -0.5 / -0.5
     - +12.1 / +2.0
   * - detailed route, extracted
     - +0.5 / 0
     - +10.5 / -0.2

The first tree run stopped in hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5886 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold started at -53 ps at the fast corner, from the skew of a 130 to 165 ps
tree under the 5% derate, and 961 of the 1,601 fast-corner misses were on scan
inputs, because the chains are stitched by location without regard to
clock-gate branches. With the kit's HB delay cells allowed to hold repair the
second run passed with 3,456 of them. Global route needed three extra
iterations and then had no overflow (M2 38.6%, M3 43.3%, M4 26.9%, M5 16.0%).
Detailed route went from 12,687 markers to 0 in six iterations, 36.5 minutes
on 8 threads, 243,936 um of wire.

The remaining -0.2 ps hold miss is on input ports (``core_wr_mask[0]`` and
``scan_in``) at the fast corner. The global-route stage repairs hold only when
the worst hold is negative, not when it is below the 10 ps margin, so at
+2.0 ps it skipped repair. The fix is to compare against the margin and rerun
from global route. The banks are empty cells in the GDS, since the kit ships
no layout for fakeram. Not run on this database: ``signoff``, the timing views
and the abstract.

slice-route-2
-------------

The slice again from a clean build (commit 72d8697), with the hold repair of
the global-route stage now triggered below its 10 ps margin rather than below
zero. Everything up to the tree repeated run slice-route-1 exactly: 26,530
placed cells, WNS +15.4 ps, banks 41.6 to 45.9 ps ahead of their collars at
the fast corner. Global route found hold at +2.4 ps, repaired it with 106
more hold cells to +9.7 ps, and left functional setup at -1.6 ps (read in a
separate session, since the stage's own report keeps ``scan_en`` free and shows
the 909 ps shift paths of the enable tree).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ps)
     - hold WNS slow / fast (ps)
   * - tree, after repair
     - -7.8 / -21.3
     - +22.7 / +9.0
   * - global route, after repair
     - -1.6 / (functional mode)
     - +23.7 / +9.7
   * - detailed route, extracted
     - +8.3 / 0
     - +19.8 / +5.4

Detailed route went from 12,738 markers to 0 in seven iterations, 63 minutes
on 8 threads with other runs beside it, 243,604 um of wire and 362,084 vias.
The timing views were then written one corner a session from the routed
slice. The slow view states 154.7 ps of clock latency at the banks and
280.8 ps at the latest register, the fast one 104 and 172 ps.

slice-signoff-1
---------------

``signoff run signoff/hlu_slice.toml`` on the database of slice-route-2, every
check, 16 minutes. Everything passed but ``electrical``::

   FAIL  electrical   10 of 19 items passed
     fail slew/func/SS: 259 pins over; worst u_write_path.port_data[158]$_DFF_P_/SE 0.456 ns (at most 0.32)
     fail slew/func/FF: 333 pins over; worst u_write_path.port_data[158]$_DFF_P_/SE 0.4883 ns (at most 0.32)

Slack passed in all three modes at all three corners: setup +8.3 ps (slow),
hold +5.4 ps (fast), shift setup +5.5 ns. IR drop 0.690% on VSS and 0.683% on
VDD against 0.8%, at bank 3. Power 65.1 mW, 48.9 mW of it in the banks
*(estimate)*. Clock skew 75.6 ps, port skew 35.8 ps, clock slew 31.7 ps. DRC
and LVS passed, the banks as black boxes. Mutants and coverage passed, with
the known survivor in the scheduler.

The slew misses are all on the scan enable tree, whose last buffers drive long
wires into the north-edge port registers. Placement repaired that tree with
estimated wires, and nothing repaired it after routing. The fix is a scripted
ECO stage on the routed database (``flow/eco.tcl``): ``repair_design`` on the
extracted parasitics with ``scan_en`` free, then every net whose pins were
added or moved is routed again.

slice-eco-1 and slice-eco-2
---------------------------

The first ECO (``flow/eco.tcl``, commit 78d4281) read the routed slice with
its extracted parasitics and ``scan_en`` free, where the flow's report showed
337 slew misses, 271 of them on scan enable pins. ``repair_design`` found 7
nets over and put a buffer on each, and 146 nets whose pins were added or
moved were routed again (the router's first pass covers the whole slice, so
the stage took 68 minutes on 4 threads beside other runs). Sign-off on the
result (run slice-signoff-2) passed every check but ``electrical`` again, now
with 40 pins over at the slow corner and 65 at the fast one, all loads of one
placement buffer (``place2329``, ``BUFx10`` with 95 loads) and a few like it,
at 0.332 to 0.345 ns against 0.32 ns::

   fail slew/func/FF: 65 pins over; worst _30539_/A 0.3453 ns (at most 0.32)

These nets were not over when ``repair_design`` looked; they became so when
the cells beside the new buffers moved and their nets were routed again. The
second ECO gives ``repair_design`` a margin of 15% on slew and capacitance:
it found 10 nets, and after 165 nets were routed again the flow's report on
the extracted result lists no slew, capacitance or fanout miss. Setup and
hold stayed where they were (hold +4.7 ps at the fast corner).

top-place-1
-----------

The top placed with the routed slice's abstract and views (commit 12a686f and
later): scan flops swapped in before global placement, 16 chains of at most
142 flops stitched after it, then port buffers and repair. The first attempt
had all 32 of the top's own scan pins at the west end, and the eastern chains'
last flops drove their ``scan_out`` across the strip::

   Endpoint: scan_out[143] (output port clocked by clk)
   -415.20   slack (VIOLATED)

A chain's last flop drives its ``scan_out``, which keeps the 500 ps budget of
every top port in functional mode, so each chain's pins now stand under the
expected middle of its stripe. Placed WNS went from -415.2 ps to +0.97 ps, TNS
to 0, with 16,094 cells of the top's own.

top-cts-1
---------

The tree builder, given the slices as sinks with the insertion delay of their
views, put the slices and the top's 128 clock gates on one macro tree and
clocked the top's registers from 378 to 873 ps at the slow corner, against
364 to 394 ps at the slice clock pins. Hanging each slice on a net of the
top's own tree near its pin could not work either: the slice's latest register
sits 281 ps behind its pin at the slow corner, and no net of the tree near the
ends of the strip arrives that early.

The stage now builds the top's tree with the slices disconnected, moves it
behind eight buffers at its root, and feeds each slice from a root buffer at
the clock port through a trunk of ``BUFx12f`` repeaters every 60 um and a chain
of ``BUFx4`` beside its pin. The chains are corrected in rounds at the fast
corner, so that each slice's latest register leads the top's mean by 5 ps:

.. list-table::
   :header-rows: 1

   * - slice
     - chain buffers
     - clock pin, fast (ps)
     - from the target (ps)
     - clock pin, slow (ps)
   * - 0
     - 4
     - 265.2
     - -0.1
     - 365.0
   * - 3
     - 14
     - 269.9
     - +4.6
     - 406.5
   * - 7
     - 4
     - 262.3
     - -3.0
     - 361.8

Two faults remain, and both show in the top's sign-off:

* The trunk is mostly wire and the top's tree mostly buffers, so they scale
  differently between corners. Matched at the fast corner, the slices' latest
  registers are about 130 ps ahead of the top's mean at the slow corner. The
  one core-link input with a long path inside the slice, ``core_halo_ready``
  (its view's setup is 220 ps), then misses setup by about 130 ps at every
  slice.
* The top's own tree has 230 ps of skew at the fast corner (236 to 467 ps
  latency), from leaf clusters whose sinks lie far apart, for example a leaf
  in the west that also clocks ``gen_spine[5].u_queue.read_pointer`` through
  180 ps of wire buffers. Hold repair after the tree stopped at -71.6 ps
  (RSZ-0064), and the delay cells that it put on the dispatch inputs (137 ps
  each at the slow corner) cost setup there.

The fix for the next pass is a tree for the top's own registers built by
region along the spine, with the slices' trunks and chains matched at both
corners by mixing delay cells into the chains.

top-route-1
-----------

Global route of the top had no overflow (M2 11%, M3 7%, M4 11% of capacity)
and left -145 ps of setup and -72 ps of hold, both from the tree above. The
stage's limit for starting detailed route was raised to 160 ps for this first
pass, with that reason in the settings. Detailed route went from 5,883 markers
to 20 in four iterations and stayed at 20: spacing between M3 signal wires and
the grid's M2-to-M7 via stacks along the spine. The router now stops after six
iterations, and those markers are listed as open.

top-cts-2
---------

A development run of the new clock structure on the RTL of a3e5456 and the
flow of f2f3d76, placed and taken to global route in a build folder of its
own. The top's registers and clock gates were split into 16 regions of equal
width, each behind a ``BUFx8`` tap at its sinks' centre, and the tree builder
balanced the taps. Each tap then got a ``BUFx4`` chain: one round evened the
region means out, and six buffers more held them behind the slices. Each
slice took its clock from the tree net of the nearest tap through a chain of
its own.

.. list-table::
   :header-rows: 1

   * - figure, after the tree stage's repair
     - top-cts-1
     - top-cts-2
   * - top's register arrivals, fast corner
     - 236 to 467 ps
     - 390 to 432 ps
   * - top's register arrivals, slow corner
     - 378 to 873 ps (before the trunks)
     - 735 to 789 ps
   * - region means after the chains
     - (no regions)
     - within 13 ps of the target
   * - slices against their target, fast / slow
     - -3 to +5 ps / about -130 ps
     - -1 to +15 ps / -11 to +18 ps
   * - slice chains
     - 4 to 14 ``BUFx4`` after a ``BUFx12f`` trunk
     - 1 to 7 ``BUFx4``

Two faults were found and fixed on the way. The pin arrival of a slice had
been read from a setup check at the slow corner and a hold check at the fast
one, so early at one corner and late at the other, while the sign-off mean
takes the midpoint; read that way, the chains looked 25 ps off in opposite
directions at the two corners. And hold repair with ``scan_en`` free stalled at
-58 ps on a credit flop's SE pin, a path from the ``scan_en`` port that no mode
times (RSZ-0064); hold is now repaired with ``scan_en`` at 0 and then at 1.

What the run left, at global route after repair::

   groute-repair setup slow: WNS -106.2 ps, TNS -1009.4 ps
   groute-repair hold slow: WNS -19.0 ps, TNS -19.0 ps
   groute-repair hold fast: WNS -50.2 ps, TNS -253.9 ps

The 21 setup misses are ``core_halo_ready`` into each slice (-69 to -106 ps)
and the dispatch inputs into deep logic (``disp_rsp_ready`` into the MBIST
controller and response queue, ``disp_req_data`` into ``disp_req_ready``). The
hold misses are the same dispatch inputs. Neither is a matter of the tree any
more:

* ``core_halo_ready`` has a 480 ps path inside the slice (its view's setup is
  220 ps beyond the slice's own latency). In the slice's own run the port
  delay of 364 ps left it 8 ps. At the top the port buffer takes 18 ps, and the
  clock paths of the reference register and of the slice part in the tree, so
  5% OCV on about 700 ps of latency takes another 50 to 60 ps. The path needs a
  register at the slice port (review row 26's fallback), which changes the
  slice.
* ``disp_rsp_ready`` and ``disp_req_valid`` feed both 5 to 7 gates of logic and
  flops one or two gates away. With the same OCV the short paths need about
  50 ps of hold delay at the fast corner and the long ones have none to give,
  so repair can only trade one for the other. The dispatch ports need their
  decisions registered at the port, which changes the top's RTL.

top-route-2
-----------

The full rebuild of the top at commit bd9c5d0, with the region clock of
top-cts-2 and the reworked grid, 10 threads. Placement and the tree gave the
same figures as top-cts-2. The early drop on its placed top (``make
top-ir-early``) is 1.370% on VDD and 1.341% on VSS, both at slice 3, within
the top's 2.2%; ``make top-ir-early-bad`` and ``make top-grid-bad`` both saw
their checks fail. Global route had no overflow and left setup at -104.6 ps
and hold at -46.9 ps (fast), the misses described under top-cts-2.

Detailed route went from 7,554 markers to 7 in 13 iterations and 2 hours
32 minutes::

   Number of violations = 7554, 1450, 1321, 398, 160, 57, 38, 38, 8, 8, 8, 7, 7
   [INFO DRT-0198] Complete detail routing.

None of the markers of iteration 5 (57) touched the grid's via stacks, against
20 there in top-route-1: the others were between signal nets and cells, mostly in the dense
logic at the west end, and two were M2 spacing between VDD and a clock net. The
run was stopped during the extraction that follows the route, to keep the
session's time, and make removed the unfinished ``5_route.odb``. The ECO
stage, finishing, GDS and the sign-off run of this database were therefore
not made, and ``signoff/pending`` still carries the figures of
top-signoff-1. The route alone takes about two and a half hours at 10 threads,
so the next run starts it first.

slice-signoff-3
---------------

``signoff run signoff/hlu_slice.toml --record`` on the database of
slice-eco-2, every check, 16 minutes::

   SIGNOFF PASS hlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +8.3 ps at the slow corner, hold +4.7 ps at the fast one, in all three
modes; IR drop 0.690% (VSS) and 0.683% (VDD) at bank 3 against 0.8%; power
65.1 mW; clock latency 243 ps, skew 76.3 ps, port skew 35.9 ps, clock slew
31.2 ps; 31,634 cells, 243,669 um of wire. The figures are in
``runs/signoff.csv``. Every SRAM figure is an estimate, since the SRAM's views
are typical only and it has no layout. The project's own target check reads
56.32% utilization against 56% on the same database, which is listed in
``signoff/pending``.

top-signoff-1
-------------

``signoff run signoff/hlu_top.toml`` on the routed top of top-route-1, with
the slices of slice-signoff-3 merged into its GDS. Passed: lock, size, equiv,
design, bench, rtl, placement, grid, gatesim, parasitics, corners, power,
macros, coverage, crossings, mutants, exceptions, constrained and sdc. Failed,
each now a row of ``signoff/pending``::

   fail setup/func/SS: -0.1492 ns (at least 0), disp_rsp_ready to u_mbist.state[2]$_SDFFE_PN0P_/D; 59 of 9248 endpoints miss
   fail hold/func/SS: -0.040207 ns (at least 0), rst_n to rst_n_west$_DFF_P_/D; 4 of 9248 endpoints miss
   fail slew/func/SS: 42 pins over; worst place810/A 0.4581 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.11106 ns (at most 0.04545), rst_n_west$_DFF_P_/CLK at 0.799, mean 0.6879
   fail slew/func/TT: 130.81 ps (at most 60), gen_spine[5].u_queue.read_pointer[1]$_SDFFE_PN0P_/CLK
   fail drop/VDD: 3.2007 % (at most 2.2), 22.4 mV at gen_slice[3].u_slice (451.737, 75.147)
   fail drop/VSS: 210.05 % (at most 2.2), 1.47e+03 mV at input3475 (524.583, 137.97)
   fail shorts: 2 shorts: VDD to _0105_ to _2958_ to net10551, VSS to _0408_ to _4088_ to _4121_

DRC passed (292 of the die's 1,456 windows), and ``levels`` passed against the
slice's run. ``record`` stopped with an error, since this first run was made
without ``--record`` and ``runs/signoff.csv`` has no row for the top yet.
``structure`` also failed in this run, on request bits 43:1 that no packet
reads and response bits 37:32 that are always zero. Neither is a field of any
packet kind, so both are now listed under ``[[allow]]`` with that reason, and
``signoff run --only structure`` passes (7 of 7 items); the full run was not
repeated. The slack and clock misses come from the top's clock tree
(top-cts-1). The VSS reading points at a cell on the north edge that the bump
feeds, which stop at the die's edge, do not reach through the grid; the VDD
drop is over the top's 2.2% share with the slices' own currents drawn through
the M7 straps. Both need the grid looked at again before it is frozen.

The drop was also to be read early on the placed top, with the bump map of
``signoff/hlu_top_bumps.toml``: ``signoff run signoff/hlu_top.toml --only
power,ir -D top_stage=3_place`` stops there with "extraction found no routed
net", since the power check extracts routed wires. The grid was not changed
between placement and routing, so the routed top's reading stands for it.

Flat timing (``make flat``) on the same databases, one sta session per mode
and corner, about 20 minutes each:

.. list-table::
   :header-rows: 1

   * - session
     - setup WS / viol
     - hold WS / viol
     - slice flops against top flops, mean (ps)
   * - func slow
     - -79.9 / 38
     - -103.8 / 660
     - -73.8
   * - func fast
     - +131.4 / 0
     - -57.6 / 1,689
     - -42.4
   * - shift slow
     - +4,596.3 / 0
     - -103.8 / 662
     - -73.8

The mbist sessions read as func. The scan shift simulation of the routed top
with the routed slice netlist passed: 144 chains of 130 to 347 flops, 46,588
flops, 21,812 bits returned exactly. The four-state reset simulation passed at
both levels.

Function runs
-------------

``signoff run --only design,bench`` on commit 0ec77fb passes at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - figures
   * - ``hlu_slice``
     - 10 of 10
     - ``bench_halo_latency_cycles`` 7, ``bench_window_cycles`` 9
   * - ``hlu_top``
     - 8 of 8
     - ``bench_window_cycles`` 9, ``bench_mbist_cycles`` 1437

The first mutant run of the top (commit dd2bb10) caught 25 of the 30 drawn
mutants, one short of the bar, with survivors in the collars, tracker, spine
and BIST interface of single slices. The benches' MBIST runs then put faults
into a few macros only, while a mutant sits in one instance. The later
mutant figures are in the README.

top-eval-1 and top-eval-2
-------------------------

The dispatch changes of review rows 31 and 32 were judged at global route on
their own: the top of commit 6f48e6f through synthesis, placement, tree and
global route at 4 threads in a build folder of its own, with the slice views of
slice-signoff-3 (so ``core_halo_ready`` still carries the old slice's 220 ps).
After repair:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold, slow / fast (ps)
     - dispatch endpoints after repair (ps)
   * - top-cts-2 (old RTL)
     - -104.6 / -1,130.8
     - -14.6 / -46.9
     - hold -46.9 on ``disp_req_ready``, setup on ``disp_rsp_ready`` and
       ``disp_req_*``
   * - top-eval-1
     - -98.9 / -930.3
     - +19.2 / +2.8
     - setup ``disp_req_data`` to ``disp_req_ready`` -66.5,
       ``disp_req_valid`` -54.2 (5 endpoints), ``disp_rsp_ready`` to
       ``result_sent`` -31.2; no hold miss
   * - top-eval-2
     - -124.6 / -1,696.7
     - +16.2 / -2.1
     - ``disp_req_data`` -80.5, ``disp_req_valid`` -42.9, and 50 ``scan_in``
       into the slices at -25.0

The hold misses are gone, but setup on the dispatch inputs still misses, and
the paths show why. The input delay counts from the reference register, the
one nearest the mean arrival (a spine register at 789.7 ps, slow corner, in
top-eval-1). The west end's region, where the dispatch registers sit, is
clocked at 701.9 ps there but 78 ps after the reference at the fast corner::

   wire10852/Y (BUFx12f_ASAP7_75t_SL)       1127.04   slow
   clock_region_0_delay_0_0/Y (BUFx4)        1227.97   100.9 ps of wire
   ...
   disp_rsp_valid$_SDFF_PN0_/CLK              505.13   fast, reference 426.54

So the dispatch registers lose 88 ps of setup at the slow corner and need
78 ps of hold delay at the fast one, which repair then puts on the same inputs
(59 and 96 ps of hold buffers on ``disp_rsp_ready``). The first buffer of
region 0's chain stood at its tap, 170 um from the tree buffer that drives it,
and that wire's delay hardly changes between the corners.

top-eval-2 spread each region's chain from its driver to its tap. The
pre-repair hold misses went away (+10.8 and +1.5 ps), but the regions still
parted between the corners, by 74 ps at the slow corner between region 14
(827.9 ps) and region 0 (753.6 ps): the tree builder balances the taps with
its own ``BUFx12f`` delay buffers (15.0 ps slow, 10.5 ps fast), and the
regions' chains are ``BUFx4`` (33 and 17 ps), so regions with different
mixtures of the two cannot agree at both corners once the balance is
averaged. Setup after repair was worse, and the change was not kept. The next
tree builds every region's path, and each slice's, from one buffer type, with
the tree builder's own balancing of the taps left out.

top-route-3
-----------

The top of top-route-2 was built again from synthesis (commit 73b0468, the
design of bd9c5d0, 10 threads); global route gave the same figures as
top-cts-2 to the tenth of a picosecond, so the run repeats exactly. Detailed
route took 13 iterations and 3 hours 28 minutes, beside other runs::

   Number of violations = 7554, 1450, 1321, 398, 160, 57, 38, 38, 8, 8, 8, 7, 7

None of the 7 markers is at the grid's via stacks. Four are M2 spacing or
shorts between signal nets in the dense logic at the west end, two are M2
shorts between VDD and ``clock_region_5_net``, and one is an M5 short between
the ``scan_out[3]`` pin and one of the grid's obstructions at the south edge,
which the next floorplan must keep off the pins. Timing on the extracted
parasitics, in the flow's report (functional mode)::

   route setup slow: WNS -80.2 ps, TNS -655.2 ps
   route hold slow: WNS -23.4 ps, TNS -39.3 ps
   route hold fast: WNS -46.9 ps, TNS -4965.4 ps

The worst setup paths are ``core_halo_ready`` into slices 7, 4, 5 and 2
(-80.2 to -54.8 ps), the hold misses ``disp_req_valid`` into
``disp_req_ready``, ``scan_in`` into the spine queues and ``disp_rsp_ready``
into the response logic: the cases of review rows 31 to 33. The flow's report
lists 35 slew misses, the worst 481.9 ps against 320 ps at the spine stages'
``last_beat`` registers.

The first ECO run on this database was stopped: after ``repair_design`` put
43 buffers on 32 nets and hold repair 2 more, ``detailed_placement`` moved
every one of the 21,020 cells by 0.2 um on average, and 12,142 nets would
have been routed again::

   Total cells:                   21020
   average displacement        0.2 u
   [INFO FLW-0004] 12142 nets routed again after the edits

The top's ECO now locks every cell whose master did not change around the
legalization. In the second run 19,067 cells stayed in place and 3,882 nets
were routed again; that run was still in detailed route, after 1 hour
40 minutes, when the session's time ran out, so top-route-3 has no ECO, GDS or
sign-off run.

slice-route-3
-------------

The slice of commit f191ed6 (one clock gate per lane on the halo output,
skid gates without ``core_halo_ready``, outline for 22% growth), rebuilt from
synthesis at 5 threads beside the top. The floorplan gives a core of
123.498 x 111.78 um (13,804.6 um²) and estimates 50.3% after placement and
56.0% routed. Global route after repair read -115.7 ps at the slow corner,
against -181.1 ps for the signed-off slice at the same stage. Detailed route
needed 6 iterations (13,022, 2,102, 1,588, 95, 9, 0 markers) and 1 hour
41 minutes, and the extracted report reads::

   route setup slow: WNS -0.2 ps, TNS -0.2 ps
   route hold slow: WNS 14.2 ps, TNS 0.0 ps
   route hold fast: WNS 3.3 ps, TNS 0.0 ps
   Design area 7626 um^2 55% utilization.

The ECO stage then stopped in its detailed route, 64 minutes in, on a pin that
no edit had touched::

   [ERROR DRT-1231] Pin gen_bank\[1\].u_collar.read_data\[43\]$_DFF_P_/D does not have access point

A second run caught the error in the same session, removed the wire of that
pin's net (``gen_bank[1].u_collar.sram_read_data[43]``) and started the
route again. That route did not recover: it stopped at 227 markers (214 of
them metal spacing) through some 60 iterations, and the extracted report read
setup -66.2 ps with a TNS of -17,452.8 ps, against -0.2 ps before the ECO::

   Number of violations = 1408, 455, 463, 229, 227, 227, ... 227
   eco setup slow: WNS -66.2 ps, TNS -17452.8 ps
   eco hold fast: WNS 3.5 ps, TNS 0.0 ps

The retry was removed from the flow, and the stage was stopped before its
views. The next run removes, ahead of the route, the wires of every net at a
cell next to one that moved or was added, in a session of its own, which is
the case that the router's pin access failed on.

slice-eco-3 and slice-eco-4
---------------------------

Two runs of the ECO stage on the routed slice of slice-route-3, the run that
stopped with DRT-1231, at 4 threads beside other runs, to find the step that
disturbed the pin.

slice-eco-3 (the stage of commit 89119d9 with unchanged cells locked and the
wires of every net within 0.3 um and one row of a changed cell taken up):
``repair_design`` added the same 7 buffers on 8 nets, 31,508 cells stayed in
place and 138 nets were routed again. The router stopped on the same pin in
its third iteration::

   [INFO FLW-0007] 31508 unchanged cells held in place
   [INFO FLW-0008] 7 cells added, resized or moved
   [INFO FLW-0003] 138 nets routed again after the edits
   Number of violations = 1634, 264
   [ERROR DRT-1231] Pin gen_bank\[1\].u_collar.read_data\[43\]$_DFF_P_/D does not have access point

A probe of the same steps lists the 7 new buffers and the register. The
register (``SDFHx1``, MX) stands at (24.79, 60.75) um, and the nearest new
buffer, ``wire8618`` at (28.35, 54.27) um, is 7.4 um away, with no changed cell
in its row or the rows beside it. Neither legalization nor wires left on
crowded pins explain the failure, since with both ruled out the router still
lost the same untouched pin. What the router does differently from a full
route is that it starts from a routed database. The sign-off command's notes
on closing (``signoff help closing``, ASAP7 at 20,000 cells and more) report
the same error in that case, with the remedy of taking up every wire and
routing again on the kept guides.

The stage now does that once anything changed (commit 88f1be6): every signal
wire is taken up, clock nets keep theirs, and the whole slice is routed again
on the guides of the incremental global route. slice-eco-4 ran that stage on
the same database, with 31,157 nets routed again, and it failed the same way
on the same pin, in its third iteration (648 and 214 markers before)::

   [ERROR DRT-1231] Pin gen_bank\[1\].u_collar.read_data\[43\]$_DFF_P_/D does not have access point

So on this database the error does not come from what the ECO changes: with
every other cell locked, no new cell within 7 um and no wire left, the router
still loses that one pin, which the first route of the same database reached.
The cause was not found. The same stage ran clean on the rebuilt slice of
slice-route-4 (below), which is the database that was signed off, and the
failure on slice-route-3's database stays a known weakness of routing a
routed database again.

top-eval-3
----------

The top of commit ba36ffd (the dispatch RTL of 3938df4, the new clock trunk)
taken to global route at 4 threads in a build folder of its own, with
preliminary slice views: the abstract and the slow and fast Liberty written
from the global-route database of slice-route-4 with placement parasitics.
These views are not the sign-off views, and every figure here is at global
route.

The tree stage builds the regions and their taps as before and lets the tree
builder build the trees below the taps, balanced with their clock gates. It
then takes out the 61 buffers that the builder put between the clock port and
the taps, and builds the trunk in their place: a binary tree of ``BUFx12f``
from the port to the middle of each of the 16 regions, with 4, 2, 1 and 1
repeaters on the branches of its four levels, so every region sees the same
buffers and the same wire lengths. The regions' delay chains and the slices'
chains are ``BUFx12f`` too.

.. list-table::
   :header-rows: 1

   * - figure
     - top-eval-1 (old tree)
     - top-eval-3
   * - region means against their target, after the chains
     - not balanced by corner; west region 88 ps early (slow), 78 ps late (fast)
     - within 7 ps (average of the corners)
   * - top's registers against their mean, slow / fast
     - not read
     - -40 to +40 ps / -20 to +20 ps
   * - slices' latest register against the top's mean, slow / fast
     - not read
     - -12 to -18 ps / -4 to -8 ps
   * - trunk buffers, delay chains
     - ``BUFx12f`` delay buffers and ``BUFx4`` chains
     - 40 trunk buffers, 9 to 12 chain buffers a region, 2 a slice, all ``BUFx12f``

The corners now agree within 10 ps at every slice and region, where the old
tree parted by up to 166 ps. The same tree on the older top of top-route-3
(a check of the scripts, not recorded further) gave region means within 7 ps
and slices within +7 / -9 ps.

After repair at global route::

   groute-repair setup slow: WNS -84.7 ps, TNS -988.3 ps
   groute-repair hold slow: WNS 14.8 ps, TNS 0.0 ps
   groute-repair hold fast: WNS 6.0 ps, TNS 0.0 ps

Hold is met everywhere, at every input and on the top-to-slice paths. The
setup misses are ``core_halo_ready`` into each slice (-78.9 to -84.7 ps) and
the dispatch inputs into the request buffer's pointers (``disp_req_valid``
-66.7 ps, ``disp_req_data`` -37.2 ps); ``disp_rsp_ready`` meets (+7.0 ps).

``core_halo_ready``. Inside the slice the port drives the enables of the halo
output's clock gates, whose clocks run about 130 ps ahead of the slice's
registers, so the slice's own run leaves the path 24 ps at global route
(``u_halo_out.gen_lane[1].u_output_gate.u_icg/ENA``). At the top the port
buffer takes 19 ps, the input delay counts from a top register whose clock
path shares nothing with the slice's, so 5% OCV on about 700 ps of latency
at both ends takes some 55 ps, and the slices' registers sit 12 to 18 ps
ahead of the mean::

   364.00 1119.09 v input external delay
   18.78 1140.10 v input5144/Y (BUFx6f_ASAP7_75t_SL)
   1271.91 ^ gen_slice[7].u_slice/clk (hlu_slice)
   -188.50 1056.42   library setup time
   -84.67   slack (VIOLATED)

Routing usually gives back 20 to 45 ps against global route, which does not
close this. The path needs a register at the slice port, or a halo output
whose hold decision does not go through the clock gates' enables; both change
the slice's RTL and are the next step.

Dispatch. Hold repair at the tree stage put two ``HB4xp67`` cells in series
on ``disp_req_valid`` ahead of its fan-out (119.2 and 113.6 ps at the slow
corner), for hold at the request buffer's registers, and the pointers then
miss setup. The hold need itself is small (the port counts from the mean, and
5% OCV on each side of 440 ps at the fast corner asks for about 45 ps of data
delay); the repair has to put it on the short branches, not on the shared
input.

slice-route-4, slice-eco-5 and slice-signoff-4
----------------------------------------------

The slice rebuilt from synthesis on the outline sized from slice-route-3's
measured area (commit 88f1be6, 8 threads). The floorplan reads::

   core 121.824 x 111.780 um, 13617.5 um2
   utilization estimate: synthesized 47.1%, placed 51.0% (target 50%), routed 56.00% (target 56%)
   die 123.984 x 116.100 um, 14394.5 um2

Placement took 10 minutes, the tree 14, global route 18 and detailed route
1 hour 17 minutes in 8 iterations (12,827, 2,098, 1,668, 76, 4, 3, 3,
0 markers). The flow's extracted report after routing, in functional mode::

   route setup slow: WNS -0.4 ps, TNS -0.4 ps
   route hold slow: WNS 11.9 ps, TNS 0.0 ps
   route hold fast: WNS 5.3 ps, TNS 0.0 ps
   Design area 7631 um^2 56% utilization.

The ECO stage (47 minutes) put 11 buffers on the 9 nets over the slew limit,
most of them in the ``scan_en`` tree to the scheduler's flops, resized 41 cells
for setup to its 10 ps margin (39 of them to their SLVT twins), and then
routed the whole slice again on the kept guides: 876, 213, 213, 1 and 0
markers. In functional mode it reads setup +9.8 ps and hold +5.4 ps at the
fast corner. The stage's own report read -69.9 ps, because it was written with
``scan_en`` free and counted the paths from the ``scan_en`` port to the SE
pins, which no mode times; the report is now written in functional mode. The
same cause explains the -66.2 ps that slice-route-3's retry reported, so that
figure did not show a loss of slack.

The first sign-off run on this database missed two items by a hair::

   fail hold/func/FF: -4e-05 ns (at least 0), core_wr_mask[0] to u_write_path.port_mask[0]$_DFF_P_/D; 1 of 11709 endpoints miss
   fail port_skew/func/SS/clk: 0.045864 ns (at most 0.04545), core_halo_data[15]$_DFF_P_/CLK at 0.3035, mean 0.2576; 8 of 1318 port registers over

Both are mended by a stage on the routed database (``flow/vt_eco.tcl``,
2 minutes) that only swaps cells for their SLVT twins, which have the same
footprint and pins, so nothing moves and the extracted parasitics stand. It
speeds up the clock path, below its clock gate, of every port register more
than 43 ps after the mean (the eight lane-0 halo output registers, and some
collar registers on the BIST bus), and the leaf buffer of every register that
an input port reaches with less than 8 ps of hold at the fast corner
(``u_write_path.port_mask[0]``). 38 buffers were swapped; the port registers
then lie between -37.8 and +43.0 ps of the mean at the slow corner and -23.3
and +26.3 ps at the fast one, and the functional report reads setup +9.8 ps,
hold +18.4 ps (slow) and +6.3 ps (fast).

slice-signoff-4 is ``signoff run signoff/hlu_slice.toml --record`` on the
result, every check, 25 minutes beside other runs::

   SIGNOFF PASS hlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.009807 hold_slack_ns=0.002319 power_mw=67.193 die_area_um2=14395

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3 (commit dc32e99)
     - slice-signoff-4
   * - setup, slow corner, all modes
     - +8.3 ps
     - +9.8 ps
   * - hold, fast corner, all modes
     - +4.7 ps
     - +2.3 ps
   * - port skew, slow corner (limit 45.45 ps)
     - 35.9 ps
     - 38.1 ps
   * - clock latency, skew, slew (typical)
     - 243 ps, 76.3 ps, 31.2 ps
     - 257 ps, 80.8 ps, 23.0 ps
   * - IR drop, worse rail (limit 0.8%)
     - 0.690% *(estimate)*
     - 0.690% *(estimate)*
   * - power, workload at TT
     - 65.1 mW *(estimate)*
     - 67.2 mW *(estimate)*
   * - die
     - 14,313 um² (123.282 x 116.1 um)
     - 14,395 um² (123.984 x 116.1 um), limit 14,400
   * - utilization (``make targets-slice``)
     - 56.32%, a miss then
     - 56.07%, reads 56%
   * - SLVT share
     - 2.2%
     - 2.4%
   * - wire
     - 243,669 um
     - 241,507 um

``make targets-slice`` on the final database passes (56.07% utilization with
4,702.7 um² of cells, 43.0 of taps and 2,889.2 of macros; 746 of 31,593 cells
SLVT). Its altered copies for the slice (``make
targets-altered-utilization-high``, ``-utilization-low`` and ``-slice-slvt``)
fail as they must, at 56.70%, 55.30% and 40% SLVT.

top-eval-4 and the first route iteration
----------------------------------------

top-route-3's detailed route took 3 hours 28 minutes from 7,554 markers in its
first iteration. To see where such markers lie, only the first iteration was
run (``detailed_route -droute_end_iter 0``) on the global-route database of
top-eval-3, and its report was sorted by place (a script in the development
folder, not part of the flow): 7,339 markers in 77 minutes at 3 threads.

.. list-table::
   :header-rows: 1

   * - place
     - top-eval-3 (placement density 0.60)
     - top-eval-4 (0.30)
   * - spine and spine gap (below the slices)
     - 6,690 (M2 3,490, M3 1,508, M4 1,118)
     - 4,821 (M2 2,744, M3 1,084, M4 605)
   * - north port strip
     - 638
     - 633
   * - west end, beside the first slice
     - 11
     - 74
   * - first 100 um of the spine (dispatch, MBIST, response)
     - 2,131
     - 1,513
   * - all
     - 7,339
     - 5,528

The markers are in the spine's logic, mostly M2 end-of-line and short
markers at pin access, and they follow the cell density: the first 100 um of
the spine hold cells at 21% to 32% of the area and 29% of the markers, and
the spine stages at 800 to 900 um (17% to 21%) most of the rest. Almost none
are at the slices' north-edge pins, the port buffer strip or the grid's via
stacks. The spine holds its 1,650 um² of cells at 9% on average, so there is
room to spread them.

top-eval-4 placed the same netlist at a target density of 0.30 instead of
0.60 (set on the command line, not committed). The first iteration then left
5,528 markers (-25%) in 37 minutes at 6 threads, with the same share in the
spine. The 50 um bins' densities hardly changed, since the placer keeps the
timing-driven clusters. Setup at global route after repair improved to
-53.7 ps, but hold repair left ``disp_req_valid`` into ``disp_req_ready`` at
-43.4 ps at the fast corner (RSZ-0064), the trade of top-eval-3 the other way
round. The density alone does not remove the cause. The next top spreads the
west end's logic over the spine (a region for the dispatch, MBIST and
response logic longer than 100 um) and mends the dispatch hold at the load
pin, and is judged again by this first iteration before a full route.
