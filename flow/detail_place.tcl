# Before the stock detailed placement: the cells that repair added inside a fence join it
# (join_fences in flow/setup.tcl, which wraps detailed_placement).
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spine_room.tcl

# The placement repair put its buffers where the nets needed them.
make_spine_room 0.30 0
