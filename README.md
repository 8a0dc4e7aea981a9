# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The routed slice (run slice-eco-2): banks in two columns facing the centre,
the core link along the north edge, the spine pins in the middle of the south
edge. The placed slice is in `runs/hlu_slice_placed.png` and the top's
floorplan with the eight slices in `runs/hlu_top_floorplan.png`.

## Status

Neither level is signed off at the current commit. The slice was signed off
at the RTL freeze (run slice-signoff-3, commit dc32e99, SIGNOFF PASS in all
three modes), but the freeze was reopened for the port timing that the top's
runs showed (review rows 31 to 35 of the design review): the slice's halo
output register got a clock gate per lane, and the top's dispatch ports
decide in their last gates. The slice has been rebuilt from the new RTL (run
slice-route-3); its sign-off run is listed under What is open. The top has not
been rebuilt with the new slice and RTL yet, and its latest routed database
(top-route-3) is of the design before the reopening. Every miss is listed,
with its figure, in `signoff/pending`.

RTL freeze: the RTL was frozen at commit dc32e99 (`LOOKAHEAD` 11) and changed
after it in commits f191ed6 and 3938df4, each for a reason named in its commit
message. The new slice outline is 125.658 x 116.1 um (core 123.498 x
111.78 um), from a routed growth of 22%; the top strip grows to match when it
is rebuilt.

Figures come from the runs named in the last column, described in
`runs/runs.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +8.3 ps (slow), hold +4.7 ps (fast), all modes, sign-off | slice-signoff-3 |
| clock period, top | as above | sign-off: setup -149.2 ps (slow), hold -40.2 ps (slow) and -21.2 ps (fast); routed and extracted (flow's report): setup -80.2 ps, hold -23.4 ps (slow) and -46.9 ps (fast) | top-signoff-1, top-route-3 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,462; 1,533 with a core that takes beats only after its write (one response packet every other cycle since 3938df4) | top bench, `+test=mbist`, `+test=mbist_review` |
| slice cells | 26,000 planned, 52,000 bar | 25,732 synthesized, 31,634 routed | slice-signoff-3 |
| top's own cells | 15,000 planned, 30,000 bar | 6,794 synthesized | top-eval-1 |
| SLVT share | at most 35% | slice 2.2%, top 1.2% | slice-signoff-3, top-cts-1 |
| slice utilization (cells, taps, macros over the core) | 56% | 56.32% routed (miss, 0.32 points over) | `make targets-slice` on slice-eco-2 |
| channels between slices | at most 10 um | 5.0 um | top floorplan |
| static IR drop | 0.8% slice, 2.2% top, 3% in all | slice 0.69% (VSS); top 3.20% on VDD (miss), VSS not fed at one north-edge cell | slice-signoff-3, top-signoff-1 |
| IR sum of the levels | 3% per rail | VDD 3.88% (miss); VSS not fed at one top cell | `make targets` on slice-signoff-3 and top-signoff-1 |
| power | | slice 65.1 mW, 48.9 mW of it in the banks; top with its slices 529.3 mW *(estimates)* | slice-signoff-3, top-signoff-1 |
| skew and insertion delay across the levels | | placed top (clock by region): top's registers 390 to 432 ps at the fast corner, 735 to 789 ps at the slow one; every slice within 18 ps of its target at both corners. Routed top: see flat timing | top-cts-2, top-place-2 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20 | CI at 77604df |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| scan chains | at most 400 flops | slice 16 chains of 336 to 347; top 16 of at most 142 | slice-place, top-place |
| scan shift simulation | every chain | slice: 16 chains, 2,059 bits returned on the routed netlist; top: 144 chains through the routed top and slices, 21,812 bits returned | `make scan-sim-slice`, `scan-sim-top` |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` |
| flat timing | no violation in any mode | setup -79.9 ps (slow), hold -103.8 ps (slow), -57.6 ps (fast) | `make flat` on top-route-1 |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6; top M2 to M6 | slice-signoff-3, top-signoff-1 |

What is open:

- The slice's RTL changed after its sign-off (review rows 33 and 35). The
  rebuilt slice (run slice-route-3, commit f191ed6) routed with 0 markers and
  setup -0.2 ps, hold +3.3 ps in the flow's extracted report, and 55.2%
  utilization before its ECO stage. The ECO stage stopped on a pin without
  an access point (DRT-1231), and a retry in the same session left 227
  markers, so the rebuilt slice has no ECO, views or sign-off run yet
  (`slice-resignoff` in `signoff/pending`).
