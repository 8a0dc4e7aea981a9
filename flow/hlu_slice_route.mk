# Loader slice routing settings

# global route: capacity left free on each layer, set from the congestion report
export SLICE_GRT_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
# no detailed route beyond this much negative slack at global route, in ps
export SLICE_ROUTE_SLACK_LIMIT = 50

# ECO on the routed slice: slew and capacitance margin in percent
export SLICE_ECO_SLEW_MARGIN = 15
