# Steps of make signoff, with the order that their inputs impose. A step runs its make target with
# the output in its own log and writes its verdict, and never fails itself, so that every other
# step still runs; scripts/signoff_steps.py reads the verdicts and fails if any step did.

SIGNOFF_STEPS = build/signoff_steps
SIGNOFF_STEP_NAMES = slice-build top-build slice-signoff top-signoff eco-shorts-case \
  scan-chains-slice scan-chains-top scan-chains-altered flat flat-bad scan-sim-slice scan-sim-slice-altered \
  scan-sim-top reset-sim reset-sim-altered bench-altered proofs targets targets-altered

# what each step runs
STEP_slice-build = slice-views slice-final slice-image-final
STEP_top-build = top-final top-image-final
STEP_slice-signoff = signoff-run-slice
STEP_top-signoff = signoff-run-top
STEP_eco-shorts-case = top-eco-shorts-case
STEP_scan-chains-slice = scan-chains-slice
STEP_scan-chains-top = scan-chains-top
STEP_scan-chains-altered = scan-chains-altered
STEP_flat = flat
STEP_flat-bad = flat-bad
STEP_scan-sim-slice = scan-sim-slice
STEP_scan-sim-slice-altered = scan-sim-slice-altered
STEP_scan-sim-top = scan-sim-top
STEP_reset-sim = reset-sim
STEP_reset-sim-altered = reset-sim-altered
STEP_bench-altered = bench-altered
STEP_proofs = proofs proofs-bad
STEP_targets = targets
STEP_targets-altered = targets-altered

# Order. A step after a failed build is not run and fails. The RTL checks need no layout and
# start at once. The scan descriptions are traced before the shift simulations read them, and
# before scan-chains-altered, which alters the slice's. Steps that share a work folder or a pinned
# CPU run one after the other: the reset simulations, the two flat runs, and the scan checks of the
# slice. The top's sign-off run needs up to 8 GB in one process and waits for the slice's, and
# flat timing (four sessions of 6 GB) and the top's shift simulation wait for it: side by side
# they ran out of the machine's 47 GB, and the kernel killed the top's run.
$(SIGNOFF_STEPS)/top-build.done: $(SIGNOFF_STEPS)/slice-build.done
$(SIGNOFF_STEPS)/slice-signoff.done: $(SIGNOFF_STEPS)/slice-build.done
$(SIGNOFF_STEPS)/top-signoff.done: $(SIGNOFF_STEPS)/top-build.done $(SIGNOFF_STEPS)/slice-signoff.done
$(SIGNOFF_STEPS)/eco-shorts-case.done: $(SIGNOFF_STEPS)/top-build.done
$(SIGNOFF_STEPS)/scan-chains-slice.done: $(SIGNOFF_STEPS)/slice-build.done
$(SIGNOFF_STEPS)/scan-chains-top.done: $(SIGNOFF_STEPS)/top-build.done
$(SIGNOFF_STEPS)/scan-chains-altered.done: $(SIGNOFF_STEPS)/scan-chains-slice.done
$(SIGNOFF_STEPS)/scan-sim-slice.done: $(SIGNOFF_STEPS)/scan-chains-slice.done
$(SIGNOFF_STEPS)/scan-sim-slice-altered.done: $(SIGNOFF_STEPS)/scan-chains-altered.done $(SIGNOFF_STEPS)/scan-sim-slice.done
$(SIGNOFF_STEPS)/scan-sim-top.done: $(SIGNOFF_STEPS)/scan-chains-top.done $(SIGNOFF_STEPS)/top-signoff.done
$(SIGNOFF_STEPS)/flat.done: $(SIGNOFF_STEPS)/top-build.done $(SIGNOFF_STEPS)/top-signoff.done
$(SIGNOFF_STEPS)/flat-bad.done: $(SIGNOFF_STEPS)/flat.done
$(SIGNOFF_STEPS)/reset-sim-altered.done: $(SIGNOFF_STEPS)/reset-sim.done
$(SIGNOFF_STEPS)/targets.done: $(SIGNOFF_STEPS)/slice-signoff.done $(SIGNOFF_STEPS)/top-signoff.done
$(SIGNOFF_STEPS)/targets-altered.done: $(SIGNOFF_STEPS)/targets.done

.PHONY: signoff-steps signoff-run-slice signoff-run-top
signoff-steps: $(SIGNOFF_STEP_NAMES:%=$(SIGNOFF_STEPS)/%.done)

signoff-run-slice:
	signoff run signoff/hlu_slice.toml

signoff-run-top:
	signoff run signoff/hlu_top.toml

$(SIGNOFF_STEPS)/%.done:
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "$$(date -u +%H:%M:%S) start $*"
	@start=$$(date +%s); verdict=; \
	for build in $(filter %-build.done,$^); do \
	  if ! grep -q '^pass ' $$build; then verdict=FAIL; echo "not run: $$build failed" > $(SIGNOFF_STEPS)/$*.log; fi; \
	done; \
	if [ -z "$$verdict" ]; then \
	  if $(MAKE) $(STEP_$*) SCAN_SLICE_NETLIST=build/hlu_slice/6_final.v > $(SIGNOFF_STEPS)/$*.log 2>&1; then \
	    verdict=pass; else verdict=FAIL; fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$verdict $$seconds" > $@; \
	echo "$$(date -u +%H:%M:%S) $$verdict $* ($$seconds s), log $(SIGNOFF_STEPS)/$*.log"
