Giewont-HLU integration notes
=============================

``hlu_top`` is placed in the shader cluster as one hard strip, 1,038.366 um
wide and 138.24 um tall, in ASAP7 at 1.1 GHz. It holds the eight loader slices
(``hlu_slice``) in one row, each under the core that it serves, and the spine
along its south edge. Each core abuts the strip's north edge over its own
slice. The cluster dispatch link enters at the west end, and the clock, reset
and scan enable enter in the middle of the south edge. The top routes signals
on M1 to M7 and takes its supply from the cluster's bumps on an M8 and M9 mesh.

Neither level is signed off at the current commit. The outline and pins below
follow the current floorplan scripts as run in top-eval-3 (commit ba36ffd).
That run went only to global route and used preliminary slice views, so its
timing figures show where the strip stands and are not sign-off figures
(*Giewont-HLU runs*, section top-eval-3). What is still open is listed at the
end.

Outline
-------

The strip is derived from the slice's outline of 123.984 x 116.1 um in
*Giewont-HLU design plan*, section Floorplan. The top's floorplan script, as
run in top-eval-3, gives:

=====================================  ==============================================
item                                   size or position
=====================================  ==============================================
die                                    1,038.366 x 138.24 um, 143,544 um²
core rows                              1,037.502 x 137.7 um, 0.432 um in from the
                                       sides and 0.27 um from top and bottom
slice outline                          123.984 x 116.1 um, all eight in R0
slice pitch                            129.168 um
channels between slices                5.184 um
ends                                   5.184 um at the west, 5.022 um at the east
slice row                              y = 18.09 to 134.19 um
north strip                            4.05 um from the slices' north edges to the
                                       die's, 12 cell rows (134.73 to 137.97 um)
                                       for the core-link port buffers
spine                                  64 cell rows (0.27 to 17.55 um)
=====================================  ==============================================

The channels and the 0.54 um around each slice hold no cell rows. The slice
origins stand on a 0.432 um grid, which keeps the slice's M3 and M5 pins on the
top's tracks. Slice N is the instance ``gen_slice[N].u_slice``, and its origin
lies at x = 5.184 + N x 129.168 um, y = 18.09 um:

=====  ==========  =====  ==========
slice  x (um)      slice  x (um)
=====  ==========  =====  ==========
0      5.184       4      521.856
1      134.352     5      651.024
2      263.520     6      780.192
3      392.688     7      909.360
=====  ==========  =====  ==========

Pins
----

Every pin is a shape 0.3 um deep at the die's edge.

=====  ==============================================  =====================
edge   pins                                            layers
=====  ==============================================  =====================
north  8,864 core-link pins, 1,108 over each slice     4,432 M3, 4,432 M5
south  ``clk``, ``rst_n``, ``scan_en``, 256 scan pins  144 M3, 147 M5
       of the slices' chains, 32 of the top's own
west   132 dispatch pins, over 17.3 um of the spine    66 M4, 66 M6
=====  ==============================================  =====================

Core links
~~~~~~~~~~

Each ``coreN_halo_*`` and ``coreN_wr_*`` pin stands straight above the slice
pin that it serves, on the same layer and with the same width, and its port
buffer sits in the north strip between the two. A top pin therefore lies at
x = 5.184 + N x 129.168 + x\ :sub:`slice` um, where x\ :sub:`slice` is the
slice pin's centre below. For example, ``core3_halo_ready`` is on M5 at
392.688 + 61.596 = 454.284 um.

The slice spreads its 1,108 core-link pins evenly over its north edge,
alternately on M3 and M5 (*Giewont-HLU design plan*, section Floorplan). Every
bus of 8 bits or a multiple of 8 is split by pixel, so that the bits of pixel
*k* sit over the bank column that stores that pixel. Pixel *k*'s 137 pins are
``core_halo_data[64k+63:64k]``, ``core_wr_data[64k+63:64k]``,
``core_halo_lane_index[6k+5:6k]``, ``core_halo_lane_valid[k]``,
``core_wr_mask[k]`` and, since the tag is 8 bits wide, ``core_halo_tag[k]``.
Within a pixel the buses are interleaved bit by bit. The handshakes, the last
flag and the quad number take the middle. The positions below were read from
the slice abstract used in top-eval-3. They depend only on the slice's outline
and ports, so they hold for every slice built on this outline.

