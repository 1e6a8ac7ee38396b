source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM clock pin joins its channel's branch at the branch root, ahead of the subtree that the
# tree builder made for the capture registers and their gates. The SRAM is then clocked early
# against its capture registers (useful skew on the read path, 5.15 to 5.46 ns at the slow corner)
# and against the registers that drive its inputs, which helps hold there.
set areas [enclosed_areas]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$pin getAvgXY] ok x y
    set area [area_of $areas [microns $x] [microns $y]]
    set branch [$block findNet clk_core_$area]
    if {$branch eq "NULL"} {
        error "no clock branch for [$inst getName] in $area"
    }
    $pin connect $branch
    puts "[$inst getName]/A_CLK on clk_core_$area"
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now, so the
# constraints are read again with the tree built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# REPAIR
repair_timing_helper
join_copy_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
