# Usage: [DATABASE=placed.odb] openroad -no_init -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/flow/results/ihp-sg13g2/foix_elx/base/3_place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# FLOW SETTINGS
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*([^$]*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config
foreach name {MACRO_CHANNEL MACRO_GAP SPINE_MIN_WIDTH COPY_MIN_SPACING UTILIZATION_BAND MAX_ROUTING_LAYER
        OUTLINE_RATIO_BAND} {
    if {![dict exists $settings $name]} {
        puts "FAIL settings         $name is not set in flow/config.mk"
        exit 1
    }
    set ::env($name) [dict get $settings $name]
}

if {![file exists $database]} {
    puts "FAIL database         $database does not exist"
    exit 1
}
read_db $database
source $root/flow/setup.tcl
set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}
set tolerance 0.01

# OUTLINE
# The die is a rectangle with its long side west to east, at about 1.6:1.
set die [$block getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_width / $die_height}]
lassign $::env(OUTLINE_RATIO_BAND) low high
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && $ratio >= $low && $ratio <= $high}] \
    [format "die %.2f x %.2f um, %.4f mm2, %.3f:1 (band %s to %s)" $die_width $die_height \
        [expr {$die_width * $die_height * 1e-6}] $ratio $low $high]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(UTILIZATION_BAND) low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core (band %s to %s%%)" $utilization $low $high]

# MACROS
set macros [table_macros]
set orientation_faults {}
dict for {key inst} $macros {
    lassign $key set index
    set expected [expr {$set eq "a" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend orientation_faults "[$inst getName] [$inst getOrient]"
    }
}
result orientation [expr {![llength $orientation_faults]}] \
    [expr {[llength $orientation_faults] ? [join $orientation_faults ", "] : "set A in R0, set B in MX"}]

set pairing_faults {}
for {set index 0} {$index < 5} {incr index} {
    set upper [[dict get $macros [list a $index]] getBBox]
    set lower [[dict get $macros [list b $index]] getBBox]
    set opening [microns [expr {[$upper yMin] - [$lower yMax]}]]
    if {[$upper xMin] != [$lower xMin]} {
        lappend pairing_faults "pair $index not aligned in x"
    }
    if {$opening < $::env(MACRO_CHANNEL) - $tolerance} {
        lappend pairing_faults [format "pair %d channel %.2f um" $index $opening]
    }
    set expected_x [expr {$index < 4 ? $core_x0 : $core_x1 - $macro_width}]
    set expected_top [expr {$index < 4 ? $core_y1 - $index * ($pair_height + $gap) : $core_y1}]
    if {abs([microns [$upper xMin]] - $expected_x) > $tolerance
            || abs([microns [$upper yMax]] - $expected_top) > $tolerance} {
        lappend pairing_faults [format "pair %d at (%.2f %.2f), expected (%.2f %.2f)" $index \
            [microns [$upper xMin]] [microns [$upper yMax]] $expected_x $expected_top]
    }
}
result pairs [expr {![llength $pairing_faults]}] \
    [expr {[llength $pairing_faults] ? [join $pairing_faults ", "] : "four data pairs in the west column, check pair north-east"}]

set spine [expr {$spine_x1 - $spine_x0}]
result spine [expr {$spine >= $::env(SPINE_MIN_WIDTH)}] \
    [format "%.2f um wide (at least %s)" $spine $::env(SPINE_MIN_WIDTH)]

# KEEP-OUTS
# The gaps between back-to-back macros hold no row.
set gap_rows 0
for {set index 0} {$index < 3} {incr index} {
    set upper [[dict get $macros [list b $index]] getBBox]
    set lower [[dict get $macros [list a [expr {$index + 1}]]] getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$upper yMin] && [$box yMax] > [$lower yMax]
                && [$box xMin] < [$upper xMax] && [$box xMax] > [$upper xMin]} {
            incr gap_rows
        }
    }
}
result gaps [expr {$gap_rows == 0}] "$gap_rows rows inside the gaps between back-to-back macros"

# CAPTURE REGISTERS
# Every A_DOUT pin drives one capture register, which lies within 30 um of the pin.
set capture_faults {}
set farthest 0.0
dict for {key inst} $macros {
    for {set bit 0} {$bit < 64} {incr bit} {
        set pin [$inst findITerm "A_DOUT\[$bit\]"]
        set loads {}
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            lappend capture_faults "[$inst getName]/A_DOUT\[$bit\] has [llength $loads] loads"
            continue
        }
        set register [[[lindex $loads 0] getInst] getBBox]
        set x [expr {([$register xMin] + [$register xMax]) / 2}]
        set y [expr {([$register yMin] + [$register yMax]) / 2}]
        set box [$pin getBBox]
        set distance [microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 30.0} {
            lappend capture_faults [format "%s/A_DOUT\[%d\] %.1f um from its register" [$inst getName] $bit $distance]
        }
    }
}
result capture [expr {![llength $capture_faults]}] \
    [expr {[llength $capture_faults] ? [join [lrange $capture_faults 0 4] "; "] : [format "640 capture registers, farthest %.1f um from its pin" $farthest]}]

