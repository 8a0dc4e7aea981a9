# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The routed slice (run slice-route-1): banks in two columns facing the
centre, the core link along the north edge, the spine pins in the middle of the
south edge. The placed slice is in `runs/hlu_slice_placed.png` and the top's floorplan
with the eight slices in `runs/hlu_top_floorplan.png`.

## Status

The design is **not signed off**. The RTL, benches, protocol models and the
flow through global placement are in place at full size and run in CI. The
slice has been through one first pass of clock tree, routing and GDS (run
slice-route-1); the top has been floorplanned but not placed with the slice's
own views. No full `signoff` run has been made at either level, so no
sign-off figure exists yet, and `signoff/pending` is not yet written.

Figures come from commit 77604df unless a row says otherwise; the runs are
described in `runs/runs.rst`.

| target | specification | measured | from |
|---|---|---|---|
| clock period | 909 ps, 27 ps setup uncertainty, 5% OCV | placed slice WNS +15.4 ps (ideal clock); routed slice +0.5 ps extracted, slow corner, functional mode | slice-place-la11, slice-route-1 |
| hold | no violation | routed slice -0.2 ps at the fast corner, on input ports | slice-route-1 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,437 | top bench, `+test=mbist` |
| slice cells | 26,000 planned, 52,000 bar | 25,740 synthesized, 26,530 placed, 31,402 after the clock tree | LOOKAHEAD trial, slice-place-la11, slice-route-1 |
| top's own cells | 15,000 planned, 30,000 bar | 6,444 synthesized | top-synth at 0246995 |
| SLVT share | at most 35% | 1.6% placed, 2.2% routed | slice-place-la11, slice-route-1 |
| slice utilization (cells, taps, macros over the core) | 56% routed | 56.1% routed | slice-route-1 |
| channels between slices | at most 10 um | 5.0 um | top floorplan at 97dc225 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20 | CI at 77604df |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI at 77604df |
| scan chains | at most 400 flops | 16 chains, 336 to 347 flops | slice-place-la11 |
| setup and hold in every mode, both corners, sign-off | no violation | not run | |
| static IR drop | 0.8% slice, 2.2% top | not run | |
| routing layers | slice M1 to M6, top M1 to M7 | slice routed on M2 to M6; top not routed | slice-route-1 |

`LOOKAHEAD` is 11, the value whose mapped slice comes nearest 26,000 cells
(runs/runs.rst, Trial synthesis and LOOKAHEAD).

What is open:

- the slice's hold miss of -0.2 ps, whose cause is known (runs/runs.rst,
  slice-route-1), and its timing views and abstract from the routed database;
- the top's scan, clock tree, routing and GDS with the slice views;
- full `signoff` runs in all three modes at both levels, flat timing across
  the levels, the scan shift simulation, the four-state reset simulation and
  the IR sum;
- the slice is 123.3 um wide against the plan's 110 um estimate, so the top is
  1,032 um long against 925 um; this is settled at RTL freeze;
- the banks are empty cells in the slice GDS, since the kit ships no layout for
  fakeram, and every SRAM figure rests on its typical-only model and is an
  estimate.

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
| `scripts/` | the CI steps and the floorplan and scan check |

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement (`make slice-place`), `signoff run --early` on the placed
slice and on the top's synthesized netlist, and the floorplan and scan check
on the placed slice together with a deliberately altered copy that the check
must reject. It takes about 20 minutes on 15 cores.

Other targets: `make slice-synth`, `slice-floorplan`, `slice-place`,
`slice-image`, `slice-abstract`, `slice-cts`, `slice-grt`, `slice-route`,
`slice-final`, `slice-image-final`, `top-synth`, `top-floorplan`, `top-image`,
and `make model` (the Murphi models, outside CI, about 3.5 minutes) with
`make model-bad` (the variants that must fail). Results go to `build/`.

Tools needed, all used where they are installed: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 with pytest, and rumur (Debian package) for `make model`.
The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`.
