# Slice timing view of one corner for the top, from the routed slice

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(SLICE_VIEW_CORNER)
source $::env(ASAP7)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env(SLICE_VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(SLICE_SRAM_LIB)

read_db $::env(SLICE_BUILD)/6_final.odb
read_sdc constraints/hlu_slice_views.sdc
read_spef -corner $corner $::env(SLICE_BUILD)/5_2_eco.spef
report_parasitic_annotation

# The view's arcs start at the clock pin, so the source latency stays out of the model.
set_clock_latency -source 0 [all_clocks]

# clock latency that the top's tree balances against
report_clock_latency
write_timing_model -scene $corner -library_name hlu_slice_$corner -cell_name hlu_slice \
  $::env(SLICE_BUILD)/hlu_slice_$corner.lib
