# TREE SIZES
# The tree builder takes the largest buffer of its list at every level. A leaf buffer (one that
# drives no other buffer) becomes the smallest one whose loads see at most the sizing slew at the
# slow corner on the placement estimate and whose registers' mean rising arrival (through any
# clock gate it drives) stays below the balancing target, the latest subtree mean before sizing.
# The early leaves thereby come toward the target, which leaves less to balance after, and the
# target does not move. No buffer grows. The trunk is 15 to 19 buffers deep, and buf_4 throughout
# added about 1 ns of insertion on run 040's tree, so it keeps its size. The sizing slew stays
# below sign-off's clock slew limit, since the routed wires read a little heavier.
set block [ord::get_db_block]
set sizing_slew $::env(CLOCK_SIZING_SLEW)
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source $::env(FLOW_DIR)/clock_guard.tcl

# Register clock pins behind a net, through clock gates and buffers, each with its group: the
# leaf buffer or clock gate that drives it, the finest group that the balancing takes.
proc register_pins {net} {
    set pins {}
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
        } else {
            lappend pins [list $iterm [$driver getName]]
            continue
        }
        if {$output ne "NULL"} {
            lappend pins {*}[register_pins $output]
        }
    }
    return $pins
}

# Latest mean rising arrival of clk_core over the register groups behind a leaf, in ns, or
# nothing for another clock. The balancing takes each clock gate's registers as a group.
proc leaf_arrival {registers} {
    sta::find_timing
    set groups {}
    foreach entry $registers {
        lassign $entry iterm group
        set paths [[lindex [[get_pins [$iterm getName]] vertices] 0] path_iterator rise max]
        set latest ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ clk_core \^} [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
                set latest [$path arrival]
            }
        }
        $paths finish
        if {$latest ne ""} {
            dict lappend groups $group [expr {$latest * 1e9}]
        }
    }
    if {![dict size $groups]} {
        return ""
    }
    set worst 0.0
    dict for {group times} $groups {
        set worst [expr {max($worst, [tcl::mathop::+ {*}$times] / [llength $times])}]
    }
    return $worst
}

# DUMMY LOADS
# The tree builder hangs inverters without a load on some leaves to even out their delays. The
# sizing and the latency balancing below do that work, so they go.
set dummies 0
foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
    odb::dbInst_destroy $inst
    incr dummies
}
puts "dummy clock loads removed: $dummies"

# LEAVES
set leaf_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        dict set leaf_buffers $inst [list $net [register_pins $net]]
    }
}
estimate_parasitics -placement
set balance_target [tcl::mathfunc::max {*}[dict values [subtree_means subtree]]]
puts [format "leaf sizing: balancing target %.3f ns before sizing" $balance_target]

proc leaf_area {buffers} {
    set area 0.0
    foreach inst [dict keys $buffers] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# SIZING
# Two passes, so that each leaf sees its siblings' new sizes on the net above.
set area_before [leaf_area $leaf_buffers]
foreach pass {1 2} {
    dict for {inst entry} $leaf_buffers {
        lassign $entry net registers
        set original [$inst getMaster]
        set fitted 0
        set sizes [lrange $leaf_sizes 0 [lsearch $leaf_sizes [$original getName]]]
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[load_slew $net] > $sizing_slew} continue
            set arrival [leaf_arrival $registers]
            if {$arrival eq "" || $arrival <= $balance_target - 0.05} {
                set fitted 1
                break
            }
        }
        if {!$fitted} {
            $inst swapMaster $original
        }
    }
}

# LEVEL ABOVE THE LEAVES
# A buf_8 that drives only leaves and sinks may become buf_4 under the same bounds.
set second_level {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $leaf_buffers $inst] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    set above_leaves 1
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] && ![dict exists $leaf_buffers $load]} {
            set above_leaves 0
        }
    }
    if {$above_leaves} {
        dict set second_level $inst [list $net [register_pins $net]]
    }
}
set downsized 0
dict for {inst entry} $second_level {
    lassign $entry net registers
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    set arrival [leaf_arrival $registers]
    if {[load_slew $net] <= $sizing_slew && ($arrival eq "" || $arrival <= $balance_target - 0.05)} {
        incr downsized
    } else {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
}
puts "buffers above the leaves: [dict size $second_level], $downsized to buf_4"

# DELAY BUFFERS
# The tree builder's own delay buffers (buf_8 with one load) delay the early branches. As buf_4
# they delay them a little more, which the balancing then finds. The incremental arrivals above
# drift from a fresh estimate, so this step is judged on one: it is undone if the latest subtree
# mean rises by more than 0.15 ns.
estimate_parasitics -placement
set latest_before [tcl::mathfunc::max {*}[dict values [subtree_means subtree]]]
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        lappend delay_buffers $inst
    }
}
estimate_parasitics -placement
set latest_after [tcl::mathfunc::max {*}[dict values [subtree_means subtree]]]
if {$latest_after > $latest_before + 0.15} {
    foreach inst $delay_buffers {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
    puts [format "delay buffers kept at buf_8: the latest subtree mean would rise from %.3f to %.3f ns" $latest_before $latest_after]
} else {
    puts [format "delay buffers: %d to buf_4, latest subtree mean %.3f to %.3f ns" [llength $delay_buffers] $latest_before $latest_after]
}

set counts {}
foreach inst [dict keys $leaf_buffers] {
    dict incr counts [[$inst getMaster] getName]
}
puts [format "leaf buffers: %d, %.0f um2 before and %.0f um2 after sizing to %.2f ns (%s)" \
    [dict size $leaf_buffers] $area_before [leaf_area $leaf_buffers] $sizing_slew $counts]
detailed_placement
estimate_parasitics -placement
report_clock_skew
