# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now, so the
# constraints are read again with the tree built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
