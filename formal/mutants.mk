# Proofs for the mutants that no bench run can catch, and the bad inputs that each must reject

PROOF_BUILD ?= build/proofs
PROOF_CASES = tests/cases/mutants
PROOF_RUN = python3 formal/prove.py

PROOF_SLICE_KEEP = --level slice --keep hlu_slice hlu_slice_addr_gen hlu_slice_scheduler hlu_clock_gate
PROOF_TOP_KEEP = --level top --keep hlu_top hlu_top_spine_stage hlu_top_wave_queue hlu_clock_gate
PROOF_COLLAR_KEEP = --level slice --keep hlu_slice hlu_slice_collar hlu_slice_crossbar hlu_slice_halo_out \
  hlu_slice_scheduler hlu_slice_write_path hlu_slice_bist_if hlu_clock_gate

.PHONY: proofs proofs-bad proof-scheduler-finished proof-spine-stage0 proof-read-pending
.PHONY: proof-scheduler-finished-bad proof-spine-stage0-bad proof-read-pending-bad

proofs: proof-scheduler-finished proof-spine-stage0 proof-read-pending

proofs-bad: proof-scheduler-finished-bad proof-spine-stage0-bad proof-read-pending-bad

# u_scheduler.finished with ~stream_valid[0] stuck at 1
proof-scheduler-finished:
	$(PROOF_RUN) invariant $(PROOF_SLICE_KEEP) --check formal/scheduler_finished.sv --work $(PROOF_BUILD)/scheduler_finished

# gen_spine[0].u_stage.wave_out_valid with wave_out_slice != HERE stuck at 1
# A raised scan_en loads every gated register, which only scan insertion gives a meaning.
proof-spine-stage0:
	$(PROOF_RUN) equivalence $(PROOF_TOP_KEEP) --gate-patch $(PROOF_CASES)/spine_stage0_all_waves.patch \
	  --tie-low scan_en --depth 9 --work $(PROOF_BUILD)/spine_stage0

# gen_bank[4].u_collar.read_pending with ~advance stuck at 1
# The patch gives each collar its bank number, so that bank 4 alone changes, as drawn.
# The SRAMs are cut out: both copies share their outputs, free in every cycle, and their
# inputs are compared, so the proof needs no model of the macro. Cutting the crossbar, the
# halo output, the scheduler, the write path or the MBIST port gives a counterexample, and
# so does a raised scan_en, which is held low as for spine stage 0.
# The same change in every collar is not proved. With the address generator cut, a queue
# out of window order can rank two requests into one lane, whose bank is then the OR of
# theirs (5 for banks 1 and 4) and never 4 unless bank 4 was read; with the generator
# kept, PDR gives no verdict in 120 s.
proof-read-pending:
	$(PROOF_RUN) equivalence $(PROOF_COLLAR_KEEP) --gate-patch $(PROOF_CASES)/bank4_read_pending_sticky.patch \
	  --tie-low scan_en --engine pdr --depth 1 --timeout 120 --work $(PROOF_BUILD)/read_pending

# Exit 1 is a counterexample; a pass or an undecided proof fails the target.
proof-scheduler-finished-bad:
	@mkdir -p $(PROOF_BUILD)
	$(PROOF_RUN) invariant $(PROOF_SLICE_KEEP) --check formal/scheduler_finished.sv \
	  --gold-patch $(PROOF_CASES)/lookahead_8.patch --work $(PROOF_BUILD)/scheduler_finished_bad > $(PROOF_BUILD)/scheduler_finished_bad.log; \
	  status=$$?; cat $(PROOF_BUILD)/scheduler_finished_bad.log; test $$status -eq 1
	grep -q "failed assertion .*generator_empty" $(PROOF_BUILD)/scheduler_finished_bad.log

proof-spine-stage0-bad:
	@mkdir -p $(PROOF_BUILD)
	$(PROOF_RUN) equivalence $(PROOF_TOP_KEEP) --gate-patch $(PROOF_CASES)/spine_stage0_all_queued.patch \
	  --tie-low scan_en --depth 9 --work $(PROOF_BUILD)/spine_stage0_bad > $(PROOF_BUILD)/spine_stage0_bad.log; \
	  status=$$?; cat $(PROOF_BUILD)/spine_stage0_bad.log; test $$status -eq 1

proof-read-pending-bad:
	@mkdir -p $(PROOF_BUILD)
	$(PROOF_RUN) equivalence $(PROOF_COLLAR_KEEP) --gate-patch $(PROOF_CASES)/bank4_read_pending_dropped.patch \
	  --tie-low scan_en --engine pdr --depth 1 --timeout 120 --work $(PROOF_BUILD)/read_pending_bad > $(PROOF_BUILD)/read_pending_bad.log; \
	  status=$$?; cat $(PROOF_BUILD)/read_pending_bad.log; test $$status -eq 1
	grep -q "was asserted in frame" $(PROOF_BUILD)/read_pending_bad.log
