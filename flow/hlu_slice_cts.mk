# Loader slice clock tree settings

# clock tree
export SLICE_CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export SLICE_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SLICE_CTS_BANK_BUFFER = BUFx4_ASAP7_75t_L
# banks clocked ahead of their collars, in ps at the fast corner
export SLICE_CTS_BANK_OFFSET = 40

# timing repair margins in ps
export SLICE_SETUP_MARGIN = 0
export SLICE_HOLD_MARGIN = 10
export SLICE_HOLD_CELLS = HB*_ASAP7_75t_L
export SLICE_HOLD_BUFFER_PERCENT = 25
