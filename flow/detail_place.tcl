# Before the stock detailed placement: the cells that repair added inside a fence join it
# (join_fences in flow/setup.tcl, which wraps detailed_placement).
source $::env(FLOW_DIR)/setup.tcl
