proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# SLEW GUARD
# Balancing, repair and the cells that move after the tree change the loads of the sized buffers.
# A tree buffer whose loads see more than the guard slew at the slow corner, on the parasitics
# at hand, grows a size until they do not: before the tree stage's last legalization, and again
# on the extracted wires in the last closure round (in run 042 the registers of the select fence
# spread after the tree, and a buf_1 leaf read 164 ps at the typical corner once routed).
proc clock_slew_guard {} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set grown 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set inst [$driver getInst]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < 0} continue
        while {[load_slew $net] > $::env(CLOCK_GUARD_SLEW) && $index < [llength $sizes] - 1} {
            incr index
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
            incr grown
        }
    }
    puts "clock slew guard: $grown size steps"
}
