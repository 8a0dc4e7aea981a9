# Loader slice ECO settings: setup and hold margins on the routed slice, in ps; they cover the
# change of routing that follows the edits
export SLICE_ECO_SETUP_MARGIN = 10
export SLICE_ECO_HOLD_MARGIN = 5
