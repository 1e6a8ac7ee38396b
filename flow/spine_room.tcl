source $::env(FLOW_DIR)/setup.tcl

# EAST UNITS OUT OF THE SPINE
# The placer pulls the staging registers of the first groups, and a few gearbox cells, into the
# foot of the spine, toward the clock and reset pins there: about 90 flops, which filled its
# windows to 78% once the clock tree had joined them (run 039). They belong to the east region.
# Each such cell moves east of the spine, its offset from the spine's west edge halved, so the
# cells keep their order, and detailed placement legalizes them.
proc east_units_out {} {
    set block [ord::get_db_block]
    set geometry [floorplan_geometry]
    dict with geometry {}
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_(staging|xbar|gearbox)\.} [$inst getName]]} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x < $spine_x0 || $x >= $spine_x1} continue
        lassign [$inst getLocation] - y
        $inst setLocation [dbu [expr {$spine_x1 + 0.5 * ($x - $spine_x0)}]] $y
        incr moved
    }
    puts "east units moved out of the spine: $moved"
}

# ROOM IN THE OPEN SPINE
# The plan keeps 50% of every 50 um window of the spine outside the fences free for the ECOs.
# The foot of the spine as a whole is a quarter full, but the placer heaps the downlink's second
# stage and the configuration registers into a few of its windows, which the clock tree and
# repair then fill to 60 to 80% (run 039). Cells move out of the fullest window into its emptiest
# open neighbour, the nearest to their common edge first, each mirrored across that edge, until no
# window is over the target. Fence members and fixed cells stay, and after the tree every cell on
# a clock net, so that the tree keeps its wires. It runs after global placement, before the
# detailed placement of the placement stage and before that of the tree stage, each with more
# room left for what the next steps add (run 040).
proc spine_windows {} {
    set block [ord::get_db_block]
    set geometry [floorplan_geometry]
    dict with geometry {}
    set window 50.0
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    set open {}
    for {set column 0} {$spine_x0 + ($column + 1) * $window <= $spine_x1} {incr column} {
        for {set row 0} {$core_y0 + ($row + 1) * $window <= $core_y1} {incr row} {
            set x0 [expr {$spine_x0 + $column * $window}]
            set y0 [expr {$core_y0 + $row * $window}]
            set fenced 0
            foreach fence $fences {
                lassign $fence fx0 fy0 fx1 fy1
                if {$x0 < $fx1 && $x0 + $window > $fx0 && $y0 < $fy1 && $y0 + $window > $fy0} {
                    set fenced 1
                }
            }
            if {!$fenced} {
                dict set open [list $column $row] [list $x0 $y0]
            }
        }
    }
    return [list $window $spine_x0 $core_y0 $open]
}

# Area of a cell in each window that it overlaps, as a dict from window to um2.
proc window_shares {inst window x0 y0} {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set shares {}
    for {set column [expr {int(floor(($left - $x0) / $window))}]} {$x0 + $column * $window < $right} {incr column} {
        set dx [expr {min($right, $x0 + ($column + 1) * $window) - max($left, $x0 + $column * $window)}]
        for {set row [expr {int(floor(($bottom - $y0) / $window))}]} {$y0 + $row * $window < $top} {incr row} {
            set dy [expr {min($top, $y0 + ($row + 1) * $window) - max($bottom, $y0 + $row * $window)}]
            if {$dx > 0 && $dy > 0} {
                dict set shares [list $column $row] [expr {$dx * $dy}]
            }
        }
    }
    return $shares
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc make_spine_room {target keep_clock} {
    lassign [spine_windows] window x0 y0 open
    set area {}
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set shares [window_shares $inst $window $x0 $y0]
        dict for {key share} $shares {
            if {[dict exists $open $key]} {
                dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $share}]
            }
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} continue
        if {$keep_clock && [on_clock_net $inst]} continue
        set box [$inst getBBox]
        set key [list [expr {int(floor((([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $x0) / $window))}] \
            [expr {int(floor((([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $y0) / $window))}]]
        if {[dict exists $open $key]} {
            dict lappend cells $key $inst
        }
    }

    set moves 0
    set stuck {}
    while {$moves < 5000} {
        set fullest ""
        set most 0.0
        dict for {key used} $area {
            if {$used > $most && [lsearch -exact $stuck $key] < 0} {
                set fullest $key
                set most $used
            }
        }
        if {$fullest eq "" || $most <= $target * $window * $window || ![dict exists $cells $fullest] ||
                ![llength [dict get $cells $fullest]]} {
            if {$fullest eq "" || $most <= $target * $window * $window} break
            lappend stuck $fullest
            continue
        }
        lassign $fullest column row
        set emptiest ""
        set least $most
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $open $key]} continue
            set used [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
            if {$used < $least} {
                set emptiest $key
                set least $used
                set step [list $dx $dy]
            }
        }
        if {$emptiest eq ""} {
            lappend stuck $fullest
            continue
        }

        # The cell nearest to the common edge crosses it.
        lassign $step dx dy
        set edge_x [expr {$x0 + ($column + ($dx > 0)) * $window}]
        set edge_y [expr {$y0 + ($row + ($dy > 0)) * $window}]
        set best ""
        set nearest 1e9
        foreach inst [dict get $cells $fullest] {
            set box [$inst getBBox]
            set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
            set distance [expr {$dx != 0 ? abs($x - $edge_x) : abs($y - $edge_y)}]
            if {$distance < $nearest} {
                set best $inst
                set nearest $distance
            }
        }
        set master [$best getMaster]
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {$least + $cell_area >= $most - $cell_area} {
            lappend stuck $fullest
            continue
        }
        dict for {key share} [window_shares $best $window $x0 $y0] {
            if {[dict exists $area $key]} {
                dict set area $key [expr {[dict get $area $key] - $share}]
            }
        }
        lassign [$best getLocation] x y
        set shift [dbu [expr {2 * $nearest + 0.5}]]
        $best setLocation [expr {$x + $dx * $shift}] [expr {$y + $dy * $shift}]
        dict for {key share} [window_shares $best $window $x0 $y0] {
            if {[dict exists $area $key]} {
                dict set area $key [expr {[dict get $area $key] + $share}]
            }
        }
        dict set cells $fullest [lsearch -all -inline -not -exact [dict get $cells $fullest] $best]
        dict lappend cells $emptiest $best
        incr moves
    }
    set fullest 0.0
    dict for {key used} $area {
        set fullest [expr {max($fullest, $used / ($window * $window))}]
    }
    puts [format "spine room: %d cells moved, fullest open window %.0f%% (target %.0f%%)" $moves \
        [expr {100 * $fullest}] [expr {100 * $target}]]
}
