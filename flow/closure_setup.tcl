source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::eco_fresh_routes 1
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FLOW_DIR)/sizing.tcl
set ::sizing_tag closure
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# SETUP ROUND ON THE ROUTED CLOSURE
# The last closure round times the nets that it routes again on the placement estimate. In run
# 043 it read +0.03 ns before its route and sign-off then read -0.010 ns on one crossbar endpoint,
# where the rerouted staging fan-out took more wire than estimated. This round reads the extraction
# of the routed result, sizes the buffers and inverters of paths within 0.05 ns of failing, and
# routes only their nets again.
set setup_margin 0.05
read_extracted $::env(RESULTS_DIR)/6_final
set worst [worst_setup]
puts [format "closure: worst setup slack %.3f ns on the routed closure" [expr {$worst * 1e9}]]

# The sizes are chosen first and set back, since the timing engine stopped on an internal
# assertion when queried with the fillers out (eco_begin removes them).
set block [ord::get_db_block]
set setup_sizes {}
foreach name [size_setup_paths $setup_margin 30] {
    dict set setup_sizes $name [[[$block findInst $name] getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min
dict for {name master} $::setup_originals {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "closure: [dict size $setup_sizes] cells sized for setup"
if {![dict size $setup_sizes]} {
    exit
}

eco_begin
dict for {name master} $setup_sizes {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
eco_finish_released closure_setup
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
