# Early drop of the top on the placed top with the sign-off bump map, and the grid's rail check

# Typical corner and supply, as sign-off reads the drop, with M8 and M9 at sign-off's resistance.
# At this input activity the placed top's own cells draw 8.9 mW, against 8.4 mW from the workload
# on the routed top. Each feed point drives the M9 within a square of TOP_IR_FEED_SIZE um.
export TOP_IR_ODB ?= $(TOP_BUILD)/3_place.odb
export TOP_IR_SUPPLY = 0.70
export TOP_IR_M8_M9_RESISTANCE = 0.01
export TOP_IR_ACTIVITY = 0.5
export TOP_IR_FEED_SIZE = 1.0
export TOP_IR_LIMITS = signoff/hlu_top.limits.toml
export TOP_IR_SLICE_FIGURES = runs/signoff.csv
export TOP_IR_NAME = ir_early

# bad inputs: a bump map without the bumps over slice 3, and a grid without its rail ties
TOP_IR_BAD_BUMPS = $(TOP_BUILD)/hlu_top_bumps_bad.toml
TOP_IR_BAD_OMIT = 390 514
TOP_GRID_BAD = $(TOP_BUILD)/grid_bad

.PHONY: top-ir-early top-ir-early-bad top-grid-bad

top-ir-early: $(TOP_IR_ODB) $(TOP_BUMP_FILE) flow/top/ir_early.tcl
	@mkdir -p $(TOP_LOG)
	$(TOP_OPENROAD) -log $(TOP_LOG)/ir_early.log flow/top/ir_early.tcl

top-ir-early-bad: $(TOP_IR_ODB) $(TOP_BUILD)/2_floorplan.odb flow/top/bumps.py flow/top/ir_early.tcl
	@mkdir -p $(TOP_LOG)
	rm -f $(TOP_IR_BAD_BUMPS) $(TOP_LOG)/ir_early_bad.rpt
	TOP_BUMP_FILE=$(TOP_IR_BAD_BUMPS) TOP_BUMP_OMIT="$(TOP_IR_BAD_OMIT)" $(TOP_ODB_PYTHON) flow/top/bumps.py
	@if TOP_BUMP_FILE=$(TOP_IR_BAD_BUMPS) TOP_IR_NAME=ir_early_bad \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/ir_early_bad.log flow/top/ir_early.tcl; then \
	  echo "top-ir-early-bad: the check passed a bump map without the bumps from x $(TOP_IR_BAD_OMIT) um"; exit 1; \
	fi
	grep "early drop above" $(TOP_LOG)/ir_early_bad.rpt

top-grid-bad: $(TOP_BUILD)/2_1_floorplan.odb flow/top/power.tcl
	@mkdir -p $(TOP_GRID_BAD)/logs
	rm -f $(TOP_GRID_BAD)/logs/2_2_power.log
	ln -sf $(abspath $(TOP_BUILD)/2_1_floorplan.odb) $(TOP_GRID_BAD)/2_1_floorplan.odb
	@if TOP_BUILD=$(TOP_GRID_BAD) TOP_RAIL_TIES=0 \
	  $(TOP_OPENROAD) -log $(TOP_GRID_BAD)/logs/2_2_power.log flow/top/power.tcl; then \
	  echo "top-grid-bad: the rail check passed a grid without its rail ties"; exit 1; \
	fi
	grep "no feed from x" $(TOP_GRID_BAD)/logs/2_2_power.log
