source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/spares.tcl
if {$::env(AREA_RECOVERY)} {
    source $::env(FLOW_DIR)/ties.tcl
}

# The stock detailed placement step reads the platform's wire RC again.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# The stock placement step repairs only slew and load. Setup is repaired here too, at the slow
# corner with placement parasitics, so the placed database is judged as the tree will find it.
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,buffer"
join_copy_fences
detailed_placement
check_placement -verbose

# SUPPLIES
# Repair and scan buffers are added after the grid was connected.
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
