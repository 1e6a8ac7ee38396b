proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Table SRAMs by master and name, as a dict from {set index} (set a or b, index 0 to 4) to instance.
proc table_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        if {![regexp {u_table_([ab])[./]u_mem([0-4])[./]u_macro$} [$inst getName] -> set index]} {
            error "macro [$inst getName] ([$master getName]) is not a table SRAM"
        }
        dict set found [list $set $index] $inst
    }
    if {[dict size $found] != 10} {
        error "found [dict size $found] table SRAMs, expected 10"
    }
    return $found
}

# Leaf instances below a hierarchical path (u_ctrl.u_copy0), whichever separator and escaping the
# netlist kept.
proc instances_under {path} {
    set prefix "$path."
    set length [string length $prefix]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ "" / .} [$inst getName]]
        if {[string equal -length $length $name $prefix]} {
            lappend found $inst
        }
    }
    return $found
}

# A net by its netlist name (u_ecc.word[70]), with the brackets escaped as the database keeps them.
proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

# Rows of the pin order file as {port edge layer position width depth}, in microns.
proc read_pin_order {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set rows {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {llength $line} fields] || $fields != 6} {
            error "$path line $number: expected edge, layer, position, width, depth and port"
        }
        lassign $line edge layer position width depth port
        if {$edge ni {south north west east}} {
            error "$path line $number: no edge $edge"
        }
        foreach value [list $position $width $depth] {
            if {![string is double -strict $value]} {
                error "$path line $number: $value is not a number"
            }
        }
        lappend rows [list $port $edge $layer $position $width $depth]
    }
    return $rows
}

# Floorplan sizes in microns, from the core and the SRAM master.
proc floorplan_geometry {} {
    set core [[ord::get_db_block] getCoreArea]
    set master [[lindex [dict values [table_macros]] 0] getMaster]
    set geometry [dict create \
        core_x0 [microns [$core xMin]] core_y0 [microns [$core yMin]] \
        core_x1 [microns [$core xMax]] core_y1 [microns [$core yMax]] \
        macro_width [microns [$master getWidth]] macro_height [microns [$master getHeight]] \
        channel $::env(MACRO_CHANNEL) gap $::env(MACRO_GAP)]
    dict with geometry {
        set pair_height [expr {2 * $macro_height + $channel}]
        set column_bottom [expr {$core_y1 - 4 * $pair_height - 3 * $gap}]
        set spine_x0 [expr {$core_x0 + $macro_width}]
        set spine_x1 [expr {$core_x1 - $macro_width}]
    }
    dict set geometry pair_height $pair_height
    dict set geometry column_bottom $column_bottom
    dict set geometry spine_x0 $spine_x0
    dict set geometry spine_x1 $spine_x1
    return $geometry
}

# Outline of the fence at the mouth of pair 0 to 4 (4 is the check pair), as {x0 y0 x1 y1} in um.
# Each takes the spine's width from 40 um below to 40 um above its channel, 80 um below for pair
# 0, which stops 10 um short of the check pair's fence.
proc mouth_fence_box {pair} {
    set geometry [floorplan_geometry]
    dict with geometry {}
    set macros [table_macros]
    set ecc_x0 [expr {$core_x0 + ceil(($spine_x0 - $core_x0) / 0.48) * 0.48}]
    set ecc_x1 [snap [expr {$spine_x1 - 2.0}] 0.48 $core_x0]
    set check_x0 [snap [expr {$spine_x1 - 60.0}] 0.48 $core_x0]
    set upper [[dict get $macros [list a $pair]] getBBox]
    set lower [[dict get $macros [list b $pair]] getBBox]
    set below [expr {$pair == 0 ? 80.0 : 40.0}]
    set y0 [snap [expr {[microns [$lower yMax]] - $below}] 3.78 $core_y0]
    set y1 [snap [expr {min([microns [$upper yMin]] + 40.0, $core_y1)}] 3.78 $core_y0]
    if {$pair == 0} {
        return [list $ecc_x0 $y0 [snap [expr {$check_x0 - 10.0}] 0.48 $core_x0] $y1]
    } elseif {$pair < 4} {
        return [list $ecc_x0 $y0 $ecc_x1 $y1]
    }
    return [list $check_x0 $y0 [snap $spine_x1 0.48 $core_x0] $y1]
}

