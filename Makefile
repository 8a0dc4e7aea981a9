# Giewont-HLU: RTL to sign-off for the loader slice and the top
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: ci test bench early signoff clean

# the README's test command
ci test:
	bash scripts/run_ci.sh

bench:
	signoff run signoff/hlu_slice.toml --only lock,design,bench --out build/signoff/bench_slice
	signoff run signoff/hlu_top.toml --only lock,design,bench --out build/signoff/bench_top

early: slice-place top-synth
	signoff run signoff/hlu_slice.toml --early build/hlu_slice/3_place.odb --out build/signoff/hlu_slice.early
	signoff run signoff/hlu_top.toml --early build/hlu_top/1_synth.v --out build/signoff/hlu_top.early

# Every level from the checkout to GDS, both sign-off runs and the project's own checks. Each
# step runs even when an earlier one failed; the target fails if any did. The scan chains are
# traced first, since the shift simulation reads their descriptions and the top's scan_in
# exception rests on the tracer's proof.
SIGNOFF_CHECKS = scan-chains scan-chains-altered flat flat-bad scan-sim-slice scan-sim-slice-altered scan-sim-top reset-sim reset-sim-altered bench-altered proofs proofs-bad targets targets-altered
signoff:
	$(MAKE) slice-views slice-final slice-image-final
	$(MAKE) top-final top-image-final
	status=0; \
	signoff run signoff/hlu_slice.toml || status=1; \
	signoff run signoff/hlu_top.toml || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check SCAN_SLICE_NETLIST=build/hlu_slice/6_final.v || { status=1; echo "$$check failed"; }; \
	done; \
	exit $$status

include flow/Makefile.inc
include flow/top/Makefile.inc
include flow/top/grid.mk
include model/murphi/Makefile.inc
include flow/flat/Makefile.inc
include flow/targets.mk
include flow/scan_chains.mk
include flow/handoff.mk
include tb/Makefile.inc
include formal/mutants.mk

clean:
	rm -rf build/hlu_slice build/hlu_top build/ci build/signoff build/murphi
