# Procedures of the closure on the extracted wires (flow/closure.tcl), which the trial repair on the
# global routes of run 034 (commit ce246fc) used as well.

# SCAN PORT BUFFERS
# The chains reach the scan ports after the flow has buffered its ports, so a chain's first or
# last flop can sit on the port itself. Such a port gets a buffer beside its pin. Returns the
# names of the nets that changed.
proc buffer_scan_ports {} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
    set core [$block getCoreArea]
    set count 0
    while {[$block findInst port_buffer_$count] ne "NULL"} {
        incr count
    }
    set edited {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
        set net [$bterm getNet]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            # An antenna diode on the port's net is no logic (sign-off's port check skips it too).
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {($input || [$iterm isOutputSignal]) &&
                    ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue

        # The port keeps its net, whose name is the port's: the netlist writer names a net after
        # it, so a port moved to a new net leaves a wire of the port's name that the buffer
        # drives, which Verilator refuses (ASSIGNIN on scan_in in run 038). The cells move to a
        # new inner net instead.
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$count]
        set inner [odb::dbNet_create $block port_net_$count]
        incr count
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $inner
        }
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend edited [$net getName] [$inner getName]
        puts "port buffer [$buffer getName] on [$bterm getName]"
    }
    return $edited
}

# MOUTH FENCES
# The mouth fences steer global placement, and once placed they are 90 to 96% full, so cells that
# repair adds or sizes up there find no room (run 031). They are dissolved for repair: their
# cells stay where they are and the legalizer places the changed cells at the nearest free sites.
# Put back after repair, with the cells that repair had placed inside them, they were too full for
# the mouth buffers that follow (DPL-0016, run 034), so they stay dissolved. Returns each fence as
# {name boxes members}.
proc mouth_fences_aside {} {
    set block [ord::get_db_block]
    set saved {}
    foreach region [$block getRegions] {
        set name [$region getName]
        if {![string match mouth* $name]} continue
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set members {}
        set group [$block findGroup $name]
        if {$group ne "NULL"} {
            foreach inst [$group getInsts] {
                lappend members [$inst getName]
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        lappend saved [list $name $boxes $members]
        puts "fence $name dissolved ([llength $members] cells)"
    }
    return $saved
}
