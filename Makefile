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

# Thread counts of the release build. A stage repeats exactly only on the same machine at the
# same count; they are no prerequisite of any stage, so a change here redoes nothing.
export SLICE_THREADS = 8
export TOP_THREADS = 12

# A stage depends on the content of its committed inputs, through checksum files in build/content
# that change only when the inputs do, so a new checkout, which dates every file anew, redoes no
# stage. Each script also brings the values of the settings that it names and the content of the
# scripts that it sources, so a change of a setting redoes the stages that read it and no other.
content = $(foreach file,$(1),$(if $(filter build/%,$(file)),$(file),build/content/$(file).sum \
  $(if $(filter %.tcl %.py,$(file)),build/content/$(file).settings)))

build/content/%.sum: %
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d' ' -f1); test -f $@ && test "$$(cat $@)" = "$$sum" || echo $$sum > $@

build/content/%.settings: % FORCE
	@python3 scripts/stage_settings.py $< $@

.PHONY: FORCE
FORCE:

# Every level from the checkout to GDS, both sign-off runs and the project's own checks, as one
# graph of steps (flow/signoff_steps.mk): the RTL checks run beside the slice's build and the
# slice's checks beside the top's. Each step runs even when another failed, and the target fails
# if any did. Each step's log and verdict are in build/signoff_steps.
SIGNOFF_JOBS = 4
signoff:
	rm -rf $(SIGNOFF_STEPS)
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-steps
	python3 scripts/signoff_steps.py $(SIGNOFF_STEPS) $(SIGNOFF_STEP_NAMES)

include flow/Makefile.inc
include flow/top/Makefile.inc
include flow/top/grid.mk
include model/murphi/Makefile.inc
include flow/flat/Makefile.inc
include flow/targets.mk
include flow/scan_chains.mk
include flow/register_checks.mk
include flow/handoff.mk
include flow/signoff_steps.mk
include tb/Makefile.inc
include formal/mutants.mk

clean:
	rm -rf build/hlu_slice build/hlu_top build/ci build/signoff build/murphi
