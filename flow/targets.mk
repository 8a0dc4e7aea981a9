# Specification targets that signoff does not measure

TARGETS_BUILD = build/targets
TARGETS_CHECK = openroad -python -exit -no_init -threads 1 scripts/check_targets.py
TARGETS_SLICE_DB ?= build/hlu_slice/6_final.odb
TARGETS_TOP_DB ?= build/hlu_top/6_final.odb
TARGETS_SLICE_REPORT ?= build/signoff/hlu_slice/report.json
TARGETS_TOP_REPORT ?= build/signoff/hlu_top/report.json
TARGETS_INPUTS = --slice $(TARGETS_SLICE_DB) --top $(TARGETS_TOP_DB) --slice-report $(TARGETS_SLICE_REPORT) --top-report $(TARGETS_TOP_REPORT)

.PHONY: targets targets-slice targets-top targets-ir targets-altered

# The inputs are not prerequisites, so these targets never start the flow; a missing input fails the check.
targets:
	$(TARGETS_CHECK) $(TARGETS_INPUTS)

targets-slice targets-top targets-ir: targets-%:
	$(TARGETS_CHECK) $(TARGETS_INPUTS) --only $*

# Each alteration must turn its sub-check from pass on the inputs as they are to FAIL on the altered copy.
define targets_altered
.PHONY: targets-altered-$(1)
targets-altered: targets-altered-$(1)
targets-altered-$(1):
	@mkdir -p $(TARGETS_BUILD)
	$(TARGETS_CHECK) $(TARGETS_INPUTS) --only $(2) > $(TARGETS_BUILD)/$(1).clean.log 2>&1 || true
	@grep '^pass  $(3):' $(TARGETS_BUILD)/$(1).clean.log || { grep -E '^(pass|FAIL) ' $(TARGETS_BUILD)/$(1).clean.log; \
		echo "$(3) does not pass on the inputs as they are, so altering them shows nothing"; exit 1; }
	! $(TARGETS_CHECK) $(TARGETS_INPUTS) --only $(2) --alter $(1) > $(TARGETS_BUILD)/$(1).log 2>&1
	@grep '^FAIL  $(3):' $(TARGETS_BUILD)/$(1).log
endef

$(eval $(call targets_altered,utilization-high,slice,slice utilization))
$(eval $(call targets_altered,utilization-low,slice,slice utilization))
$(eval $(call targets_altered,slice-slvt,slice,slice SLVT share))
$(eval $(call targets_altered,row,top,slice row))
$(eval $(call targets_altered,channel,top,channels))
$(eval $(call targets_altered,north-edge,top,north edge))
$(eval $(call targets_altered,core-link,top,core links))
$(eval $(call targets_altered,top-slvt,top,top SLVT share))
$(eval $(call targets_altered,ir-over,ir,IR sum VDD))
$(eval $(call targets_altered,ir-missing,ir,IR sum VSS))
$(eval $(call targets_altered,ir-figure,ir,IR reports))
