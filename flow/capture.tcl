source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}
set ::site_origin $core_x0
set macros [table_macros]

# CAPTURE ROWS
# Each capture register is placed by script in the two rows next to the A_DOUT pin that it
# samples, at the pin's x, and the set multiplexer of that bit in the middle of the channel. Left
# to the global placer, these cells spread along the whole way to the decoders in the spine (and
# a region fence for them made it diverge, GPL-0307), and their wires then crossed the macros,
# which have no vertical tracks. The cells are fixed once the rows are cut, since the macro
# placer refuses fixed cells beside the macros (MPL-0050). Only the 64 multiplexed bits leave a
# channel.

# Packs {x instance} pairs west to east from x0 without overlap, each as near its x as it can,
# on the site grid of the core.
proc place_in_row {cells row_y orient x0 x1} {
    set next $x0
    foreach entry [lsort -real -index 0 $cells] {
        lassign $entry target inst
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {max($target - $width / 2, $next)}]
        set x [expr {$::site_origin + ceil(($x - $::site_origin) / 0.48 - 1e-6) * 0.48}]
        if {$x + $width > $x1} {
            error "capture row at $row_y overflows"
        }
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $row_y]
        $inst setPlacementStatus FIRM
        set next [expr {$x + $width}]
    }
}

for {set index 0} {$index < 5} {incr index} {
    set upper [dict get $macros [list a $index]]
    set lower [dict get $macros [list b $index]]
    set x0 [microns [[$upper getBBox] xMin]]
    set x1 [microns [[$upper getBBox] xMax]]

    # Rows that run the whole length of the channel, south to north.
    set channel_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [[$lower getBBox] yMax] && [$box yMax] <= [[$upper getBBox] yMin]
                && [microns [$box xMin]] <= $x0 + 0.5 && [microns [$box xMax]] >= $x1 - 0.5} {
            lappend channel_rows [list [microns [$box yMin]] [$row getOrient]]
        }
    }
    set channel_rows [lsort -real -index 0 $channel_rows]
    if {[llength $channel_rows] < 5} {
        error "channel $index has only [llength $channel_rows] full rows"
    }
    set orients {}
    foreach row $channel_rows {
        dict set orients {*}$row
    }
    set low_rows [list [lindex $channel_rows 0 0] [lindex $channel_rows 1 0]]
    set high_rows [list [lindex $channel_rows end 0] [lindex $channel_rows end-1 0]]
    set middle_row [lindex $channel_rows [expr {[llength $channel_rows] / 2}] 0]

    set rows {}
    for {set bit 0} {$bit < 64} {incr bit} {
        # Bits alternate between the two rows next to each macro edge.
        foreach {macro edge_rows} [list $upper $high_rows $lower $low_rows] {
            set pin [$macro findITerm "A_DOUT\[$bit\]"]
            set box [$pin getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set flop ""
            foreach load [[$pin getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set flop [$load getInst]
                }
            }
            if {$flop eq ""} {
                error "no capture register on [$macro getName]/A_DOUT\[$bit\]"
            }
            dict lappend rows [lindex $edge_rows [expr {$bit % 2}]] [list $x $flop]
        }
        foreach pin [[find_net "u_ecc.word\[[expr {64 * $index + $bit}]\]"] getITerms] {
            if {[$pin isOutputSignal]} {
                dict lappend rows $middle_row [list $x [$pin getInst]]
            }
        }
    }
    dict for {row cells} $rows {
        place_in_row $cells $row [dict get $orients $row] $x0 $x1
    }
    # MOUTH
    # Every bus into and out of the channel passes its mouth, so the rows there keep only the
    # capture registers and multiplexers. The other rows end short of it.
    set keep [concat $low_rows $high_rows [list $middle_row]]
    if {$index < 4} {
        set clear_x0 [expr {$x1 - $::env(MOUTH_CLEARANCE)}]
        set clear_x1 $x1
    } else {
        set clear_x0 $x0
        set clear_x1 [expr {$x0 + $::env(MOUTH_CLEARANCE)}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [microns [$box yMin]]
        if {[$box yMin] < [[$lower getBBox] yMax] || [$box yMax] > [[$upper getBBox] yMin]} continue
        if {[lsearch -real $keep $row_y] >= 0} continue
        if {[microns [$box xMax]] <= $clear_x0 || [microns [$box xMin]] >= $clear_x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set cut_x0 [expr {$row_x0 + int(floor(double([dbu $clear_x0] - $row_x0) / $site_width)) * $site_width}]
        set cut_x1 [expr {$row_x0 + int(ceil(double([dbu $clear_x1] - $row_x0) / $site_width)) * $site_width}]
        odb::dbRow_destroy $row
        if {$cut_x0 - $row_x0 >= $site_width} {
            odb::dbRow_create $block ${name}_west $site $row_x0 [$box yMin] $orient HORIZONTAL \
                [expr {($cut_x0 - $row_x0) / $site_width}] $site_width
        }
        if {$row_x1 - $cut_x1 >= $site_width} {
            odb::dbRow_create $block ${name}_east $site $cut_x1 [$box yMin] $orient HORIZONTAL \
                [expr {($row_x1 - $cut_x1) / $site_width}] $site_width
        }
    }

    puts [format "channel%d: capture rows %.2f and %.2f, multiplexers at %.2f" \
        $index [lindex $low_rows 0] [lindex $high_rows 0] $middle_row]
}
