source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}
set ::areas [enclosed_areas]
set ::spine_x1 $spine_x1

# Branch of a point: its channel, the corridor, the east region or the spine.
proc branch_at {x y} {
    set area [area_of $::areas $x $y]
    if {$area eq "open"} {
        set area [expr {$x > $::spine_x1 ? "east" : "spine"}]
    }
    return $area
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# GATES
# A clock gate whose registers lie on several branches is cloned, one gate for each branch, next
# to its registers. Left whole, the tree builder spreads its gated net over the data column, with
# wires across the macros and over 2 ns of latency.
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match sg13g2_*lgcp* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [branch_at {*}[center [$iterm getInst]]] $iterm
        }
    }
    if {[dict size $groups] < 2} continue
    set largest ""
    dict for {area pins} $groups {
        if {$largest eq "" || [llength $pins] > [llength [dict get $groups $largest]]} {
            set largest $area
        }
    }
    dict for {area pins} $groups {
        if {$area eq $largest} continue
        set name "[$gate getName]_$area"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gated getName]_$area"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach iterm $pins {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
        set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
        $clone setLocation [dbu $x] [dbu $y]
        $clone setPlacementStatus PLACED
        puts [format "clock gate %s: %d registers on a clone in %s" [$gate getName] [llength $pins] $area]
    }
}

# BRANCHES
# Every sink of clk_core moves to the branch of its area: one for each channel, the corridor, the
# spine and the east region. Each branch starts at a buffer in the spine, so the tree builder's
# trunk (over these buffers alone) stays in the spine, and no clock wire has to cross a macro.
# The SRAM clock pins join their channel's branch later, at its root (see clock.tcl). A root
# buffer inside a fence joins that fence's group, so legalization leaves it in place.
set root [[$block findBTerm clk_core] getNet]
set branches {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] ok x y
        set area [branch_at [microns $x] [microns $y]]
    } else {
        set area [branch_at {*}[center $inst]]
    }
    dict lappend branches $area $iterm
}

set master [[ord::get_db] findMaster sg13g2_buf_8]
set east_middle [expr {($core_y0 + $core_y1 - $pair_height) / 2}]
dict for {area pins} $branches {
    if {$area eq "east"} {
        set x [expr {$spine_x1 + 2.0}]
        set y $east_middle
    } elseif {$area eq "spine"} {
        set x [expr {($spine_x0 + $spine_x1) / 2}]
        set y [expr {($core_y0 + $core_y1) / 2}]
    } else {
        set bounds [lsearch -inline -index 0 $::areas $area]
        set x [expr {$area eq "channel4" ? $spine_x1 - 6.0 : $spine_x0 + 2.0}]
        set y [expr {([lindex $bounds 2] + [lindex $bounds 4]) / 2}]
    }
    set buffer [odb::dbInst_create $block $master clock_branch_$area]
    set net [odb::dbNet_create $block clk_core_$area]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    set macros 0
    foreach iterm $pins {
        $iterm disconnect
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            incr macros
            continue
        }
        $iterm connect $net
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax] && [$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $buffer
            }
        }
    }
    puts [format "clock branch %-9s %4d sinks, %d SRAM clock pins held back, root at (%.1f %.1f)" \
        $area [expr {[llength $pins] - $macros}] $macros $x $y]
}
global_connect
detailed_placement
