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

The slice `hlu_slice` is **signed off**: `signoff run signoff/hlu_slice.toml`
gives SIGNOFF PASS in all three modes at every corner (run slice-signoff-3,
commit dc32e99, figures in `runs/signoff.csv`). The top `hlu_top` is **not
signed off**, so the design as a whole is not. The top has been through its
first full pass; its misses, with their figures and causes, are listed in
`signoff/pending` and under What is open below.

RTL freeze: the RTL is frozen at commit dc32e99 (`LOOKAHEAD` 11). The slice
outline at freeze is 123.282 x 116.1 um (core 121.122 x 111.78 um), and the
top strip is 1,031.6 x 138.2 um.

Figures come from the runs named in the last column, described in
`runs/runs.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +8.3 ps (slow), hold +4.7 ps (fast), all modes, sign-off | slice-signoff-3 |
| clock period, top | as above | sign-off: setup -149.2 ps (slow), hold -40.2 ps (slow) and -21.2 ps (fast) | top-signoff-1 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,440; 1,511 with a core that takes beats only after its write | top bench, `+test=mbist`, `+test=mbist_review` |
| slice cells | 26,000 planned, 52,000 bar | 25,732 synthesized, 31,634 routed | slice-signoff-3 |
| top's own cells | 15,000 planned, 30,000 bar | 6,444 synthesized | top-synth |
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

- The top's full sign-off (run top-signoff-1) fails slack, clocks,
  electrical, routing, lvs, ir and record, each listed with its figure in
  `signoff/pending`. Most of it comes from the top's clock: its own tree has
  230 ps of skew at the fast corner, and the slices' trunks scale differently
  from it between corners, so `core_halo_ready` and the dispatch response
  ready input miss setup by up to 149 ps at the slow corner (runs/runs.rst,
  top-cts-1). The next pass builds the top's tree by region along the spine
  and matches the slice trunks at both corners.
- The top's grid was reworked after top-signoff-1 (commit bd9c5d0): M7 at
  2.7 um over the slices, wider M8 and M9, short M3 ties for the rails that
  lose their via stacks under the core-link pins, and M3/M5 obstructions over
  the via stacks in the standard-cell rows, where the router had left 20
  markers and the two LVS shorts. `signoff`'s own ir check needs routed nets
  (`--only power,ir -D top_stage=3_place` stops with "extraction found no
  routed net"), so the early drop on the placed top is read by the project's
  `make top-ir-early` (OpenROAD's analyze_power_grid at the sign-off bump
  feeds, each slice at its signed-off 65.1 mW): VDD 1.370% and VSS 1.341% on
  the placed top of commit bd9c5d0, against 3.172% on the old grid, which
  sign-off read as 3.20%. `make top-ir-early-bad` (bumps over slice 3
  removed, 4.35%) and `make top-grid-bad` (rails without ties) show both
  checks failing.
- The rebuilt top (run top-route-2, commit bd9c5d0) routed to 7 markers, none
  at the grid, but was stopped during extraction, so it has no ECO, GDS or
  sign-off run yet; the top's figures in the table and in `signoff/pending`
  are still those of top-signoff-1.
- The top's remaining setup misses are budget problems, not the tree
  (runs/runs.rst, top-cts-2): `core_halo_ready` has a 480 ps path inside the
  slice that leaves nothing for the top's port buffer and the clock variation
  between the levels, and the dispatch inputs feed deep logic and near flops
  at once, so hold and setup repair trade against each other. The fixes are a
  register at the slice's `core_halo_ready` port and registered decisions at
  the dispatch ports, both RTL changes for the next pass.
- Flat timing fails in every mode (`make flat`, listed in `signoff/pending`).
- The routed slice reads 56.32% utilization against 56% (`signoff/pending`).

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
`reset-sim-altered`) and the targets that `signoff` does not measure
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