# CONTROLLER COPIES
set boxes {}
for {set copy 0} {$copy < 3} {incr copy} {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [instances_under u_ctrl.u_copy$copy] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}
set closest 1e9
for {set first 0} {$first < 3} {incr first} {
    for {set second [expr {$first + 1}]} {$second < 3} {incr second} {
        lassign [lindex $boxes $first] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $second] bx0 by0 bx1 by1
        set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
        set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
        set closest [expr {min($closest, hypot($dx, $dy))}]
    }
}
result copies [expr {$closest >= $::env(COPY_MIN_SPACING)}] \
    [format "closest controller copies %.1f um apart (at least %s)" $closest $::env(COPY_MIN_SPACING)]

# PINS
# Each port must lie on its edge and inside its stretch of it.
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set corridor_top $column_bottom
set east_top [expr {$core_y1 - $pair_height}]
set rules [list \
    {ingress_*}      south $spine_x1 $core_x1 \
    {clk_core}       south $spine_x0 $spine_x1 \
    {rst_core_n}     south $spine_x0 $spine_x1 \
    {egress_*}       east  [expr {$core_y0 + 150}] $east_top \
    {downlink_out_*} east  $core_y0 [expr {$core_y0 + 200}] \
    {downlink_in_*}  west  $core_y0 $corridor_top \
    {cfg_*}          west  $core_y0 $corridor_top \
    {clk_sc}         west  $core_y0 $corridor_top \
    {rst_sc_n}       west  $core_y0 $corridor_top \
    {scan_*}         north $spine_x0 $spine_x1 \
    {test_mode}      north $spine_x0 $spine_x1]
set pin_faults {}
set pin_layers {}
set ingress_order {}
set supply_layers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    set rule ""
    foreach {pattern side from to} $rules {
        if {[string match $pattern $name]} {
            set rule [list $side $from $to]
            break
        }
    }
    if {$rule eq ""} {
        lappend pin_faults "$name has no side"
        continue
    }
    lassign $rule side from to
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend pin_faults "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    dict set pin_layers [[$box getTechLayer] getName] 1
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
        south { set ok [expr {$y < 1.0 && $x >= $from && $x <= $to}] }
        north { set ok [expr {$y > $die_y1 - 1.0 && $x >= $from && $x <= $to}] }
        west  { set ok [expr {$x < 1.0 && $y >= $from && $y <= $to}] }
        east  { set ok [expr {$x > $die_x1 - 1.0 && $y >= $from && $y <= $to}] }
    }
    if {!$ok} {
        lappend pin_faults [format "%s at (%.2f %.2f), expected %s between %.1f and %.1f" $name $x $y $side $from $to]
    }
    if {[regexp {^ingress_(data|valid)\[(\d+)\]$} $name -> kind bit]} {
        set ingress_port [expr {$kind eq "data" ? $bit / 4 : $bit}]
        lappend ingress_order [list $x $ingress_port]
    }
}
set previous -1
foreach entry [lsort -real -index 0 $ingress_order] {
    set ingress_port [lindex $entry 1]
    if {$ingress_port < $previous} {
        lappend pin_faults "ingress port $ingress_port lies east of port $previous"
        break
    }
    set previous $ingress_port
}
result pins [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 4] "; "] : "signal ports on their edges, ingress in port order"}]

