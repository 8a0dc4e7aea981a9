# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The routed slice of run clean-4, built from a clean checkout: banks in two
columns facing the centre, the core link along the north edge and the spine
pins in the middle of the south edge.

## Status

Release 1.0 is commit b29710b (tag v1.0), and both levels are signed off. At
that commit `signoff run --release` gives SIGNOFF PASS for `hlu_slice` (29
checks) and `hlu_top` (30 checks) in every mode (runs slice-release-4 and
top-release-4), on the databases that `make signoff` built from a clean
checkout (clean-4). The table below gives its figures.

One fault has been found in release 1.0 since. Its shift constraints hold
`scan_en` at 1 on the port, and the timer passes no clock edge through a
clock gate whose test enable is a constant 1. Release 1.0's `shift` verdicts,
and the shift constraints that it hands off, therefore time only the
registers that no clock gate drives: in the slice 843 of the 11,670 register
data pins that `func` times, in the top's own logic 389 of 2,357
(*Giewont-HLU runs*, section shift-timing).

Release 1.0.1 is in preparation. Its RTL is release 1.0's, and the flow
changes:

- No cell is placed under the top grid's stack columns, where every marker
  of the top's routes lay. The top's route now ends without a marker and each
  ECO round reaches zero in four iterations (top-route-5, top-final-5).
- The ECO stages handle two abutting cells at shorts, which stopped a rebuild
  of release 1.0 elsewhere, and a third round runs on any marker left
  (`make top-eco-shorts-case`).
- The Makefile pins the thread counts, stages depend on the content of their
  inputs and settings, and `make signoff` runs as a graph of steps.
- The top bench fails the last March operation of the first macro read back.
- The clock tree stages order the banks' drivers and the trunk leaves by
  name, not by handle address, so the slice's clock tree stage repeats
  exactly (da931c4, section cts-order).
- `shift` leaves `scan_en` free at both levels, so every register is timed
  on D and SI and `scan_en`'s own paths against the shift budget, in sign-off,
  flat timing and the hand-off alike. The flow's hold work reads `scan_en` at
  0 and free where it held it at 1, and `make register-checks` in CI fails
  when `shift` times fewer register pins than `func` (c39ed22).

The one-command build of 1.0.1 is clean-7, `make signoff` from an empty
`build/` in a clean clone of c39ed22. Its slice is signed off in every mode:
SIGNOFF PASS with setup +8.8 ps and hold +0.4 ps (slow corner), 28 checks,
once its record was renewed for the new shift constraints (slice-record-7,
ba7035f). The top's build, its sign-off runs, flat timing, the release runs
and the hand-off have not finished on clean-7, so release 1.0 stands
(*Giewont-HLU runs*, section clean-7).

Each figure comes from the run named beside it, recorded in *Giewont-HLU
runs*. Release 1.0's `make signoff` is the run at c28ab02.

| target | specification | measured | run (commit) |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +5.3 ps (slow), hold +6.1 ps (fast), all modes, sign-off | slice-release-4 (b29710b) |
| clock period, top | as above | setup +3.3 ps (slow), hold +3.4 ps (fast), all modes, sign-off | top-release-4 (b29710b) |
| port skew | 45.45 ps | slice 42.5 ps, top 24.3 ps | slice-release-4, top-release-4 (b29710b) |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench `+test=workload` in slice-release-4 (b29710b) |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches `+test=workload` in slice-release-4 and top-release-4 (b29710b) |
| MBIST, launch to last result | at most 6,000 cycles | 1,463; 1,533 with a core that takes beats only after its write | top bench `+test=mbist` in top-release-4 (b29710b); `+test=mbist_review` (5201230) |
| slice cells | 26,000 planned | 25,716 synthesized, 31,680 routed | slice-release-4 (b29710b) |
| top's own cells | 7,000 planned after synthesis | 6,838 synthesized, 19,113 routed | top-release-4 (b29710b) |
| slice outline | die at most 14,400 um² | 123.984 x 116.1 um, 14,395 um² | slice-release-4 (b29710b) |
| top outline | die at most 145,000 um² | 1,038.366 x 138.24 um, 143,544 um² | top-release-4 (b29710b) |
| slice utilization (cells, taps, macros over the core) | 56% | 56.16%, reads 56% | `make targets` in release 1.0's `make signoff` (c28ab02) |
| channels between slices | at most 10 um | 5.184 um | `make targets` (c28ab02) |
| SLVT share | at most 35% | slice 2.4%, top 0.9% | `make targets` (c28ab02) |
| static IR drop | 0.8% slice, 2.2% top, 3% in all | slice 0.690%, top 0.937%, on the worse rail of each, sum 1.627% *(estimates)* | slice-release-4, top-release-4 (b29710b) |
| power | | slice 67.4 mW on the workload *(estimate)*, 42.6 mW of it counted at the top (3 mW an SRAM); top 350.1 mW *(estimate)* | slice-release-4, top-release-4 (b29710b) |
| clocks across the levels | | top latency 612 ps (slow), clock slew 43.2 ps against 60 ps (typical); flat: slice registers 58.1 ps (slow) and 29.8 ps (fast) ahead of the top's on average, range -223.2 to +125.2 ps (slow) | top-release-4 (b29710b); `make flat` (c28ab02) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20; the two survivors are proved to change no port | slice-release-4, top-release-4 (b29710b); `make proofs` (c28ab02) |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.6% | slice-release-4, top-release-4 (b29710b) |
| scan chains | at most 400 flops | slice 16 chains of 338 to 347, top 144 chains of 137 to 347 through the slices; shift simulation passes at both levels | `make scan-chains`, `scan-sim-slice`, `scan-sim-top` (c28ab02) |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` (c28ab02), RTL of 5201230 |
| flat timing | no violation in any mode | none in `func`, `mbist` or `shift`; setup +3.5 ps (slow), hold +3.4 ps (fast) | `make flat` (c28ab02) |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | slice-release-4, top-release-4 (b29710b) |

## Closed

Both levels sign off at release 1.0, and the hand-off views come from the
signed-off databases. The closure work on the slice (halo output gates, outline
from the routed area, ECO and SLVT stages) and on the top (dispatch port
register, clock trunk, ECO rounds and twin stages), the scan-input false path
with its proof, and the proofs of the surviving mutants are listed with their
runs and commits in *Giewont-HLU runs*, section Closed items up to release 1.0.

## Open

- Both top ECO rounds cost a full route, since every wire is taken up. Routes
  that kept wires stopped on DRT-1231 or stalled near 640 markers at clock
  pins (top-route-4), and the cause is not found. The second round routes the
  clock nets again, so hold can move by several ps after its repair
  (clean-3), which the clock twin stage absorbs. Its SLVT swap of the clock
  trunk's root moves every register's clock. It was kept because it raised
  setup, and sign-off and flat timing pass with it.
- The top passes with small margins: hold +3.4 ps (fast) on a spine queue
  path in stage 7, and setup +3.3 ps from `disp_req_data` into its port
  register. Little is left for a change of the slice's views.
- The slice of clean-7 passes hold by 0.4 ps at the slow corner, on a scan
  hop into a bank collar's address register. Its SLVT stage swapped the
  buffers from the root of the registers' branch, for the clock skew of one
  port register, which clocks most registers earlier.
- Release 1.0's `shift` sign-off covers the ungated registers only (see
  Status), and so do its hand-off shift constraints.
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
