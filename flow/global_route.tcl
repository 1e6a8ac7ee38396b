source $::env(FLOW_DIR)/setup.tcl

# The layer adjustments are read again here, so that a change to them needs no new floorplan.
source $::env(FASTROUTE_TCL)

# CLOCK NET RULES
# The tree builder gives its nets a double-spacing rule. With overflow left over the data column,
# the global router drops that rule from one clock net at a time and routes the whole design again
# for each, which ran for over 30 minutes without an end. The rules are taken off here at once.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ORFS routes again incrementally after power recovery without -allow_congestion, which stops the
# step on the overflow that the first route reported and kept. Every call here allows it.
rename global_route global_route_stock
proc global_route {args} {
    global_route_stock -allow_congestion {*}$args
}
