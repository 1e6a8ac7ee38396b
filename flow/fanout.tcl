# PLANNED FAN-OUT
# Before the placement repair, every net other than a clock that a cell drives into more than the
# kit's fanout limit of 8 gets a buffer tree planned from where its loads are. On one level, with
# b buffers the driver keeps its 8 - b nearest loads and the rest are split into b groups of at
# most 8, halving along the wider side of their spread; b is the least that fits, (N - 8) / 7
# rounded up for N loads. Nets over 64 loads are grouped by 8 and the group buffers taken as the
# next level's loads. The crossbar's select and staging nets are most of these (one select bit to
# the selectors of one egress bit, one staging bit to all 32 selectors).
set block [ord::get_db_block]
set fanout_limit 8
set ::fanout_buffer [[ord::get_db] findMaster sg13g2_buf_1]

proc pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Splits {iterm x y} entries into groups of at most limit, each a run of whole groups of limit
# but the last, halving along the wider side.
proc split_loads {loads limit} {
    set count [llength $loads]
    if {$count <= $limit} {
        return [list $loads]
    }
    set xs [lmap entry $loads {lindex $entry 1}]
    set ys [lmap entry $loads {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {$limit * ($groups / 2)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit] \
        [split_loads [lrange $sorted $first end] $limit]]
}

set ::planned 0
set planned_nets 0
proc add_buffer {net group} {
    set block [ord::get_db_block]
    set fanout_buffer $::fanout_buffer
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $fanout_buffer fanout_plan_$::planned]
    set output [odb::dbNet_create $block fanout_plan_net_$::planned]
    incr ::planned
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$fanout_buffer getWidth] / 2}] [expr {$y - [$fanout_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

# Groups loads by 8 into buffers, level by level, until at most roots entries are left, and
# returns those.
proc class_roots {net loads roots} {
    while {[llength $loads] > $roots} {
        set next {}
        foreach group [split_loads $loads 8] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
            } else {
                lappend next [add_buffer $net $group]
            }
        }
        if {[llength $next] == [llength $loads]} break
        set loads $next
    }
    return $loads
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    if {[regexp {^sg13g2_(tie|.*lgcp)} [[[$driver getInst] getMaster] getName]]} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            set clock 1
        }
    }
    if {!$clock && [llength [$net getITerms]] - 1 > $fanout_limit} {
        lappend nets $net
    }
}

set bound 0
set copy_nets_left 0
foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [pin_position $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [pin_position $iterm] x y
        lappend loads [list $iterm $x $y]
    }
    set count [llength $loads]
    incr bound [expr {($count - $fanout_limit + $fanout_limit - 2) / ($fanout_limit - 1)}]

    # Loads in two or more controller copies never share a buffer: each copy's loads get a tree
    # of their own, as do the other loads, and the driver takes the roots of all.
    set classes {}
    foreach entry $loads {
        set copy ""
        regexp {^u_ctrl\.u_copy\d} [string map {\\ ""} [[[lindex $entry 0] getInst] getName]] copy
        dict lappend classes $copy $entry
    }
    if {[dict size $classes] > 1 && [llength [dict keys $classes u_ctrl*]]} {
        set roots {}
        dict for {copy members} $classes {
            if {$copy ne ""} {
                lappend roots {*}[class_roots $net $members 1]
            }
        }
        if {[dict exists $classes ""]} {
            set others [dict get $classes ""]
            lappend roots {*}[class_roots $net $others [expr {max(1, $fanout_limit - [llength $roots])}]]
        }
        if {[llength $roots] > $fanout_limit} {
            incr copy_nets_left
        }
        incr planned_nets
        continue
    }

    # The scan enable keeps one load free in each group of its flops, for the flops of the ECOs.
    set leaf_limit $fanout_limit
    foreach entry $loads {
        if {[[[lindex $entry 0] getMTerm] getName] eq "SCE"} {
            set leaf_limit [expr {$fanout_limit - 1}]
            break
        }
    }

    # levels below the driver's
    set limit $leaf_limit
    while {[llength $loads] > $fanout_limit * $fanout_limit} {
        set next {}
        foreach group [split_loads $loads $limit] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
            } else {
                lappend next [add_buffer $net $group]
            }
        }
        set loads $next
        set limit $fanout_limit
    }

    # the driver's level
    set count [llength $loads]
    if {$count > $fanout_limit} {
        set buffers [expr {($count - $fanout_limit + $fanout_limit - 2) / ($fanout_limit - 1)}]
        set by_distance [lsort -real -index 3 [lmap entry $loads {
            lassign $entry iterm x y
            list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }]]
        set kept [expr {$fanout_limit - $buffers}]
        set far [lmap entry [lrange $by_distance $kept end] {lrange $entry 0 2}]
        foreach group [split_loads $far $fanout_limit] {
            add_buffer $net $group
        }
    }
    incr planned_nets
}
puts "planned fan-out: $::planned buffers on $planned_nets nets (least for the limit: $bound),\
    $copy_nets_left nets into several controller copies over the limit at the driver"
