# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The slice of run clean-4 (built from a clean checkout): banks in two columns
facing the centre, the core link along the north edge, the spine pins in the
middle of the south edge. The routed top of the same run is in
`runs/hlu_top_routed.png`, and its floorplan with the eight slices in
`runs/hlu_top_floorplan.png`.

## Status

Release 1.0 is commit b29710b. At that commit `signoff run --release` gives
SIGNOFF PASS for `hlu_slice` (29 checks) and `hlu_top` (30 checks) in every
mode (runs slice-release-4 and top-release-4), on the databases that `make
signoff` builds from a clean checkout (clean-4). At c28ab02, which differs
only in the sign-off record that b29710b renews from these databases, `make
signoff` ran to its end: both sign-off runs pass, flat timing is clean in all
three modes, and every check of the project passes, each with its bad input
rejected. `make handoff` at b29710b writes the hand-off views of both levels
(`runs/runs.rst`, section Release 1.0).

The RTL was frozen at commit dc32e99 (`LOOKAHEAD` 11) and changed after it in
commits f191ed6, 3938df4 and 5201230, each for a reason named in its commit
message and in the design review (rows 31 to 37).

Figures come from the runs named in the last column, described in
`runs/runs.rst`. A run on an earlier design is marked as such.

| target | specification | measured | from |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +5.3 ps (slow), hold +6.1 ps (fast), all modes, sign-off | slice-release-4 |
| clock period, top | as above | setup +3.3 ps (slow), hold +3.4 ps (fast), all modes, sign-off | top-release-4 |
| port skew | 45.45 ps | slice 42.5 ps; top 24.3 ps | slice-release-4, top-release-4 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench in slice-release-4, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches in slice-release-4 and top-release-4, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,463; 1,533 with a core that takes beats only after its write | top bench in top-release-4, `+test=mbist`; `+test=mbist_review` at 5201230 (`doc/mbist.rst`) |
| slice cells | 26,000 planned | 25,716 synthesized, 31,680 routed | slice-release-4 |
| top's own cells | 7,000 planned after synthesis (plan, Top size) | 6,838 synthesized, 19,113 routed | top-release-4 |
| slice outline | die at most 14,400 um² | 123.984 x 116.1 um, 14,395 um² | slice-release-4 |
| top outline | die at most 145,000 um² | 1,038.366 x 138.24 um, 143,544 um² | top-release-4 |
| slice utilization (cells, taps, macros over the core) | 56% | 56.16%, reads 56% | `make targets` in `make signoff` at c28ab02 (release 1.0) |
| channels between slices | at most 10 um | 5.184 um | `make targets` at c28ab02 (release 1.0) |
| SLVT share | at most 35% | slice 2.4%, top 0.9% | `make targets` at c28ab02 (release 1.0) |
| static IR drop | 0.8% slice, 2.2% top, 3% in all | slice 0.690%, top 0.937%, on the worse rail of each; sum 1.627% *(estimates)* | slice-release-4, top-release-4 |
| power | | slice 67.4 mW on the workload *(estimate)*, 42.6 mW of it counted at the top (3 mW an SRAM); top 350.1 mW *(estimate)* | slice-release-4, top-release-4 |
| clocks across the levels | | top: latency 612 ps (slow), clock slew 43.2 ps against 60 ps (typical); flat: slice registers 58.1 ps (slow) and 29.8 ps (fast) ahead of the top's on average, range -223.2 to +125.2 ps (slow) | top-release-4; `make flat` at c28ab02 (release 1.0) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20; the two survivors are proved to change no port (`make proofs`) | slice-release-4, top-release-4 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% and 99.6% | slice-release-4, top-release-4 |
| scan chains | at most 400 flops | slice 16 chains of 338 to 347 (`doc/scan_chains_hlu_slice.txt`); top 144 chains of 137 to 347 through the slices (`doc/scan_chains_hlu_top.txt`); shift simulation passes at both levels | `make scan-chains`, `scan-sim-slice` and `scan-sim-top` at c28ab02 (release 1.0) |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` at c28ab02 (release 1.0), RTL of 5201230 |
| flat timing | no violation in any mode | no violation in `func`, `mbist` or `shift`: setup +3.5 ps (slow), hold +3.4 ps (fast) | `make flat` at c28ab02 (release 1.0) |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | slice-release-4, top-release-4 |

What is closed (each item's runs are in `runs/runs.rst`):

- Release 1.0 (b29710b): both levels pass `signoff run --release` on the
  databases of a clean checkout, and `make signoff` ran to its end with every
  check passing (c28ab02). The hand-off views and the integration notes' port
  slacks come from these databases.
- The slice: an outline derived from its measured routed area (`doc/plan.rst`,
  Floorplan); `core_halo_ready` reaches the halo output's clock gates through
  one gate, with the top's measured share of the core link (494 ps outside);
  the ECO takes up every wire and routes the slice again, which ended its
  router stops (DRT-1231); the SLVT stage also mends the last setup paths.
- The top: the dispatch link registered at the port; a clock trunk of one
  buffer type from the clock port to every region and slice, so that the
  corners track; two ECO rounds on the routed top, each routed again from a
  new global route, then a stage that swaps cells for their SLVT or LVT twins
  on the last misses, and one that clocks a capture flop earlier by SLVT twins
  on its clock branch where no data path twin mends hold (commit 9e5f0b7).
- Flat timing refers the port budgets to the register that the top's own
  constraints choose on the top alone, as the top's sign-off does. The scan
  inputs in `func` and `mbist` carry a setup false path (commit f7b00c7),
  since the kit's scan flops check SI unconditionally while `scan_en` holds
  them on D; `make scan-chains` proves what it rests on, and `shift` times
  the paths in full.
- The bench's MBIST run takes a status read and a launch both at the edge of
  the last result's transfer and at the edge before it (commit 58d55c3),
  where the interface now states the outcome; `make bench-altered` rejects
  all four altered copies again.
- The surviving mutants: `make proofs` proves that none changes any port, and
  `make proofs-bad` shows each proof failing on a bad input.
- Deliverables: test inputs in `tests/cases/`, scan chain descriptions traced
  from the routed databases (which the shift simulation reads), the MBIST
  description (`doc/mbist.rst`), the integration notes with port budgets
  (`doc/integration.rst`) and the hand-off views (`make handoff`).

What is open:

- Both top ECO routes cost a full route, since every wire is taken up; routes
  that kept wires had stopped on DRT-1231 or stalled near 640 markers at
  clock pins (top-route-4), whose cause is not found. Because the second
  round routes the clock nets again, hold can move by several ps after its
  repair (clean-3), which the clock twin stage now absorbs. Its SLVT swap of
  the clock trunk's root moves every register's clock; it was kept because
  it raised setup, and sign-off and flat timing pass with it.
- The top's hold margin at sign-off is 3.4 ps (fast corner), on a spine
  queue path in stage 7, and its setup margin 3.3 ps, from `disp_req_data`
  into its port register. Both pass, with little left for a change of the
  slice's views.
- The locked SRAM power of 3 mW is added by `signoff` to the SRAM's own
  3.1 mW, so the slice's power and IR checks count 6.1 mW an SRAM
  (`limits-sram-power` in `signoff/pending`).
- The bank-4 read_pending proof covers that one collar; the same change in
  every collar is not proved (`formal/mutants.mk`).
- The banks are empty cells in the GDS, since the kit ships no layout for
  fakeram, and every SRAM figure rests on its typical-only model and is an
  estimate. The SRAM's 10% derate is on its cell delays; its hold and setup
  checks keep the model's 50 ps.
- The top's reset simulation runs in Icarus on a copy of the RTL with two
  rewrites in `tests/cases/reset/` (`count_ones` without a local array, and the
  MBIST state chosen by if and else), because Icarus hangs on or rejects the
  originals; the first is checked equal to the RTL's over every input. `make
  scan-sim-top-rtl`, a development target, does not compile in Icarus for the
  second reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | benches of both levels, bench package, SRAM model with fault injection |
| `model/` | Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | OpenROAD and Yosys stages of the slice; `flow/top/` those of the top |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, design review, MBIST description, integration notes, scan chain descriptions (generated) |
| `tests/cases/` | the project's own test inputs: patches for the altered bench runs, the Icarus copies and the mutant proofs |
| `formal/` | proofs that the surviving mutants change no port |
| `runs/` | run table, run records and pictures |
| `scripts/` | the CI steps, the floorplan and scan check, the scan shift simulation and the target checks |

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's tests, the mutant proofs with their bad inputs
(`make proofs proofs-bad`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through
global placement (`make slice-place`), `signoff run --early` on the placed
slice and on the top's synthesized netlist, and the floorplan and scan check
on the placed slice together with a deliberately altered copy that the check
must reject. It takes about 20 minutes on 15 cores.

`make signoff` builds both levels from the checkout to GDS (the slice's ECO
and SLVT stages included), runs `signoff run` on the slice and then the top,
and then the project's own checks: the scan chain trace, which writes the
chain descriptions into `doc/` and proves what the top's `scan_in` exception
rests on (`make scan-chains`, with `scan-chains-altered`), flat timing (`make
flat`, with `flat-bad`), the scan shift simulation through every chain
(`scan-sim-slice`, `scan-sim-top`, with `scan-sim-slice-altered`), which reads
those descriptions, the four-state reset simulation (`reset-sim`, with
`reset-sim-altered`), the top bench on four deliberately broken copies of the
RTL (`bench-altered`), the mutant proofs (`proofs`, with `proofs-bad`) and the
targets that `signoff` does not measure (`targets`, with `targets-altered`).
Each `-altered` or `-bad` target runs its check on a deliberately broken input
and must see it fail. It takes several hours and runs outside CI.

`make handoff` collects the hand-off views of both levels from their signed-off
databases into `build/handoff/`, with a manifest of every file's size,
checksum, commit and run. It names the runs set in `flow/handoff.mk`,
slice-release-4 and top-release-4, the release runs on the databases of
clean-4.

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
Verilog, Python 3 with pytest, SymbiYosys with Yices and ABC for the proofs,
and rumur (Debian package) for `make model`.
The ASAP7 platform of OpenROAD-flow-scripts is read in place from
`$FLOW_HOME/platforms/asap7`.
