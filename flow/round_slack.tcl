# The routed slack of a closure round of ECO 2 on its own extraction, read as the next round reads
# its start (flow/eco_netlist.tcl: sign-off's capacitance scale of 1.12 at the slow corner and 0.88
# at the fast one). Writes the worst setup and hold slack in ns to round_slack.txt in the round's
# results folder, for make eco2's rounds to end at the first round that meets both.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/eco_netlist.tcl
set_propagated_clock [all_clocks]
read_extracted $::env(RESULTS_DIR)/6_final
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "round_slack: no slack read ($setup, $hold)"
}
set listing [open $::env(RESULTS_DIR)/round_slack.txt w]
puts $listing [format "setup %.3f hold %.3f" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
close $listing
puts "round_slack: [format "setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]"