# PIN ORDER
# Every signal pin has the layer and box that the pin order file gives, and the pins on each edge
# follow the file's order.
set pin_order_file $root/constraints/pin_order.txt
set order_faults {}
if {[catch {read_pin_order $pin_order_file} rows]} {
    lappend order_faults $rows
    set rows {}
}
set expected {}
set file_order {south {} east {} north {} west {}}
foreach row $rows {
    lassign $row name edge layer position width depth
    set low [dbu [expr {$position - $width / 2}]]
    set high [dbu [expr {$position + $width / 2}]]
    switch $edge {
        south { set box [list $low [$die yMin] $high [expr {[$die yMin] + [dbu $depth]}]] }
        north { set box [list $low [expr {[$die yMax] - [dbu $depth]}] $high [$die yMax]] }
        west  { set box [list [$die xMin] $low [expr {[$die xMin] + [dbu $depth]}] $high] }
        east  { set box [list [expr {[$die xMax] - [dbu $depth]}] $low [$die xMax] $high] }
    }
    if {[dict exists $expected $name]} {
        lappend order_faults "$name is twice in the file"
    }
    dict set expected $name [list $edge $layer $box]
    dict lappend file_order $edge [list [dbu $position] $name]
}
foreach edge [dict keys $file_order] {
    set entries [dict get $file_order $edge]
    if {$entries ne [lsort -integer -index 0 $entries]} {
        lappend order_faults "the file lists the $edge edge out of order"
    }
}
set found_order {south {} east {} north {} west {}}
set checked 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $expected $name]} {
        lappend order_faults "$name is not in the file"
        continue
    }
    lassign [dict get $expected $name] edge layer box
    set pins [$port getBPins]
    set shapes {}
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            lappend shapes $shape
        }
    }
    if {[llength $shapes] != 1} {
        lappend order_faults "$name has [llength $shapes] pin shapes"
        continue
    }
    set shape [lindex $shapes 0]
    set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set found_layer [[$shape getTechLayer] getName]
    if {$found_layer ne $layer || $found ne $box} {
        lappend order_faults [format "%s on %s at (%.3f %.3f %.3f %.3f), expected %s at (%.3f %.3f %.3f %.3f)" $name \
            $found_layer {*}[lmap value $found {microns $value}] $layer {*}[lmap value $box {microns $value}]]
    }
    incr checked
    if {[$shape yMin] == [$die yMin]} {
        dict lappend found_order south [list [expr {[$shape xMin] + [$shape xMax]}] $name]
    } elseif {[$shape yMax] == [$die yMax]} {
        dict lappend found_order north [list [expr {[$shape xMin] + [$shape xMax]}] $name]
    } elseif {[$shape xMin] == [$die xMin]} {
        dict lappend found_order west [list [expr {[$shape yMin] + [$shape yMax]}] $name]
    } elseif {[$shape xMax] == [$die xMax]} {
        dict lappend found_order east [list [expr {[$shape yMin] + [$shape yMax]}] $name]
    }
}
foreach name [dict keys $expected] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend order_faults "$name is in the file but not in the database"
    }
}
foreach edge [dict keys $file_order] {
    set wanted [lmap entry [dict get $file_order $edge] {lindex $entry 1}]
    set placed [lmap entry [lsort -integer -index 0 [dict get $found_order $edge]] {lindex $entry 1}]
    for {set index 0} {$index < max([llength $wanted], [llength $placed])} {incr index} {
        if {[lindex $wanted $index] ne [lindex $placed $index]} {
            lappend order_faults "$edge edge, pin [expr {$index + 1}]: [lindex $placed $index] where the file has [lindex $wanted $index]"
            break
        }
    }
}
result pin_order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? [join [lrange $order_faults 0 4] "; "] : "$checked signal pins at the layers, boxes and order of constraints/pin_order.txt"}]

# ROUTING LAYERS
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_faults {}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    lappend layer_faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach layer [dict keys $pin_layers] {
    if {$layer ni $allowed} {
        lappend layer_faults "signal pins on $layer"
    }
}
if {[dict keys $supply_layers] ne "TopMetal1"} {
    lappend layer_faults "supply pins on [dict keys $supply_layers], not TopMetal1 alone"
}
# Detailed wires, where the database has them, and global-route guides. A via counts by both of
# the layers that it joins.
set allowed_cuts {Cont Via1 Via2 Via3 Via4}
set routed 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set fault ""
        while {$fault eq "" && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set layer [[odb::dbWirePathShape_layer_get $shape] getName]
                if {$layer ni $allowed && $layer ni $allowed_cuts} {
                    set fault "net [$net getName] routed on $layer"
                    break
                }
            }
        }
        if {$fault ne ""} {
            lappend layer_faults $fault
        }
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $allowed} {
            lappend layer_faults "net [$net getName] guided on $layer"
            break
        }
    }
}
result layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "signals on Metal1 to Metal5 only ($routed nets routed), supply pins on TopMetal1"}]

# SCAN FLOPS
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
result scan [expr {$scan > 0 && ![llength $plain]}] \
    "$scan scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"

# ECO READINESS
# Spare clusters stand where the two ECOs land. Around each, the clock leaves keep free fanout
# slots for new flops, and the spine keeps room for new cells.
set spare_sites {copy0 copy1 copy2 mouth0 mouth1 mouth2 mouth3 readback}
set spare_gates 10
set slot_radius 150.0
set slots_needed 12
set density_limit 0.50
set density_window 50.0

