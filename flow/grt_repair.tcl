# REPAIR ON THE GLOBAL ROUTES
# Run 033's sign-off found its worst paths behind small gates that drive long routed wires: a
# nor3_1 in the configuration corridor drove 0.327 pF to the mouth of pair 3 (-5.66 ns), and a
# voter's a21oi_2 0.422 pF along channel 3 (-3.33 ns), with 258 slew and 109 load pins over the
# limits. The placement estimate after the tree saw none of it (-0.13 ns for the whole design),
# since the routes go round the SRAMs through the channel mouths, and the Steiner estimate goes
# straight. The global routes of the same base read 554 slew and 158 load pins over. On the
# extracted wires, electrical repair took setup from -5.66 to -3.33 ns with 249 buffers and
# sizing to -1.70 ns (run 033, closure trials), but that repair then had to be routed on a
# routed database, which never ended clean.
#
# This step repairs on the global routes instead, ahead of the first detailed route:
#   1. nets that reach two enclosed areas get their mouth buffers first, so that repair sees the
#      nets as they will be routed (flow/mouth_buffers.tcl runs again before detailed routing for
#      any net that repair leaves across two areas);
#   2. bare scan ports get their buffers;
#   3. electrical repair (slew, load and fanout, with margins) and setup repair by sizing and pin
#      swaps only, then hold, on the global-route estimate with the fitted RC;
#   4. legalization with the mouth fences dissolved, an incremental global route, and hold repair
#      again on the legalized cells.
# Run 024 repaired timing at global route with buffering too, which crowded the channel mouths
# (591 global-route cells over capacity) and stalled detailed routing. Sizing adds no net, and the
# electrical repair adds a buffer only where a net breaks a limit.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
set block [ord::get_db_block]

proc grt_repair_report {label} {
    estimate_parasitics -global_routing
    puts [format "grt repair, %s: setup WNS %.3f ns, TNS %.1f ns, %d endpoints, hold WNS %.3f ns, slew %d, load %d, fanout %d pins over" \
        $label [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
        [sta::endpoint_violation_count max] [expr {1e9 * [sta::worst_slack_cmd min]}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

set_propagated_clock [all_clocks]
grt_repair_report "start"

# 1. Mouth buffers.
source $::env(FLOW_DIR)/mouth_buffers.tcl

# 2. Scan port buffers. The incremental route must be open before nets are made, or legalization
# marks a net that the global router does not know (a crash in addDirtyNet).
global_route -start_incremental
set port_nets [buffer_scan_ports]
puts "grt repair: [expr {[llength $port_nets] / 2}] scan port buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_buffers.rpt
grt_repair_report "after mouth and port buffers"

# 3. Repair. The kit's Liberty holds every net to a fanout of 8, which repair sees only from the
# SDC.
# The buffers above were connected in the database, which leaves the estimator with nets marked
# invalid, and repair then stops (EST-0104). An estimate from the global routes keeps that mark;
# one from the placement clears it, and the global routes are estimated again after it.
mouth_fences_aside
set_max_fanout 8 [current_design]
estimate_parasitics -placement
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
puts "grt repair: repair_design added [expr {[llength [$block getInsts]] - $cells_before}] cells"
join_copy_fences
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
grt_repair_report "after electrical repair"

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "grt repair: timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
join_copy_fences
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
grt_repair_report "after sizing and hold"

# Legalization moved the sized cells by up to 59 um and left hold at -0.077 ns (run 034), so hold
# is repaired once more on the legalized cells.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "grt repair: second hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
join_copy_fences
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt
grt_repair_report "after the second hold repair"
report_design_area

source $::env(FLOW_DIR)/antennas.tcl
