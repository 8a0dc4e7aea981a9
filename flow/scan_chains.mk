# Scan chain descriptions traced from the routed databases, kept in doc/ for hand-off and read by the scan shift simulation

SCAN_CHAINS = openroad -python -exit -no_init -threads 1 scripts/scan_chains.py
# the scan flops' functions, both threshold flavours
SCAN_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
SCAN_SLICE_ODB ?= build/hlu_slice/6_final.odb
SCAN_TOP_ODB ?= build/hlu_top/6_final.odb
SCAN_SLICE_CHAINS ?= doc/scan_chains_hlu_slice.txt
SCAN_TOP_CHAINS ?= doc/scan_chains_hlu_top.txt
SCAN_CHAINS_BUILD ?= build/scan_chains

# the chain and flop at which the altered copies cut the chain or close a ring, and the chain
# that the altered description turns, with the one that it makes a flop short
SCAN_ALTER_CHAIN = 5
SCAN_ALTER_POSITION = 100
SCAN_ALTER_SHORT_CHAIN = 9

.PHONY: scan-chains scan-chains-slice scan-chains-top scan-chains-altered

scan-chains: scan-chains-slice scan-chains-top

# The databases are not prerequisites, so these targets never start the flow.
scan-chains-slice:
	$(SCAN_CHAINS) $(SCAN_SLICE_ODB) --liberty $(SCAN_LIBERTY) --shift-constraints constraints/hlu_slice_shift.sdc --shift-enable scan_en --output $(SCAN_SLICE_CHAINS)

# the top's chains count through the slices' chains, so the slice database is read too
scan-chains-top:
	$(SCAN_CHAINS) $(SCAN_TOP_ODB) --liberty $(SCAN_LIBERTY) --slice-database $(SCAN_SLICE_ODB) --shift-constraints constraints/hlu_top_shift.sdc --shift-enable scan_en \
	  --output $(SCAN_TOP_CHAINS)

# Must fail: the tracer on a slice chain cut or closed into a ring in memory, on a chain whose
# scan_in also drives a flop's D input, and with a scan flop whose function reads SI while SE is 0
# (the proof behind the top's setup false path from scan_in), and the scan shift
# simulation on a description with one chain's polarity turned and another chain a flop short.
scan-chains-altered:
	@mkdir -p $(SCAN_CHAINS_BUILD)
	set -o pipefail; ! $(SCAN_CHAINS) $(SCAN_SLICE_ODB) --liberty $(SCAN_LIBERTY) --shift-constraints constraints/hlu_slice_shift.sdc --shift-enable scan_en \
	  --output $(SCAN_CHAINS_BUILD)/break.txt --alter break --alter-chain $(SCAN_ALTER_CHAIN) --alter-position $(SCAN_ALTER_POSITION) \
	  | tee $(SCAN_CHAINS_BUILD)/break.log
	grep -q "^FAIL  hlu_slice chain $(SCAN_ALTER_CHAIN): after $(SCAN_ALTER_POSITION) flops, net .* reaches nothing" $(SCAN_CHAINS_BUILD)/break.log
	set -o pipefail; ! $(SCAN_CHAINS) $(SCAN_SLICE_ODB) --liberty $(SCAN_LIBERTY) --shift-constraints constraints/hlu_slice_shift.sdc --shift-enable scan_en \
	  --output $(SCAN_CHAINS_BUILD)/ring.txt --alter ring --alter-chain $(SCAN_ALTER_CHAIN) --alter-position $(SCAN_ALTER_POSITION) \
	  | tee $(SCAN_CHAINS_BUILD)/ring.log
	grep -q "^FAIL  hlu_slice: 101 scan flops on no chain" $(SCAN_CHAINS_BUILD)/ring.log
	set -o pipefail; ! $(SCAN_CHAINS) $(SCAN_SLICE_ODB) --liberty $(SCAN_LIBERTY) --shift-constraints constraints/hlu_slice_shift.sdc --shift-enable scan_en \
	  --output $(SCAN_CHAINS_BUILD)/tap.txt --alter tap --alter-chain $(SCAN_ALTER_CHAIN) --alter-position $(SCAN_ALTER_POSITION) \
	  | tee $(SCAN_CHAINS_BUILD)/tap.log
	grep -q "^FAIL  hlu_slice chain $(SCAN_ALTER_CHAIN): scan_in\[$(SCAN_ALTER_CHAIN)\] reaches .*/D besides the chain" $(SCAN_CHAINS_BUILD)/tap.log
	sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!SI)"/' \
	  $(firstword $(SCAN_LIBERTY)) >$(SCAN_CHAINS_BUILD)/seq_si_always.lib
	set -o pipefail; ! $(SCAN_CHAINS) $(SCAN_SLICE_ODB) --liberty $(SCAN_CHAINS_BUILD)/seq_si_always.lib $(lastword $(SCAN_LIBERTY)) \
	  --shift-constraints constraints/hlu_slice_shift.sdc --shift-enable scan_en --output $(SCAN_CHAINS_BUILD)/function.txt | tee $(SCAN_CHAINS_BUILD)/function.log
	grep -q '^FAIL  hlu_slice: SDFH.* next_state "(!D \* !SE) + (!SI)" depends on SI with SE at 0' $(SCAN_CHAINS_BUILD)/function.log
	test ! -e $(SCAN_CHAINS_BUILD)/break.txt && test ! -e $(SCAN_CHAINS_BUILD)/ring.txt
	test ! -e $(SCAN_CHAINS_BUILD)/tap.txt && test ! -e $(SCAN_CHAINS_BUILD)/function.txt
	python3 scripts/scan_shift.py alter --chains $(SCAN_SLICE_CHAINS) --invert $(SCAN_ALTER_CHAIN) --shorten $(SCAN_ALTER_SHORT_CHAIN) \
	  --output $(SCAN_CHAINS_BUILD)/scan_chains_hlu_slice_altered.txt
	set -o pipefail; ! python3 scripts/scan_shift.py check --level slice --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_CHAINS_BUILD)/scan_chains_hlu_slice_altered.txt --work $(SCAN_CHAINS_BUILD)/sim | tee $(SCAN_CHAINS_BUILD)/sim.log
	grep -Eq "^FAIL  hlu_slice chain $(SCAN_ALTER_CHAIN): scan_out (true|inverted) in the netlist, (true|inverted) described" $(SCAN_CHAINS_BUILD)/sim.log
	grep -Eq "^FAIL  hlu_slice chain $(SCAN_ALTER_SHORT_CHAIN): [0-9]+ flops in the netlist, [0-9]+ described" $(SCAN_CHAINS_BUILD)/sim.log
	grep -Eq "^FAIL  chain $(SCAN_ALTER_CHAIN): scan_out returns the bits (true|inverted), (true|inverted) described" $(SCAN_CHAINS_BUILD)/sim.log
	grep -Eq "^FAIL  chain $(SCAN_ALTER_SHORT_CHAIN): first bit at scan_out after [0-9]+ cycles, [0-9]+ described" $(SCAN_CHAINS_BUILD)/sim.log
	@echo "scan-chains-altered: the tracer rejects the cut, the ring, the tapped scan_in and the altered function, and the simulation the altered description, as they must"