set spare_faults {}
set site_centers {}
foreach site $spare_sites {
    set tie [$block findInst spare_${site}_tie]
    if {$tie eq "NULL"} {
        lappend spare_faults "no tie cell at $site"
        continue
    }
    set gates 0
    foreach site_tie [$block getInsts] {
        if {![string match spare_${site}_tie* [$site_tie getName]]} continue
        set low [[$site_tie findITerm L_LO] getNet]
        foreach iterm [expr {$low eq "NULL" ? {} : [$low getITerms]}] {
            set inst [$iterm getInst]
            if {$inst ne $site_tie && [$inst isDoNotTouch]} {
                incr gates
            }
        }
    }
    if {$gates < $spare_gates} {
        lappend spare_faults "$site has [expr {$gates / 1}] tied inputs on don't-touch spares"
    }
    set box [$tie getBBox]
    dict set site_centers $site [list [microns [$box xMin]] [microns [$box yMin]]]
}
result spares [expr {![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? [join $spare_faults "; "] : "[llength $spare_sites] spare clusters with tied inputs"}]

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$flops == 0 || $driver eq ""} continue
    set box [$driver getBBox]
    lappend leaves [list [microns [$box xMin]] [microns [$box yMin]] [expr {8 - $sinks}]]
}
set slot_faults {}
set slot_counts {}
dict for {site center} $site_centers {
    lassign $center x y
    set free 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y slots
        if {$slots > 0 && hypot($leaf_x - $x, $leaf_y - $y) <= $slot_radius} {
            incr free $slots
        }
    }
    lappend slot_counts "$site $free"
    if {$free < $slots_needed} {
        lappend slot_faults "$site $free"
    }
}
if {![llength $leaves]} {
    puts [format "%-4s %-16s %s" N/A leaf_slots "no clock tree in this database yet, so no leaf to count"]
} else {
    result leaf_slots [expr {[dict size $site_centers] && ![llength $slot_faults]}] \
        "free clock leaf slots within $slot_radius um of each spare site (at least $slots_needed): [join $slot_counts {, }]"
}

# Cell area in square windows of the spine that no fence overlaps. The fences hold the decoders,
# the channel registers and the controller copies at their planned density, and new ECO cells
# are placed beside them. The closure dissolves the mouth fences for its repair and leaves their
# cells in place, so the mouths are taken from the floorplan's outlines, not from the database.
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
for {set pair 0} {$pair < 5} {incr pair} {
    lassign [mouth_fence_box $pair] fx0 fy0 fx1 fy1
    lappend fences [list [dbu $fx0] [dbu $fy0] [dbu $fx1] [dbu $fy1]]
}
set core [$block getCoreArea]
set window [dbu $density_window]
set x0 [dbu $spine_x0]
set x1 [dbu $spine_x1]
# Each cell's area is shared among the windows that it overlaps, so no window reads over 100%
# (until run 038 a cell counted whole in the window of its centre).
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set first_x [expr {([$box xMin] - $x0) / $window}]
    set last_x [expr {([$box xMax] - 1 - $x0) / $window}]
    set first_y [expr {([$box yMin] - [$core yMin]) / $window}]
    set last_y [expr {([$box yMax] - 1 - [$core yMin]) / $window}]
    for {set bx $first_x} {$bx <= $last_x} {incr bx} {
        set wx0 [expr {$x0 + $bx * $window}]
        set dx [expr {min([$box xMax], $wx0 + $window, $x1) - max([$box xMin], $wx0, $x0)}]
        if {$dx <= 0} continue
        for {set by $first_y} {$by <= $last_y} {incr by} {
            set wy0 [expr {[$core yMin] + $by * $window}]
            set dy [expr {min([$box yMax], $wy0 + $window) - max([$box yMin], $wy0)}]
            if {$dy > 0} {
                dict incr bins [list $bx $by] [expr {wide($dx) * $dy}]
            }
        }
    }
}
set densest 0.0
set densest_at ""
set windows 0
for {set wx $x0} {$wx + $window <= $x1} {incr wx $window} {
    for {set wy [$core yMin]} {$wy + $window <= [$core yMax]} {incr wy $window} {
        set fenced 0
        foreach fence $fences {
            lassign $fence fx0 fy0 fx1 fy1
            if {$wx < $fx1 && $wx + $window > $fx0 && $wy < $fy1 && $wy + $window > $fy0} {
                set fenced 1
            }
        }
        if {$fenced} continue
        incr windows
        set key [list [expr {($wx - $x0) / $window}] [expr {($wy - [$core yMin]) / $window}]]
        set density [expr {[dict exists $bins $key] ? double([dict get $bins $key]) / ($window * $window) : 0.0}]
        if {$density > $densest} {
            set densest $density
            set densest_at [format "(%.0f %.0f)" [microns $wx] [microns $wy]]
        }
    }
}
set density_detail [format "densest of %d unfenced %.0f um windows of the spine at %.1f%% (at most %.0f%%), at %s" \
    $windows $density_window [expr {100 * $densest}] [expr {100 * $density_limit}] $densest_at]
if {$routed == 0} {
    puts [format "%-4s %-16s %s" N/A spine_density "judged on the routed database, where the ECOs start; now $density_detail"]
} else {
    result spine_density [expr {$windows > 0 && $densest <= $density_limit}] $density_detail
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
