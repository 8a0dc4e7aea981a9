# Top clock tree settings; kept apart from the flow's other settings, so that a change here redoes
# only the tree stages

# The trunk: one buffer type at every node, repeater, region tap and delay chain, so that every
# clock path of the top and every slice's clock pin scale alike between the corners. Its repeaters
# stand at most this far apart on a line this high in the spine, in um.
export TOP_CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_CTS_TRUNK_SPACING = 70
export TOP_CTS_TRUNK_Y = 7.5

# the top's registers in regions of equal width along the spine (a power of two), each behind a
# tap, with the trees below the taps built by the tree builder from these buffers
export TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_CTS_REGIONS = 16

# Delay chains of the trunk's buffer hold each region back behind the slices: the delay of one
# such buffer, averaged over both corners, in ps, the room that the regions leave beyond the
# latest slice register, in buffers, for the slices' own chains, how far a slice's latest register
# leads the top's mean, in ps averaged over the corners, and the rounds of correction.
export TOP_CTS_REGION_BUFFER_DELAY = 14
export TOP_CTS_REGION_DELAY = 2
export TOP_CTS_SLICE_BUFFER_DELAY = 14
export TOP_CTS_SLICE_LEAD = 5
export TOP_CTS_SLICE_ROUNDS = 5
