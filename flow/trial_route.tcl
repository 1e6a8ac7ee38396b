source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/3_trial_congestion.rpt
estimate_parasitics -global_routing

# TIMING
# Setup at the slow corner and hold at the fast one, from global-route parasitics.
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $reports/3_trial_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/3_trial_hold.rpt

# CONGESTION BY AREA
# Overflow of the congestion report, summed over the data column (with its channels), the spine,
# the check pair and the east region.
set geometry [floorplan_geometry]
dict with geometry {}
set totals [dict create column 0 spine 0 check_pair 0 east 0]
set report [open $reports/3_trial_congestion.rpt]
set text [read $report]
close $report
foreach {match overflow x0 y0 x1 y1} [regexp -all -inline \
        {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $spine_x0} {
        set area column
    } elseif {$x < $spine_x1} {
        set area spine
    } elseif {$y > $core_y1 - $pair_height} {
        set area check_pair
    } else {
        set area east
    }
    dict incr totals $area $overflow
}
puts "Overflow by area: $totals"

orfs_write_db $::env(RESULTS_DIR)/3_6_trial_route.odb
