source $::env(FLOW_DIR)/setup.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# TIMING OF THE ROUTED LAYOUT
# Repair until now saw placement and global-route parasitics. This step reads the routed wires,
# repairs what they show, and routes the changed nets again.
proc routed_timing {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_closure.spef
    write_spef $spef
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}

set_propagated_clock [all_clocks]
routed_timing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 0.0 && $hold >= 0.0} {
    puts "closure: nothing to repair"
    return
}

# REPAIR
# Repair estimates the nets that it changes from placement.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose

# ROUTING AGAIN
# Wires that only some nets lost left others ending off their moved pins (DRT-1010), so every
# signal and clock net is routed again in detail on the new global routes. The diodes of the
# antenna rounds stay. Another round here stopped the router on the congested guides that its
# incremental route left (DRT-0352).
global_connect
global_route -allow_congestion
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_closure_drc.rpt -or_seed 1 -verbose 1

routed_timing