- The top has not been built from the current commit (`top-rebuild` in
  `signoff/pending`). Its latest routed database, top-route-3, is the design
  of bd9c5d0 with the signed-off slice, on the new grid and the tree by
  region: 7 router markers, none at the grid's via stacks, and setup -80.2 ps,
  hold -46.9 ps (fast) in the flow's extracted report, on the port paths that
  review rows 31 to 33 address. Its ECO stage (now with unchanged cells
  locked) had not finished when the session ended, and it has no sign-off
  run, so the top's rows of `signoff/pending` still hold the figures of
  top-signoff-1.
- The dispatch changes, judged on their own at global route with the old
  slice views (runs top-eval-1 and top-eval-2 in `runs/runs.rst`), remove the
  hold misses at every input, but the dispatch inputs still miss setup by up
  to 66.5 ps. The cause is the tree: the west region's registers are 88 ps
  early against the reference at the slow corner and 78 ps late at the fast
  one, because the tree builder's delay buffers and the regions' `BUFx4`
  chains scale differently between the corners. The next top builds every
  region's and slice's clock path from one buffer type.
- The early IR check on the placed top (`make top-ir-early`, OpenROAD's
  analyze_power_grid at the sign-off bump feeds, each slice at 65.1 mW) reads
  VDD 1.370% and VSS 1.341% on the new grid (commit bd9c5d0), against 3.172% on
  the old one. `signoff`'s own ir check needs routed nets, so it has not read
  the new grid yet. `make top-ir-early-bad` and `make top-grid-bad` show both
  checks failing.
- Flat timing fails in every mode on top-route-1 (`make flat`, listed in
  `signoff/pending`); it has not been run on top-route-3.
- The signed-off slice reads 56.32% utilization against 56%; the rebuilt one
  has not been through the target check yet (`signoff/pending`).

- Two surviving mutants, neither visible at the ports (the scheduler's
  finished condition and spine stage 0's slice match); the prover did not
  settle either.
- The banks are empty cells in the GDS, since the kit ships no layout for
  fakeram, and every SRAM figure rests on its typical-only model and is an
  estimate. The SRAM's 10% derate is on its cell delays; its hold and setup
  checks keep the model's 50 ps (flat timing shows "library hold time 50.0").
- The top's reset simulation runs in Icarus on a copy of the RTL whose
  `count_ones` function is rewritten without a local array, because Icarus
  hangs on the original when two instances call it; the rewrite is checked
  equal to the RTL's over every input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | benches of both levels, bench package, SRAM model with fault injection |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | OpenROAD and Yosys stages of the slice; `flow/top/` those of the top |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records and pictures |
| `scripts/` | the CI steps, the floorplan and scan check, the scan shift simulation and the target checks |

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement (`make slice-place`), `signoff run --early` on the placed
slice and on the top's synthesized netlist, and the floorplan and scan check
on the placed slice together with a deliberately altered copy that the check
must reject. It takes about 20 minutes on 15 cores.

`make signoff` builds both levels from the checkout to GDS (the slice's ECO
stage included), runs `signoff run` on the slice and then the top, and then the
project's own checks: flat timing (`make flat`, with `flat-bad`), the scan
shift simulation through every chain (`scan-sim-slice`, `scan-sim-top`, with
`scan-sim-slice-altered`), the four-state reset simulation (`reset-sim`, with
`reset-sim-altered`), the top bench on three deliberately broken copies of
the RTL (`bench-altered`, about 7 minutes) and the targets that `signoff` does not measure
(`targets`, with `targets-altered`). Each `-altered` or `-bad` target runs its
check on a deliberately broken input and must see it fail. It takes several
hours and runs outside CI.

Stage targets: `make slice-synth`, `slice-floorplan`, `slice-place`,
`slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`,
`slice-views` (abstract and the three timing views, one corner a session),
`top-synth`, `top-floorplan`, `top-place`, `top-bumps` (writes the sign-off
power sources, `signoff/hlu_top_bumps.toml`, from the grid), `top-cts`,
`top-grt`, `top-route`, `top-final`, and the pictures `slice-image`,
`slice-image-final`, `top-image`, `top-image-final`. `make model` runs the
Murphi models (outside CI, about 3.5 minutes) and `make model-bad` the variants
that must fail. Results go to `build/`.

Tools needed, all used where they are installed: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 with pytest, and rumur (Debian package) for `make model`.
The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`.