# Enclosed areas of the floorplan, as {name x0 y0 x1 y1}: the channel of each pair and the corridor
# below the data column. Each opens only onto the spine.
proc enclosed_areas {} {
    set geometry [floorplan_geometry]
    dict with geometry {}
    set areas {}
    dict for {key inst} [table_macros] {
        lassign $key set index
        if {$set ne "a"} continue
        set upper [$inst getBBox]
        set lower [[dict get [table_macros] [list b $index]] getBBox]
        lappend areas [list channel$index [microns [$upper xMin]] [microns [$lower yMax]] \
            [microns [$upper xMax]] [microns [$upper yMin]]]
    }
    lappend areas [list corridor $core_x0 $core_y0 $spine_x0 $column_bottom]
    return $areas
}

proc area_of {areas x y} {
    foreach area $areas {
        lassign $area name x0 y0 x1 y1
        if {$x >= $x0 - 0.5 && $x <= $x1 + 0.5 && $y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
            return $name
        }
    }
    return open
}

# Puts each movable cell that no fence holds but that stands inside a fence into that fence's
# group: the buffers that repair and the tree builder add there, which detailed placement would
# otherwise move out of the fence, up to 121 um across a full spine (run 038).
proc join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    if {![llength $boxes]} {
        return 0
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue

        # A cell that repair names into a controller copy joins that copy's fence wherever it
        # stands: a buffer of copy 2 that the global route's repair put inside copy 1's fence
        # had joined it (run 042).
        if {$::env(AREA_RECOVERY) && [regexp {^u_ctrl\.u_copy(\d)/} [$inst getName] -> copy]} {
            [$block findGroup copy$copy] addInst $inst
            incr joined
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "join_fences: $joined cells inside a fence joined its group"
    return $joined
}

# Every detailed placement of the flow, the stock steps' included, first lets the cells inside a
# fence join it.
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_stock] eq ""} {
    rename detailed_placement detailed_placement_stock
    proc detailed_placement {args} {
        join_fences
        detailed_placement_stock {*}$args
    }
}

# Puts each cell that repair added under a controller copy's hierarchy into that copy's fence,
# before the cells are legalised. Left out, its buffers sit outside the fence and bring the
# copies closer than their spacing.
proc join_copy_fences {} {
    set block [ord::get_db_block]
    for {set copy 0} {$copy < 3} {incr copy} {
        set group [$block findGroup copy$copy]
        foreach inst [instances_under u_ctrl.u_copy$copy] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }
}

# Moves each tie with a load further than reach (um) to the middle of its loads, ahead of a
# legalization, since the cells that it drives can move after the ties were shared. Where the
# loads lie so far apart that a load is still beyond reach of their middle, they are halved
# along the longer side of their spread until every part is within reach, and each further part
# gets a tie of its own beside it, in the first tie's fence: in run 042 the select fence's
# registers spread after the tree, and one tie stood 78.8 um from a pin on the routed base.
# Splitting only takes pins off a tie, so the rule of the ties (unit, fence, pins kept apart)
# still holds. Returns the number of ties moved and the number added.
proc tie_parts {loads reach} {
    set sum_x 0
    set sum_y 0
    set xs {}
    set ys {}
    foreach load $loads {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $loads]
    set mid_x [expr {$sum_x / $count}]
    set mid_y [expr {$sum_y / $count}]
    set far 0
    foreach load $loads {
        lassign $load iterm x y
        if {abs($x - $mid_x) + abs($y - $mid_y) > [dbu $reach]} {
            set far 1
        }
    }
    if {!$far || $count == 1} {
        return [list [list $mid_x $mid_y $loads]]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {$count / 2}]
    return [concat [tie_parts [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                [tie_parts [lrange $sorted $half end] $reach]]
}

proc recentre_ties {reach} {
    set block [ord::get_db_block]
    set moved 0
    set added 0
    foreach tie [$block getInsts] {
        set master [$tie getMaster]
        if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
        set output [$tie findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set box [$tie getBBox]
        set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $tie_x) + abs($y - $tie_y) > [dbu $reach]} {
                set far 1
            }
            lappend loads [list $iterm $x $y]
        }
        if {!$far || ![llength $loads]} continue
        set parts [tie_parts $loads $reach]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [lindex $parts 0] x y
        $tie setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        incr moved
        foreach part [lrange $parts 1 end] {
            lassign $part x y members
            set name [$tie getName]_part[incr ::recentre_tie_parts]
            while {[$block findInst $name] ne "NULL"} {
                set name [$tie getName]_part[incr ::recentre_tie_parts]
            }
            set extra [odb::dbInst_create $block $master $name]
            set extra_net [odb::dbNet_create $block ${name}_net]
            [$extra findITerm [[$output getMTerm] getName]] connect $extra_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $extra_net
            }
            $extra setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            $extra setPlacementStatus PLACED
            if {[$tie getGroup] ne "NULL"} {
                [$tie getGroup] addInst $extra
            }
            incr added
        }
    }
    return [list $moved $added]
}