=====================================  ==========================  =======
slice pins                             x\ :sub:`slice` (um)        layer
=====================================  ==========================  =======
pixel 0                                1.125 to 16.101             M3, M5
pixel 1                                16.188 to 31.164            M3, M5
pixel 2                                31.257 to 46.197            M3, M5
pixel 3                                46.332 to 61.500            M3, M5
``core_halo_last``                     61.389                      M3
``core_halo_ready``                    61.596                      M5
``core_halo_valid``                    61.605                      M3
``core_wr_quad[6:0]``                  61.740 to 62.364            M3, M5
``core_wr_ready``                      62.469                      M3
``core_wr_valid``                      62.604                      M5
pixel 4                                62.721 to 77.724            M3, M5
pixel 5                                77.820 to 92.700            M3, M5
pixel 6                                92.817 to 107.793           M3, M5
pixel 7                                107.916 to 122.844          M3, M5
=====================================  ==========================  =======

South edge
~~~~~~~~~~

``clk``, ``rst_n`` and ``scan_en`` stand on M5 at the middle of the south edge,
where the clock trunk starts. The floorplan script puts them on the free M5
tracks nearest the die's middle, at 519.183 um, and 0.48 um to either side of
it:

===========  ==========  =====
pin          x (um)      layer
===========  ==========  =====
``clk``      518.700     M5
``rst_n``    519.180     M5
``scan_en``  519.660     M5
===========  ==========  =====

The scan pins of the slices' chains stand straight below the slice's own scan
pins, on the same layer: ``scan_in[16N+i]`` and ``scan_out[16N+i]`` of the top
lie at x = 5.184 + N x 129.168 + x\ :sub:`slice` um, with x\ :sub:`slice` from
this table (the slice abstract of top-eval-3):

=====  =========================  ==========================
chain  ``scan_in``, x (um)        ``scan_out``, x (um)
=====  =========================  ==========================
0      23.265 M3                  24.252 M5
1      25.209 M3                  26.172 M5
2      27.153 M3                  28.188 M5
3      29.133 M3                  29.964 M5
4      30.969 M3                  31.932 M5
5      32.949 M3                  33.708 M5
6      34.893 M3                  35.868 M5
7      36.837 M3                  37.836 M5
8      86.220 M5                  87.201 M3
9      87.564 M5                  89.037 M3
10     90.012 M5                  91.017 M3
11     91.980 M5                  92.961 M3
12     94.188 M5                  94.905 M3
13     95.916 M5                  96.849 M3
14     97.692 M5                  98.685 M3
15     99.660 M5                  100.665 M3
=====  =========================  ==========================

The top's own chains, ``scan_in[143:128]`` on M3 and ``scan_out[143:128]`` on
M5, are stitched into 16 stripes of equal flop count from west to east. Each
chain's two pins stand under the expected middle of its stripe, because its
last flop drives ``scan_out`` within the 500 ps functional budget. Their x
follows the flop count of the netlist, not the outline, so it is read from the
top's DEF of each build and not listed here.

West edge
~~~~~~~~~

The dispatch pins run from south to north in order of name and bit,
alternately on M4 and M6, evenly between y = 0.27 and 17.55 um, beside the
decoder at the west end of the spine. Worked through the floorplan script's
placement rule, they lie at:

========================  =================  =======
pins                      y (um)             layer
========================  =================  =======
``disp_req_data[63:0]``   0.348 to 8.592     M4, M6
``disp_req_ready``        8.700              M4
``disp_req_valid``        8.848              M6
``disp_rsp_data[63:0]``   8.988 to 17.232    M4, M6
``disp_rsp_ready``        17.340             M4
``disp_rsp_valid``        17.488             M6
========================  =================  =======

