# Giewont-HLU

Giewont-HLU is the halo load unit of one shader cluster, in ASAP7 at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). Eight loader slices (`hlu_slice`, a hardened
partition placed eight times) each keep the 32x32-pixel tile of one core in
eight 128x64 SRAMs and return the 10x6-pixel window around each 8x4-pixel
wave, eight 64-bit pixels a beat, while the core writes the tile. The top
(`hlu_top`) decodes the cluster dispatch link, sends waves along a spine to the
slices and runs March C- MBIST on all 64 SRAMs.

![routed slice](runs/hlu_slice_routed.png)

The signed-off slice (run slice-signoff-4): banks in two columns facing the
centre, the core link along the north edge, the spine pins in the middle of
the south edge. The routed top in `runs/hlu_top_routed.png` is an earlier
design (top-route-1, commit dc32e99) and the top's floorplan with the eight
slices is in `runs/hlu_top_floorplan.png`.

## Status

The slice is signed off: `signoff run signoff/hlu_slice.toml --record` gives
SIGNOFF PASS in every mode (run slice-signoff-4, commit 3918df0), and `make
targets-slice` passes on the same database. The top is not signed off. Its
last routed database (top-route-3) is of the design before the port changes of
commits f191ed6 and 3938df4, and the current top has been taken to global
route only (top-eval-3, commit ba36ffd), where it misses setup on
`core_halo_ready` and the dispatch inputs. Every miss is listed in
`signoff/pending`, and "What is open" below says what comes next.

The RTL was frozen at commit dc32e99 (`LOOKAHEAD` 11) and changed after it in
commits f191ed6 and 3938df4, each for a reason named in its commit message and
in the design review.

Figures come from the runs named in the last column, described in
`runs/runs.rst`. A run on an earlier design is marked as such.

| target | specification | measured | from |
|---|---|---|---|
| clock period, slice | 909 ps, 27 ps setup uncertainty, 5% OCV | setup +9.8 ps (slow), hold +2.3 ps (fast), all modes, sign-off | slice-signoff-4 |
| clock period, top | as above | global route, current design: setup -84.7 ps (slow), hold +14.8 ps (slow) and +6.0 ps (fast) | top-eval-3 |
| port skew, slice | 45.45 ps | 38.1 ps | slice-signoff-4 |
| halo latency, uncontended | at most 8 cycles | 7 | slice bench, `+test=workload` |
| cycles per interior window | at most 9.0 | 9.00 (slice), 9.00 (top, all slices busy) | both benches, `+test=workload` |
| MBIST, launch to last result | at most 6,000 cycles | 1,462; 1,533 with a core that takes beats only after its write | top bench at 89119d9, `+test=mbist`, `+test=mbist_review` (`doc/mbist.rst`) |
| slice cells | 26,000 planned | 25,644 synthesized, 31,593 routed | slice-signoff-4 |
| top's own cells | 7,000 planned after synthesis (plan, Top size) | 6,794 synthesized | top-eval-3 |
| slice outline | die at most 14,400 um² | 123.984 x 116.1 um, 14,395 um² | slice-signoff-4 |
| top outline | die at most 145,000 um² | 1,038.366 x 138.24 um, 143,544 um² (floorplan) | top-eval-3 |
| slice utilization (cells, taps, macros over the core) | 56% | 56.07%, reads 56% | `make targets-slice` on slice-signoff-4 |
| channels between slices | at most 10 um | 5.184 um | top-eval-3 floorplan |
| SLVT share | at most 35% | slice 2.4% | slice-signoff-4 |
| static IR drop | 0.8% slice, 2.2% top | slice 0.690% *(estimate)*; top not measured on the current design | slice-signoff-4 |
| power | | slice 67.2 mW on the workload *(estimate)*; 42.3 mW of it counted for IR (3 mW an SRAM) | slice-signoff-4 |
| clocks across the levels | | current top at global route: top's registers within 40 ps (slow) and 20 ps (fast) of their mean; each slice's latest register 12 to 18 ps (slow) and 4 to 8 ps (fast) ahead of it | top-eval-3 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 19, top 29 and 20; the two survivors are proved to change no port (`make proofs`) | CI |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| scan chains | at most 400 flops | slice 16 chains of 336 to 347 (`doc/scan_chains_hlu_slice.txt`), shift simulation passes | slice-signoff-4, `make scan-sim-slice` |
| four-state reset simulation | no control output unknown | 9 slice and 34 top outputs known for 64 cycles | `make reset-sim` at 1993cae |
| flat timing | no violation in any mode | not run on the current design; on top-route-1 (earlier design) setup -79.9 ps, hold -103.8 ps | top-signoff-1 |
| routing layers | slice M1 to M6, top M1 to M7 | slice M2 to M6 | slice-signoff-4 |

