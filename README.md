# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The slice of run slice-signoff-5: banks in two columns facing the centre, the
core link along the north edge, the spine pins in the middle of the south
edge. The routed top after its two ECO rounds (run top-eco-4) is in
`runs/hlu_top_routed.png`, and its floorplan with the eight slices in
`runs/hlu_top_floorplan.png`.

## Status

Both levels are signed off at one commit. At commit f7471d8, `signoff run
--release` gives SIGNOFF PASS for `hlu_slice` (run slice-release-2, on the
database of slice-signoff-5) and for `hlu_top` (run top-release-2, on the
database of top-eco-4), in every mode, and whole runs of both levels pass
again at 5c78db7. Flat timing over the top and its eight
slices has no violation in `func`, `mbist` or `shift` at either corner
(flat-7), and `make targets` passes across the levels. Release 1.0 is not
declared yet: it also asks that `make signoff` from a clean checkout rebuild
these figures, and that rebuild has not been run to its end ("What is open"
below).

The RTL was frozen at commit dc32e99 (`LOOKAHEAD` 11) and changed after it in
commits f191ed6, 3938df4 and 5201230, each for a reason named in its commit
message and in the design review (rows 31 to 37).

Figures come from the runs named in the last column, described in
`runs/runs.rst`. A run on an earlier design is marked as such.

| target | specification | measured | from |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +5.6 ps (slow), hold +5.6 ps (fast), all modes, sign-off | slice-release-2 |
| clock period, top | as above | setup +20.6 ps (slow), hold +0.3 ps (fast), all modes, sign-off | top-release-2 |
| port skew | 45.45 ps | slice 42.3 ps; top 21.3 ps | slice-release-2, top-release-2 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench at 5201230, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches at 5201230, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,463; 1,533 with a core that takes beats only after its write | top bench at 5201230, `+test=mbist`, `+test=mbist_review` (`doc/mbist.rst`) |
| slice cells | 26,000 planned | 25,716 synthesized, 31,801 routed | slice-signoff-5 |
| top's own cells | 7,000 planned after synthesis (plan, Top size) | 6,838 synthesized, 19,274 routed | top-signoff-4 |
| slice outline | die at most 14,400 um² | 123.984 x 116.1 um, 14,395 um² | slice-signoff-5 |
| top outline | die at most 145,000 um² | 1,038.366 x 138.24 um, 143,544 um² | top-signoff-4 |
| slice utilization (cells, taps, macros over the core) | 56% | 56.25%, reads 56% | `make targets-slice` on slice-signoff-5 |
| channels between slices | at most 10 um | 5.184 um | `make targets` at f7471d8 on the databases of both release runs |
| SLVT share | at most 35% | slice 2.1%, top 0.9% | `make targets` at f7471d8 |
| static IR drop | 0.8% slice, 2.2% top, 3% in all | slice 0.690% (VSS), 0.683% (VDD); top 0.858% (VDD), 0.832% (VSS); sum 1.541% (VDD), 1.522% (VSS) *(estimates)* | slice-release-2, top-release-2, `make targets` at f7471d8 |
| power | | slice 67.4 mW on the workload *(estimate)*, 42.6 mW of it counted at the top (3 mW an SRAM); top 350.2 mW *(estimate)* | slice-release-2, top-release-2 |
| clocks across the levels | | top: latency 603 ps (slow), clock slew 28.5 ps against 60 ps (typical); flat: slice registers 54.8 ps (slow) and 30.1 ps (fast) ahead of the top's on average, range -198.9 to +125.4 ps (slow) | top-release-2, flat-7 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 18, top 29 and 20; the three survivors are proved to change no port (`make proofs`) | mutant runs at 5201230 (slice) and bea23b1 (top) |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% and 99.1% | CI at bea23b1 (slice), top-signoff-2 (top; coverage passes again in top-release-2) |
| scan chains | at most 400 flops | slice 16 chains of 338 to 347 (`doc/scan_chains_hlu_slice.txt`); top 144 chains of 137 to 347 through the slices (`doc/scan_chains_hlu_top.txt`); shift simulation passes at both levels | slice-signoff-5, top-signoff-4's database, `make scan-sim-slice scan-sim-top`; traced again by `make scan-chains` at f7b00c7, unchanged |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` on the RTL of 5201230 |
| flat timing | no violation in any mode | no violation in `func`, `mbist` or `shift`: setup +7.6 ps (slow), hold +0.3 ps (fast) | flat-7: `make flat` on top-signoff-4's database at f7b00c7 |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6, top M2 to M7 | slice-signoff-5, top-signoff-4 |

What is closed (each item's runs are in `runs/runs.rst`):

- Sign-off: both levels pass `signoff run --release` in every mode at
  f7471d8 (slice-release-2, top-release-2), flat timing is clean in all three
  modes at both corners (flat-7), and `make targets` passes across the levels.
- The slice: an outline derived from its measured routed area (`doc/plan.rst`,
  Floorplan); `core_halo_ready` reaches the halo output's clock gates through
  one gate, with the top's measured share of the core link (494 ps outside);
  the ECO takes up every wire and routes the slice again, which ended its
  router stops (DRT-1231).
- The top: the dispatch link registered at the port; a clock trunk of one
  buffer type from the clock port to every region and slice, so that the
  corners track; two ECO rounds on the routed top, each routed again from a
  new global route, then a stage that swaps cells for their SLVT or LVT twins
  on the last misses; a cell under a recurring short given free sites on both
  sides, after which the top routed to 0 markers (top-eco-4).
- Flat timing refers the port budgets to the register that the top's own
  constraints choose on the top alone, as the top's sign-off does. The scan
  inputs in `func` and `mbist` carry a setup false path (commit f7b00c7),
  since the kit's scan flops check SI unconditionally while `scan_en` holds
  them on D; `make scan-chains` proves what it rests on, and `shift` times
  the paths in full.
- The surviving mutants: `make proofs` proves that none changes any port, and
  `make proofs-bad` shows each proof failing on a bad input.
- Deliverables: test inputs in `tests/cases/`, scan chain descriptions traced
  from the routed databases (which the shift simulation reads), the MBIST
  description (`doc/mbist.rst`), the integration notes with port budgets
  (`doc/integration.rst`) and the hand-off views (`make handoff`).

What is open:

- Release 1.0: both levels pass `signoff run --release` at f7471d8, and
  `make handoff` writes their views, but `make signoff` from a clean checkout
  has not been run to its end. Neither signed-off database is exactly what a
  clean `make` builds: the slice's early stages ran with the core link at
  464 ps (next item), and the top's two ECO rounds ran on stage scripts that
  changed between them. From a clean checkout, the slice first missed setup
  by 2.2 ps (clean-1); with the SLVT stage's new setup pass (commit 5543de4)
  it passes every sign-off check but `lock`, which the clone could not run,
  with its figures within the record (clean-2). The top's clean build on
  that slice, about seven hours at 8 threads, has no result yet.
- Both top ECO routes cost a full route, since every wire is taken up; routes
  that kept wires had stopped on DRT-1231 or stalled near 640 markers at
  clock pins (top-route-4), whose cause is not found.
- The signed-off slice (slice-route-5) placed, built its tree and routed with
  the core link at 464 ps outside, and took the final 494 ps from its ECO on.
  A clean `make` uses 494 ps throughout and the current SLVT stage, and gives
  a different slice (clean-2), which passes sign-off as above. The top is
  signed off on slice-signoff-5's views; it has not yet been built and signed
  off on clean-2's.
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
checksum, commit and run: slice-release-2 and top-release-2, the release runs
on the databases of slice-signoff-5 and top-eco-4.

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
