# Loader slice finishing settings

# last misses mended by SLVT twins on the routed slice: the latest clock arrival of a port
# register against the mean (the limit is 5% of the period, 45.45 ps), and the hold margin at
# input ports and through every cell swapped on a data path, both in ps
export SLICE_VT_SKEW_LIMIT = 43
export SLICE_VT_HOLD_MARGIN = 8
# setup target of the data-path swaps at the slow corner, in ps
export SLICE_VT_SETUP_TARGET = 5

# fillers for both flavours of row
export SLICE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# streaming
export SLICE_LYT = $(ASAP7)/KLayout/asap7.lyt
export SLICE_CELL_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLICE_GDS_ALLOW_EMPTY = fakeram7_.*