What is closed:

- The slice at the current RTL, to SIGNOFF PASS, on an outline derived from
  its measured routed area (`doc/plan.rst`, Floorplan).
- The top's clock trunk: one buffer type from the clock port to every region
  and every slice, so that the corners track (within 10 ps at global route,
  against up to 166 ps on the earlier tree).
- The two surviving mutants: `make proofs` proves that neither changes any port
  (k-induction on the slice's scheduler, ABC equivalence on spine stage 0), and
  `make proofs-bad` shows each proof failing on a bad input.
- Test inputs in `tests/cases/`; scan chain descriptions traced from the routed
  database, which the shift simulation reads; the MBIST description
  (`doc/mbist.rst`) and the integration notes (`doc/integration.rst`).

What is open:

- `core_halo_ready` misses setup into every slice at the top by about 80 ps at
  global route (top-eval-3). Inside the slice the port drives the enables of the
  halo output's clock gates, whose clocks run about 130 ps ahead of the
  registers, and the top adds its port buffer and OCV on about 700 ps of
  latency. The slice port needs a register, or a halo output whose hold
  decision does not go through the gates' enables. Both change the slice's RTL,
  the interface and the bench, and the slice must then be signed off again.
- The dispatch inputs miss setup (`disp_req_valid` -66.7 ps) because hold
  repair puts its delay on the shared input rather than on the short branch
  to `disp_req_ready`; the next top places that delay at the load pin.
- The top's first detailed-route iteration left 7,339 markers on the current
  design, 91% of them in the spine's dense logic (M2 to M4, most at the west
  end's dispatch and MBIST logic), not at the slices' pins or the grid. Half
  the placement density took it to 5,528 (top-eval-4); the next top spreads
  the west end's logic further along the spine. See `runs/runs.rst`,
  top-eval-3 and top-eval-4.
- The top has not been routed, signed off or run through flat timing, the IR
  check or the scan simulation on the current design, and the top's hand-off
  views and release 1.0 wait for it.
- The ECO stage's router stopped on one untouched pin (DRT-1231) of the earlier
  slice database slice-route-3 whether it routed the changed nets or every
  net; the cause was not found, and the stage routed the signed-off slice
  clean.
- The locked SRAM power of 3 mW is added by `signoff` to the SRAM's own
  3.1 mW, so the slice's power and IR checks count 6.1 mW an SRAM
  (`limits-sram-power` in `signoff/pending`).
- The banks are empty cells in the GDS, since the kit ships no layout for
  fakeram, and every SRAM figure rests on its typical-only model and is an
  estimate. The SRAM's 10% derate is on its cell delays; its hold and setup
  checks keep the model's 50 ps.
- The top's reset simulation runs in Icarus on a copy of the RTL with two
  rewrites in `tests/cases/reset/` (`count_ones` without a local array, and the
  MBIST state chosen by if and else), because Icarus hangs on or rejects the
  originals; the first is checked equal to the RTL's over every input.
  `make scan-sim-top-rtl`, a development target, does not compile in Icarus
  for the second reason.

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
and SLVT stages included), runs `signoff run` on the slice and then the top, and then the
project's own checks: flat timing (`make flat`, with `flat-bad`), the scan
shift simulation through every chain (`scan-sim-slice`, `scan-sim-top`, with
`scan-sim-slice-altered`), which reads the chain descriptions that `make
scan-chains` traces from the routed databases into `doc/`, the four-state reset simulation (`reset-sim`, with
`reset-sim-altered`), the top bench on three deliberately broken copies of
the RTL (`bench-altered`, about 9 minutes), the mutant proofs (`proofs`, with
`proofs-bad`) and the targets that `signoff` does not measure
(`targets`, with `targets-altered`). Each `-altered` or `-bad` target runs its
check on a deliberately broken input and must see it fail. It takes several
hours and runs outside CI.

`make handoff` collects the hand-off views of both levels from their signed-off
databases into `build/handoff/`, with a manifest of every file's size,
checksum, commit and run. Today only `make handoff-slice` completes; the top's
part stops because the top is not signed off.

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
