# Giewont-HLU loader slice flow settings shared by several stages and by the floorplan check

export SLICE_DESIGN = hlu_slice
export SLICE_BUILD = build/hlu_slice
export SLICE_RTL = $(wildcard rtl/hlu_slice*.sv) rtl/hlu_sram_128x64.sv rtl/hlu_clock_gate.sv
export SLICE_SDC = constraints/hlu_slice_func.sdc constraints/hlu_slice_common.sdc

# kit views, used in place
export ASAP7 = $(FLOW_HOME)/platforms/asap7
export SLICE_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
export SLICE_CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SLICE_SRAM = fakeram7_128x64
export SLICE_SRAM_LEF = $(ASAP7)/lef/fakeram7_128x64.lef
export SLICE_SRAM_LIB = $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
export SLICE_LVT_SLOW = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SLICE_SLVT_SLOW = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export SLICE_LVT_FAST = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
export SLICE_SLVT_FAST = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib

export SLICE_LVT_TYPICAL = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
export SLICE_SLVT_TYPICAL = $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

# DFFHQx4 has no scan twin; the sub-unit cells crowd pin access
export SLICE_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# floorplan targets
export SLICE_FLOOR_UTILIZATION = 56
# cells, taps and macros of the routed slice of the frozen RTL (slice-route-3), in um2
export SLICE_FLOOR_ROUTED_AREA = 7626.3
export SLICE_FLOOR_DIE_LIMIT = 14400
export SLICE_FLOOR_PLACED_UTILIZATION = 50
export SLICE_FLOOR_KEEPOUT = 2.16
export SLICE_FLOOR_PIN_SIDE_KEEPOUT = 5.0
export SLICE_FLOOR_NORTH_PIN_LAYERS = M3 M5
export SLICE_FLOOR_SOUTH_PIN_LAYERS = M3 M5

# taps and power grid straps; pins on M5 keep clear of the straps
export SLICE_TAP_CELL = TAPCELL_ASAP7_75t_L
export SLICE_TAP_DISTANCE = 25
export SLICE_PDN_M5_WIDTH = 0.12
export SLICE_PDN_M5_SPACING = 0.072
export SLICE_PDN_M5_PITCH = 5.4
export SLICE_PDN_M5_OFFSET = 0.6
export SLICE_PDN_M6_WIDTH = 0.288
export SLICE_PDN_M6_SPACING = 0.096
export SLICE_PDN_M6_PITCH = 5.4
export SLICE_PDN_M6_OFFSET = 0.513

# scan and routing targets
export SLICE_SCAN_CHAINS = 16
export SLICE_SCAN_MAX_LENGTH = 400
export SLICE_ROUTE_SIGNAL_LAYERS = M2-M6
export SLICE_ROUTE_CLOCK_LAYERS = M4-M6