Power
-----

The strip takes VDD and VSS from the cluster's bumps on M9 and passes them down
to the slices' M6 straps, which are the slices' supply pins:

======  =======================================================================
layer   role
======  =======================================================================
M9      straps 1.9 um wide, 1.1 um apart, a VDD and VSS pair every 6.25 um (a
        quarter of the bump pitch); the top's supply pins, fed by the bumps
M8      straps as on M9, at the same pitch
M7      straps 0.544 um wide, 0.576 um apart, a pair every 10.8 um over the
        spine and the north strip, and every 2.7 um over each slice, with one
        pair astride the slice's middle
M6      the slices' own straps, 0.288 um wide, a pair every 5.4 um
M1, M2  rails along the rows of the spine and the north strip, 0.54 um pitch
======  =======================================================================

The M2 rails reach M7 through via stacks, and rails that miss a stack at the
die's edges or at the slices' keep-outs are tied to the next rail of their net
on M3. Each strap's run of stacks is covered by an M3 and an M5 obstruction,
and no cell is placed under a VSS and VDD pair of stacks or within 4 sites of
it (placement blockages, 2.1 um wide every 10.8 um of the rows). A cell there
could reach its pins on M1 and M2 only, and every route marker that the top
had left in its rows lay there.

The mesh expects the cluster's bumps on a 25 um grid from the die's south-west
corner, the first bump centred at (12.5, 12.5) um, VDD and VSS alternating in
both directions. A bump is VDD where its row and column add up to an even
number, so each rail's bumps are 35.4 um apart diagonally. Each bump has a
12 um pad and feeds every M9 strap of its own rail under that pad, at three
points 4 um apart along the strap. On the current outline that is 42 columns
of 6 rows, 126 VDD and 126 VSS bumps. ``make top-bumps`` writes these feeds
from the grid into ``signoff/hlu_top_bumps.toml``, which sign-off reads as the
power sources. The committed file is that of the current outline: written again
from the floorplan of top-eval-6, it is unchanged. A bump map with another origin or pitch needs the mesh pitch
and the feeds redone.

The specification's static IR limit of 3% per rail is shared out between the
levels, since their drops add. Both levels read the drop at the typical corner
(TT, 0.7 V, 25 C), where the power is:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - share
     - limit
     - last reading
   * - slice
     - 0.8%, 5.6 mV
     - 0.690% on VSS and 0.683% on VDD in clean-7 *(estimate)*
   * - top, from the bumps to the slice pins
     - 2.2%, 15.4 mV
     - sign-off on the routed top, each slice at 42.56 mW: 0.859% VDD,
       0.832% VSS *(estimate)* (clean-7)

