# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The routed slice of release 1.0.1 (run clean-7), built from a clean checkout: banks in two
columns facing the centre, the core link along the north edge and the spine
pins in the middle of the south edge.

## Status

Release 1.0.1 is tag v1.0.1, and both levels are signed off in every mode.
`make signoff` built both levels from an empty `build/` in a clean clone
(clean-7) and, with the sign-off record renewed for the new shift
constraints, passes all 19 steps at e538f9d (clean-7b). On the same databases
`signoff run --release` gives SIGNOFF PASS for `hlu_slice` (29 checks) and
`hlu_top` (30 checks) (slice-release-6, top-release-6), and the hand-off views
come from them. The table below gives its figures. Its RTL is release 1.0's,
and the flow changes:

- `shift` leaves `scan_en` free at both levels, so every register is timed
  on D and SI, and `scan_en`'s own paths against the shift budget, in
  sign-off, flat timing and the hand-off alike. Release 1.0's shift
  constraints held `scan_en` at 1, and the timer passes no clock edge through
  a clock gate whose test enable is a constant 1, so its `shift` verdicts and
  hand-off constraints timed only the registers that no clock gate drives: in
  the slice 843 of the 11,670 register data pins that `func` times, in the
  top's own logic 389 of 2,357 (*Giewont-HLU runs*, section shift-timing).
  The flow's hold work reads `scan_en` at 0 and free where it held it at 1,
  and `make register-checks` in CI fails when `shift` times fewer register
  pins than `func` (c39ed22).
- The clock tree stages order the banks' drivers and the trunk leaves by
  name, not by handle address, so the slice's clock tree stage repeats
  exactly (da931c4, section cts-order).
- No cell is placed under the top grid's stack columns, where every marker
  of the top's routes lay. The top's route now ends without a marker
  (top-route-5, clean-7).
- The ECO stages handle two abutting cells at shorts, which stopped a rebuild
  of release 1.0 elsewhere, and a third round runs on any marker left
  (`make top-eco-shorts-case`).
- The Makefile pins the thread counts, stages depend on the content of their
  inputs and settings, and `make signoff` runs as a graph of steps.
- The top bench fails the last March operation of the first macro read back.

Release 1.0 is commit b29710b (tag v1.0). Its figures are in *Giewont-HLU
runs* (slice-release-4, top-release-4).

Each figure comes from the run named beside it, recorded in *Giewont-HLU
runs*. clean-7 is the build at c39ed22 and its `make signoff`; clean-7b is
`make signoff` again on its databases at e538f9d.

