# Register checks in every mode: shift must time every register data pin that func times, at both levels

REGISTER_CHECKS = python3 scripts/register_checks.py
REGISTER_CHECKS_BUILD = build/register_checks
REGISTER_CHECKS_SLICE = --config signoff/hlu_slice.toml --design $(SLICE_BUILD)/3_place.odb \
  --liberty $(SLICE_LVT_SLOW) $(SLICE_SLVT_SLOW) $(SLICE_SRAM_LIB)
REGISTER_CHECKS_TOP = --config signoff/hlu_top.toml --design $(TOP_BUILD)/1_synth.v --top $(TOP_DESIGN) \
  --liberty $(TOP_LVT_SLOW) $(TOP_SLVT_SLOW)

.PHONY: register-checks register-checks-altered

register-checks: $(SLICE_BUILD)/3_place.odb $(TOP_BUILD)/1_synth.v
	$(REGISTER_CHECKS) $(REGISTER_CHECKS_SLICE) --out $(REGISTER_CHECKS_BUILD)/hlu_slice
	$(REGISTER_CHECKS) $(REGISTER_CHECKS_TOP) --out $(REGISTER_CHECKS_BUILD)/hlu_top

# Must fail at both levels: shift with scan_en held at 1 on the port, which stops the clock at
# every clock gate
register-checks-altered: $(SLICE_BUILD)/3_place.odb $(TOP_BUILD)/1_synth.v
	set -o pipefail; ! $(REGISTER_CHECKS) $(REGISTER_CHECKS_SLICE) --extra shift=tests/cases/register_checks/scan_en_held.sdc \
	  --out $(REGISTER_CHECKS_BUILD)/hlu_slice_altered | tee $(REGISTER_CHECKS_BUILD)/hlu_slice_altered.log
	grep -q "^FAIL  shift times [0-9]* register data pins with both, func [0-9]*" $(REGISTER_CHECKS_BUILD)/hlu_slice_altered.log
	set -o pipefail; ! $(REGISTER_CHECKS) $(REGISTER_CHECKS_TOP) --extra shift=tests/cases/register_checks/scan_en_held.sdc \
	  --out $(REGISTER_CHECKS_BUILD)/hlu_top_altered | tee $(REGISTER_CHECKS_BUILD)/hlu_top_altered.log
	grep -q "^FAIL  shift times [0-9]* register data pins with both, func [0-9]*" $(REGISTER_CHECKS_BUILD)/hlu_top_altered.log