The top's analyses count each slice at 42.56 mW, about 61 mA *(estimate)*: its
eight SRAMs at the specification's 3 mW each and its other cells at the
18.56 mW that slice-signoff-5 measured on the workload. The top's sign-off
configuration holds this figure under ``[power]``, and the early IR run
(``make top-ir-early``) stops when it no longer follows the slice's run. The
slice's own analysis cannot be set the same way. It counts each SRAM at about
6.1 mW (3.1 mW from its Liberty and 3 mW from the slice's limits), so it reads
its drop at 67.43 mW, 48.86 mW of it in the banks and 18.56 mW in the other
cells, above the figure that the top uses. The slice built from a clean
checkout reads 67.38 mW, 18.51 mW of it in the other cells (clean-7), so the
top's figure per slice is 0.1% above what that run gives. The top draws
350.3 mW on the workload with the slices (clean-7). The two drops add to
1.541% on VDD and 1.522% on VSS against the specification's 3%.

The drops here are those of clean-7, the sign-off of both levels built from a
clean checkout.

Clocking
--------

There is one clock, ``clk``, at 909 ps in the ``func`` and ``mbist`` modes and
at 10 ns for scan shift. Every port budget of both levels counts from the mean
clock arrival at that level's registers, each register taken midway between its
early and late arrival. The cluster's clock tree must therefore balance the
logic on the far side of each port against the top's mean arrival, not against
the ``clk`` pin.

The top's clock trunk uses one buffer type, ``BUFx12f_ASAP7_75t_L``, at every
node, repeater, region tap and delay chain, so every region's path and every
slice's clock pin scale alike between the corners:

* The top's registers and clock gates are split by position into 16 regions
  of equal width (64.9 um) along the spine. Each region has a tap buffer at the
  centre of its sinks, and the tree builder builds the tree below each tap.
* A binary trunk runs from a root buffer at the ``clk`` pin to the middle of
  every region, on a line 7.5 um above the die's south edge. Its four levels
  have 4, 2, 1 and 1 repeaters on each branch, at most 70 um apart, so every
  region sees the same buffers and the same wire lengths.
* Each region's tap is held back by a chain of the same buffer, so that its
  registers come behind the slices' latest registers.
* Each slice takes its clock from the trunk leaf nearest its clock pin (29.7 to
  32.2 um away in top-eval-3), ahead of the region chains, through a short
  chain of its own beside the pin. The chain is set so that the slice's latest
  register leads the top's mean by 5 ps on average over the slow and the fast
  corner.

The slice's clock pin is on M5 in the middle of its south edge, at
x\ :sub:`slice` = 61.98 um. In top-eval-3 the trunk had 40 buffers, each region
chain 9 to 12 and each slice chain 2. The figures below are from that run at
global route, not from sign-off:

===================================================  ================  ===============
figure (top-eval-3, global route)                    slow corner       fast corner
===================================================  ================  ===============
mean clock arrival of the top's registers            701.0 ps          437.9 ps
top's registers against that mean                    -40 to +40 ps     -20 to +20 ps
slice's internal clock latency, preliminary view     295.4 ps          179.2 ps
each slice's latest register, ahead of the top's     12 to 18 ps       4 to 8 ps
mean
===================================================  ================  ===============

The slice's latency is that of its preliminary view, written from the
global-route database of slice-route-4, and it will change with the final
slice. The tree stages redo the chains from whatever view they are given.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is timed like the
dispatch inputs. It enters in the middle of the south edge, and its port
register sits at the west end with the dispatch logic. From there one register
at each slice position carries it east, so slice N sees it N + 2 cycles after
the top's pin. *Giewont-HLU interface*, section Reset, gives the minimum
lengths:

=============  ================  ==================================================
level          minimum low time  ports open at most this many cycles after
                                 ``rst_n`` rises
=============  ================  ==================================================
``hlu_slice``  8 cycles          4
``hlu_top``    32 cycles         24
=============  ================  ==================================================

A port closes when the reset reaches the logic behind it. At the top the
dispatch ports close within 2 edges, and the core link of slice N within N + 3
edges, after the edge at which ``rst_n`` is first sampled low. A reset held for
its minimum length clears every window, write and wave in flight, the write
tracker, the wave queues and credits, and the MBIST state and results. Windows
in flight are dropped without their remaining beats, and the tile contents are
undefined after a reset. A transfer offered in the first cycle after ``rst_n``
rises is accepted once the port opens and is then handled as usual. As built,
the core link of slice N opens N + 4 cycles and the dispatch port 11 cycles
after ``rst_n`` rises (*Giewont-HLU design plan*, section Reset).

Port budgets
------------

Each level's SDC gives every port group an input or output delay, as the part
of the cycle that lies outside, counted from the level's mean clock arrival.
Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5% OCV
on cells and nets, and the slice adds 10% on the SRAM's own delays. The
``mbist`` mode uses the same budgets as ``func`` and differs only in holding
``bist_cmd_hold`` at 1. ``scan_en`` is held at 0 in ``func`` and ``mbist`` and
left free in ``shift``, where its own paths are timed. Every minimum delay is 0 ps, so the far side may change its
data at the mean clock edge. Every input is driven by a ``BUFx4_ASAP7_75t_L``,
``clk`` included.

The top's slack is the project's own timing of the routed top of clean-7,
built from a clean checkout at c39ed22, with its final SPEF read before the
constraints, as sign-off reads them, setup at the slow corner and hold at the
fast one. It is not a sign-off figure. Sign-off read the same database's worst
setup at +3.8 ps on a path of the table, from ``disp_req_data[54]`` into the
port register ``disp_req_ready`` (the project's timing reads +2.1 ps there),
and its worst hold at +3.1 ps on a spine queue path inside the top, in every
mode. In ``shift`` sign-off read the worst setup at +2,734.5 ps, from
``scan_en`` into the SE of ``u_dispatch.port_packet[0]``, and every port group
has at least 9.9 ps of hold slack (``disp_req_data``).

.. list-table::
   :header-rows: 1
   :widths: 9 27 12 12 8 32

   * - level
     - ports
     - func, mbist (max / min)
     - shift (max / min)
     - load
     - top slack, clean-7's database
   * - slice
     - core-link inputs: ``core_halo_ready``, ``core_wr_valid``,
       ``core_wr_quad``, ``core_wr_mask``, ``core_wr_data``
     - 494 / 0 ps (the specification's 364 ps and 130 ps for the top)
     - 494 / 0 ps
     -
     -
   * - slice
     - core-link outputs: ``core_halo_valid``, ``core_halo_data``,
       ``core_halo_lane_valid``, ``core_halo_lane_index``, ``core_halo_tag``,
       ``core_halo_last``, ``core_wr_ready``
     - 494 / 0 ps (the specification's 364 ps and 130 ps for the top)
     - 494 / 0 ps
     - 4 fF
     -
   * - slice
     - spine inputs: ``rst_n``, ``wave_valid``, ``wave_x``, ``wave_y``,
       ``wave_tag``, ``bist_cmd_*``, ``scan_in``
     - 363.6 / 0 ps (40%)
     - 4,000 / 0 ps (40%)
     -
     -
   * - slice
     - ``scan_en``
     - held at 0
     - 4,000 / 0 ps (40%)
     -
     -
   * - slice
     - spine outputs: ``wave_ready``, ``bist_result_*``, ``scan_out``
     - 363.6 / 0 ps (40%)
     - 4,000 / 0 ps (40%)
     - 4 fF
     -
   * - top
     - ``coreN_halo_ready``
     - 364 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +32.3 ps into the slices; hold +23.9 ps
   * - top
     - ``coreN_wr_valid``, ``coreN_wr_quad``, ``coreN_wr_mask``,
       ``coreN_wr_data``
     - 364 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +39.9 ps, hold +14.9 ps
   * - top
     - ``coreN_halo_*`` outputs, ``coreN_wr_ready``
     - 364 / 0 ps
     - 4,000 / 0 ps
     - 4 fF (10 fF in shift)
     - setup +304.1 ps, hold +22.4 ps
   * - top
     - ``disp_req_valid``
     - 500 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +10.4 ps, hold +14.7 ps
   * - top
     - ``disp_req_data``
     - 500 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +2.1 ps, hold +9.9 ps
   * - top
     - ``disp_rsp_ready``
     - 500 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +3.4 ps, hold +30.5 ps
   * - top
     - ``disp_req_ready``, ``disp_rsp_valid``, ``disp_rsp_data``
     - 500 / 0 ps
     - 4,000 / 0 ps
     - 10 fF
     - setup +145.1 ps, hold +32.3 ps
   * - top
     - ``rst_n``
     - 500 / 0 ps
     - 4,000 / 0 ps
     -
     - setup +72.2 ps, hold +20.9 ps
   * - top
     - ``scan_en``
     - held at 0
     - 4,000 / 0 ps
     -
     - in ``shift``: setup +2,732.8 ps, hold +24.0 ps
   * - top
     - ``scan_in``
     - 500 / 0 ps
     - 4,000 / 0 ps
     -
     - hold +15.3 ps; its setup is timed in shift only (+5,580.9 ps)
   * - top
     - ``scan_out``
     - 500 / 0 ps
     - 4,000 / 0 ps
     - 10 fF
     - setup +142.9 ps, hold +47.7 ps

Commit 5201230 registers the dispatch request at the port, and in the slice
``core_halo_ready`` reaches the halo output's clock gates through one gate,
with the slice's own constraints including the top's share of the core link
(*Giewont-HLU design plan*, sections Halo output and skid buffer, and Dispatch
decoder and configuration registers). On the routed top every port group
meets setup and hold: ``core_halo_ready`` +32.3 ps where top-eval-3 missed by
84.7 ps, and ``disp_req_valid`` +10.4 ps where it missed by 66.7 ps. The
closest groups are the dispatch request into the port register
``disp_req_ready`` (setup +2.1 ps, +3.8 ps at sign-off) and ``disp_rsp_ready``
into ``result_sent`` (setup +3.4 ps). The hold misses of top-route-4 at the scan
inputs and at ``disp_req_data`` were repaired by the two ECO rounds
(*Giewont-HLU runs*, sections top-eco-2 and top-eco-3).

Where the levels differ
~~~~~~~~~~~~~~~~~~~~~~~

The two sign-off runs do not compare their budgets. The slice signs off against
its own SDC, and the top signs off with each slice represented by its Liberty
view, which carries the slice's internal paths from its clock pin but none of
its budgets. For the ports that the integrator sees, the top's check is the one
that binds:

* Core link. The top gives the core the specification's 364 ps. At the top the
  port buffer and the wire to the slice pin, the slices' lead over the top's
  mean and OCV on the clock paths that part in the trunk all come out of the
  slice's share. The slice's own constraints therefore give the outside 494 ps,
  130 ps more than the specification's 364 ps, which is a lower bound for the
  slice's budget. The share is the port buffer (about 19 ps) and its wire, 5%
  OCV on the 440 ps by which the top's clock latency at the slow corner
  exceeds the slice's, on both the launch and the capture side, and the
  slices' registers ahead of the top's mean. With 364 ps at both levels,
  slice-signoff-4 left ``core_halo_ready`` 21 ps inside the slice, and the
  same slice's views missed it by 88.4 ps at the top's global route
  (top-eval-5b), a share of 109 ps.
* Spine ports. The slice gives 40% of the period (363.6 ps) to the outside.
  At the top these pins are driven and read by the spine register at the
  slice's position, and the top's run times those paths through the slice
  view's arcs. The 40% is therefore a promise that the top must keep, not a
  budget that the top's run checks against. The budget that the top actually
  leaves at the slice pins is read from flat timing on the routed top
  (clean-7's database, ``make flat`` at c39ed22): every spine path into and out of
  the slices meets setup and hold in every mode. Flat timing refers the top's
  budgets to the register that the top's own constraints choose on the top
  alone.
* Scan inputs in ``func`` and ``mbist``. The top gives ``scan_in`` the
  500 ps that the specification sets for every port but the core link, and
  its port buffer adds about 22 ps; the slice assumes 363.6 ps and has two
  hold buffers before its first scan flop. Flat timing missed setup there by
  6.4 ps (top-signoff-4's database, before commit f7b00c7). With ``scan_en``
  at 0 no scan flop takes SI, so since commit f7b00c7 the top's ``func`` and
  ``mbist`` constraints hold a setup false path from ``scan_in``, and hold
  from it stays timed. ``make scan-chains`` proves what the exception rests
  on from the routed databases: each ``scan_in`` reaches nothing but its
  chain's first scan input, every SE and every slice's ``scan_en`` is driven
  by ``scan_en`` uninverted, and the scan flops' Liberty functions ignore SI
  while SE is 0 (``make scan-chains-altered`` shows it failing on a tapped
  ``scan_in`` and on an altered function). Setup from ``scan_in`` is timed
  in ``shift``, at both levels.
* Shift. The slice keeps its functional 494 ps on the core link in ``shift``,
  while the top gives every port the tester's 4,000 ps. The top's pins are held
  to the 4,000 ps, and the slice's 494 ps binds only the slice's own run.
* Loads. The top's core-link outputs see 4 fF, as the slice's do, because the
  top's port buffer drives the abutting core. The dispatch and scan outputs see
  10 fF, for the long way to the cluster scheduler and the tester.

The top built from a clean checkout meets setup and hold at sign-off in all
three modes (setup +3.8 ps, hold +3.1 ps), and so does its slice (setup
+8.8 ps, hold +0.4 ps), both in ``signoff run --release`` on the databases of
clean-7 (top-release-6 at e538f9d, slice-release-6 at ba7035f).

Views and corners
-----------------

The hand-off views are built by the stage targets below, and ``make handoff``
collects them from the signed-off databases into ``build/handoff/`` with a
manifest of every file's size, checksum, commit and run.
The slow corner is SS, 0.63 V, 100 C, the typical corner TT, 0.7 V, 25 C, and
the fast corner the kit's FF corner.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - view
     - made by
     - notes
   * - slice abstract (LEF)
     - ``make slice-abstract``
     - from the final slice database, occupied layers bloated
   * - slice Liberty, slow, typical and fast
     - ``make slice-views``, one corner a session
     - from the final slice with the ECO stage's SPEF, under the slice's
       views SDC (clock and SRAM derate only, no budgets or driving cell, scan
       arcs kept); the clock latency to the latest register is stated in each
       view
   * - slice and top GDS
     - ``make slice-final``, ``make top-final``
     - the top's GDS has the slice's merged in; the banks are empty cells,
       since the kit ships no layout for ``fakeram7_128x64``
   * - slice and top netlists
     - final stage of each level
     - ``6_final.v``
   * - slice and top SPEF
     - the slice's ECO stage, the top's final stage
     - ``5_2_eco.spef`` of the slice, ``6_final.spef`` of the top; ASAP7 has
       one RC set, so one file serves every corner, and sign-off extracts
       again on its own
   * - SDC by mode
     - ``constraints/``
     - ``func``, ``mbist`` and ``shift`` for each level, each read before the
       level's common file
   * - MBIST and scan chain descriptions
     - ``doc/mbist.rst``; ``make scan-chains``
     - the scan chain descriptions are traced from the routed databases into
       ``doc/``

The views are written from the databases built from a clean checkout
(clean-7), which the release runs sign off, and the manifest names those runs
(slice-release-6, top-release-6). top-eval-3 used a preliminary abstract and slow and
fast Liberty, written from the global-route database of slice-route-4 with
placement parasitics.

Every figure that rests on the SRAM model is an estimate, because
``fakeram7_128x64`` has a typical-only Liberty and no layout:

* the bank size (16.72 x 21.6 um), and so the slice's outline and the strip's;
* the SRAM's timing (218 ps clock to output, 50 ps setup and hold), which
  carries a 10% derate at every corner, and so every arc of the slice's slow
  and fast views through a bank;
* the power of each slice and of the strip, and every IR figure above;
* DRC and LVS, which see the banks as black boxes.

Open items
----------

``signoff/pending`` lists every miss that stands against sign-off, each with
its figure. Its keys at this commit:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - key
     - open item
   * - ``limits-sram-power``
     - sign-off adds the locked 3 mW per SRAM to the 3.1 mW of the SRAM's
       Liberty, so the slice's power and ir checks draw 6.1 mW per SRAM where
       the specification says 3 mW. The slice's drop still passes (0.690%
       against 0.8% in clean-7), and the top counts each slice at
       3 mW per SRAM plus its measured logic

Outside that list, the README's open items give the known weaknesses of the
flow and of the proofs.
