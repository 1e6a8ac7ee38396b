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

# CLOCK TRIM
# Latency balancing in the tree stage works on the placement estimate. In run 042 five leaves of
# clk_core_east1 (controller copies and select registers) came out 0.2 ns later than every other
# register once routed, behind a chain of three single-load delay buffers that the balancing had
# put there: 0.499 ns of clk_core spread at the slow corner against our 0.45 ns. Each closure
# round, on the extracted wires, looks at the latest clk_core register. A delay buffer of the tree
# balancing (clock_delay_*) or of the tree builder (delaybuf_*) on its clock path that drives one
# load is taken out, its load joining its input net, where the spread at the slow corner, worked
# out from the buffer's own delay over the registers below it, comes out at least 10 ps narrower.
# The nearest such buffer to the register goes first, one at a time, at most steps of them, until
# the spread is within target. retime is called with the nets edited so far, and must bring the
# timing up to date. Returns the edited nets.
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set out [expr {[[$inst getMaster] isSequential] ? "NULL" : [$inst getFirstOutput]}]
            if {$out ne "NULL" && $out ne "" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            } else {
                dict set sinks [$inst getName] 1
            }
        }
    }
    return $sinks
}

proc clock_trim {clock target steps retime} {
    set edited {}
    set pins [clock_registers $clock]
    for {set step 0} {$step < $steps} {incr step} {
        set arrivals {}
        foreach pin $pins {
            dict set arrivals $pin [get_property $pin arrival_max_rise]
        }
        set ranked [lsort -real -stride 2 -index 1 $arrivals]
        set earliest [lindex $ranked 1]
        lassign [lrange $ranked end-1 end] latest_pin latest
        set skew [expr {$latest - $earliest}]
        puts [format "clock trim: %s spread %.3f ns, latest %s" $clock $skew [get_full_name $latest_pin]]
        if {$skew <= $target} break

        # Single-load delay buffers on the latest register's clock path, nearest first.
        set candidates {}
        set net [[sta::sta_to_db_pin $latest_pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} break
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
            if {[regexp {^(clock_delay_|delaybuf_)} [$inst getName]] && [llength [lsearch -all -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 1} {
                lappend candidates $inst
            }
            set net [[$inst findITerm A] getNet]
        }
        set done 0
        foreach inst $candidates {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
                             [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            set below [clock_sinks_below $output]
            set inside_late -1e9
            set inside_early 1e9
            set outside_late -1e9
            set outside_early 1e9
            dict for {pin time} $arrivals {
                if {[dict exists $below [[sta::sta_to_db_inst [$pin instance]] getName]]} {
                    set inside_late [expr {max($inside_late, $time - $delay)}]
                    set inside_early [expr {min($inside_early, $time - $delay)}]
                } else {
                    set outside_late [expr {max($outside_late, $time)}]
                    set outside_early [expr {min($outside_early, $time)}]
                }
            }
            set new_skew [expr {max($inside_late, $outside_late) - min($inside_early, $outside_early)}]
            if {$new_skew > $skew - 0.010} continue
            puts [format "clock trim: %s (%.3f ns) out, %d registers below, spread %.3f ns expected" \
                [$inst getName] $delay [dict size $below] $new_skew]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input
            }
            lappend edited [$input getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set done 1
            break
        }
        if {!$done} break
        {*}$retime [lsort -unique $edited]
    }
    return [lsort -unique $edited]
}
