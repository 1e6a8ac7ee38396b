source $::env(FLOW_DIR)/setup.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}
set ::areas [enclosed_areas]
set ::spine_x0 $spine_x0
set ::spine_x1 $spine_x1
set master [[ord::get_db] findMaster sg13g2_buf_4]

# NETS ACROSS AREAS
# Repair places its buffers wherever rows are free, so a few nets end up with pins in two
# enclosed areas (a channel or the corridor). Global routing draws some of them straight across
# the macros between, where no vertical track exists, and detailed routing then leaves shorts
# with the SRAM grid. Each area other than the driver's gets a buffer at its mouth for its loads,
# so every net reaches an enclosed area only through its mouth.
proc area_of_pin {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] ok x y
    } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [area_of $::areas [microns $x] [microns $y]]
}

proc mouth_of {area} {
    lassign [lsearch -inline -index 0 $::areas $area] name x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {$area eq "channel4"} {
        return [list [expr {$::spine_x1 - 4.0}] $y]
    }
    return [list [expr {$::spine_x0 + 1.0}] $y]
}

global_route -start_incremental

set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    set driver_area ""
    set loads {}
    foreach iterm [$net getITerms] {
        set area [area_of_pin $iterm]
        if {[$iterm isOutputSignal]} {
            set driver_area $area
        } elseif {$area ne "open"} {
            dict lappend loads $area $iterm
        }
    }
    if {$driver_area eq ""} continue
    set touched [dict keys $loads]
    if {$driver_area ne "open" && $driver_area ni $touched} {
        lappend touched $driver_area
    }
    if {[llength $touched] < 2} continue
    dict for {area pins} $loads {
        if {$area ne $driver_area} {
            lappend splits [list $net $area $pins]
        }
    }
}

set index 0
foreach split $splits {
    lassign $split net area pins
    set buffer [odb::dbInst_create $block $master mouth_buffer_$index]
    set output [odb::dbNet_create $block mouth_net_$index]
    incr index
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    lassign [mouth_of $area] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= [dbu $x] && [dbu $x] < [$box xMax] && [$box yMin] <= [dbu $y] && [dbu $y] < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $buffer
            }
        }
    }
    puts [format "mouth buffer %s: %d loads of %s in %s" [$buffer getName] [llength $pins] [$net getName] $area]
}
puts "mouth buffers: $index nets split"

# SCAN PORT BUFFERS
# After the last repair, five scan ports still met a flop with no buffer between (sign-off of run
# 037). Each such port gets a buffer beside its pin here, where no repair follows
# (buffer_scan_ports in flow/repair.tcl, which the closure stage used for the same).
source $::env(FLOW_DIR)/repair.tcl
buffer_scan_ports

# PLACEMENT
# Legalization moves few cells beside the new buffers, and global routing, which is incremental
# here, routes again every net whose pins moved.
global_connect
detailed_placement
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_mouth_buffers.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