| target | specification | measured | run (commit) |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +8.8 ps (slow), hold +0.4 ps (slow), all modes, sign-off | slice-release-6 (ba7035f) |
| clock period, top | as above | setup +3.8 ps (slow), hold +3.1 ps (fast), all modes, sign-off | top-release-6 (e538f9d) |
| scan shift, 10 ns | every register timed | slice setup +5,333 ps, hold +0.4 ps; top setup +2,734.5 ps, hold +3.1 ps; every register data pin that `func` times is timed | slice-release-6, top-release-6; `make register-checks` (c39ed22) |
| port skew | 45.45 ps (`func`), 500 ps (`shift`) | slice 26.0 ps and 53.9 ps, top 26.1 ps and 34.7 ps | slice-release-6, top-release-6 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench `+test=workload` in slice-release-6 |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches `+test=workload` in slice-release-6 and top-release-6 |
| MBIST, launch to last result | at most 6,000 cycles | 1,463; 1,533 with a core that takes beats only after its write | top bench `+test=mbist` in top-release-6; `+test=mbist_review` (5201230) |
| slice cells | 26,000 planned | 25,716 synthesized, 32,025 routed | slice-release-6 |
| top's own cells | 7,000 planned after synthesis | 6,838 synthesized, 19,270 routed | top-release-6 |
| slice outline | die at most 14,400 um² | 123.984 x 116.1 um, 14,395 um² | slice-release-6 |
| top outline | die at most 145,000 um² | 1,038.366 x 138.24 um, 143,544 um² | top-release-6 |
| slice utilization (cells, taps, macros over the core) | 56% | 56.43%, reads 56% | `make targets` in clean-7 (c39ed22) |
| channels between slices | at most 10 um | 5.184 um | `make targets` in clean-7 |
| SLVT share | at most 35% | slice 2.1%, top 0.9% | `make targets` in clean-7 |
| static IR drop | 0.8% slice, 2.2% top, 3% in all | slice 0.690%, top 0.859%, on the worse rail of each, sum 1.541% on VDD *(estimates)* | slice-release-6, top-release-6 |
| power | | slice 67.4 mW on the workload *(estimate)*, 42.6 mW of it counted at the top (3 mW an SRAM); top 350.3 mW *(estimate)* | slice-release-6, top-release-6 |
| clocks across the levels | | top latency 619 ps (slow), clock slew 29.5 ps against 60 ps (typical); flat: slice registers 54.5 ps (slow) and 27.0 ps (fast) ahead of the top's on average, range -230.8 to +142.6 ps (slow) | top-release-6; `make flat` in clean-7 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20; the two survivors are proved to change no port | slice-release-6, top-release-6; `make proofs` in clean-7 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.6% | slice-release-6, top-release-6 |
| scan chains | at most 400 flops | slice 16 chains of 338 to 347, top 144 chains of 137 to 347 through the slices; shift simulation passes at both levels | `make scan-chains`, `scan-sim-slice`, `scan-sim-top` in clean-7 |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` in clean-7, RTL of 5201230 |
| flat timing | no violation in any mode | none in `func`, `mbist` or `shift`; setup +4.8 ps (slow), hold +3.1 ps (fast), `shift` setup +2,735.6 ps | `make flat` in clean-7 |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | slice-release-6, top-release-6 |

## Closed

Both levels sign off at release 1.0, and the hand-off views come from the
signed-off databases. The closure work on the slice (halo output gates, outline
from the routed area, ECO and SLVT stages) and on the top (dispatch port
register, clock trunk, ECO rounds and twin stages), the scan-input false path
with its proof, and the proofs of the surviving mutants are listed with their
runs and commits in *Giewont-HLU runs*, section Closed items up to release 1.0.
Release 1.0.1 closes the shift constraints that left gated registers untimed
and the clock tree stage that did not repeat (sections shift-timing,
cts-order and clean-7).

## Open

- Both top ECO rounds cost a full route, since every wire is taken up. Routes
  that kept wires stopped on DRT-1231 or stalled near 640 markers at clock
  pins (top-route-4), and the cause is not found. The second round routes the
  clock nets again, so hold can move by several ps after its repair
  (clean-3), which the clock twin stage absorbs. Its SLVT swap of the clock
  trunk's root moves every register's clock. It was kept because it raised
  setup, and sign-off and flat timing pass with it.
- The top passes with small margins: hold +3.1 ps (fast) on a spine queue
  path in stage 4, and setup +3.8 ps from `disp_req_data` into its port
  register (clean-7). Little is left for a change of the slice's views.
- The slice of clean-7 passes hold by 0.4 ps at the slow corner, on a scan
  hop into a bank collar's address register. Its SLVT stage swapped the
  buffers from the root of the registers' branch, for the clock skew of one
  port register, which clocks most registers earlier.
- Release 1.0's `shift` sign-off covers the ungated registers only (see
  Status), and so do its hand-off shift constraints. Release 1.0.1 replaces
  both.
- The ECO stage's second move of a cell at a short, for one that legalization
  leaves without free sites beside it, has not run on any database; the
  shorts case exercises the neighbour's move only.
- The stack blockages keep the spine's cells out of 19% of its rows, and the
  top's wire length grew by 4.7% (top-record-5).
- `limits-sram-power` stands in `signoff/pending`. `signoff` adds the locked
  3 mW to the SRAM's own 3.1 mW, so the slice's power and IR checks count
  6.1 mW an SRAM.
- The bank-4 `read_pending` proof covers that one collar. The same change in
  the other collars is not proved.
- The banks are empty cells in the GDS, since the kit ships no layout for
  fakeram, and every SRAM figure is an estimate on its typical-only model.
  The SRAM's 10% derate applies to its cell delays, and its hold and setup
  checks keep the model's 50 ps.
- The top's reset simulation runs in Icarus on a copy of the RTL with two
  rewrites in `tests/cases/reset/` (`count_ones` without a local array, and
  the MBIST state chosen by if and else), because Icarus hangs on or rejects
  the originals. The first is checked equal to the RTL's over every input.
  `make scan-sim-top-rtl`, a development target, does not compile in Icarus
  for the second reason.

## Building and testing

The test command, which CI runs in about 20 minutes on 15 cores:

    make ci

It runs the reference model's tests, the mutant proofs, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement with its floorplan check, `signoff run --early` at both
levels, and `make register-checks`, which fails when `shift` times fewer
register data pins with a setup and a hold check than `func`, on the placed
slice and the top's synthesized netlist (with its failing twin,
`register-checks-altered`).

`make signoff` builds both levels from a clean checkout to GDS, ECO and twin
stages included, and needs nothing added on the command line: the Makefile
sets the thread counts (`SLICE_THREADS = 8`, `TOP_THREADS = 12`). It then runs
`signoff run` at both levels and the project's own checks (`scan-chains`,
`flat`, `scan-sim-slice`, `scan-sim-top`, `reset-sim`, `bench-altered`,
`proofs`, `targets`, `top-eco-shorts-case`), each with a twin that must see
its check fail on a broken input. The steps run as a graph, four at a time,
with their logs and verdicts in `build/signoff_steps/`. A stage is redone only
when the content of its inputs, or a setting that its scripts read, changes.
`make handoff` then writes the hand-off views into `build/handoff/`.

A rebuild on another machine is not bit-exact (rebuild-6dee629 gave 31,866
slice cells against release 1.0's 31,680). It is held to SIGNOFF PASS at both
levels and to the record's tolerance of 2% of each figure in
`runs/signoff.csv` (for a slack, 2% of the 909 ps period). On this machine the
slice repeats exactly through its clock tree stage, the last stage compared,
also at another thread count (cts-order).

## Tools

All are used where they are installed: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 with pytest, SymbiYosys with Yices and ABC for the proofs, and rumur
(Debian package) for `make model`. The ASAP7 platform of
OpenROAD-flow-scripts is read in place from `$FLOW_HOME/platforms/asap7`.
