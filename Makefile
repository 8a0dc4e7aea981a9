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

include flow/Makefile.inc
include flow/top/Makefile.inc
include model/murphi/Makefile.inc
include flow/flat/Makefile.inc
include flow/targets.mk
include tb/Makefile.inc

clean:
	rm -rf build/hlu_slice build/hlu_top build/ci build/signoff build/murphi
