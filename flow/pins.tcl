source $::env(FLOW_DIR)/setup.tcl

set geometry [floorplan_geometry]
dict with geometry {}
set die [[ord::get_db_block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Spreads the named ports evenly from start to end along one die edge, on the layer's tracks.
proc place_along {side names start end} {
    upvar die_x1 die_x1 die_y1 die_y1
    if {$side in {south north}} {
        set layer Metal2
        set pitch 0.48
        set size {0.2 1.0}
    } else {
        set layer Metal3
        set pitch 0.42
        set size {1.0 0.2}
    }
    set step [expr {($end - $start) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "[llength $names] pins do not fit between $start and $end on the $side edge"
    }
    set position [expr {$start + $step / 2}]
    foreach name $names {
        set along [snap $position $pitch]
        switch $side {
            south { set location [list $along 0] }
            north { set location [list $along $die_y1] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# INGRESS
# Port p brings its valid and data[4p+3:4p], and the ports run west to east across the east region.
set ingress {}
for {set port 0} {$port < 32} {incr port} {
    lappend ingress "ingress_valid\[$port\]"
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend ingress "ingress_data\[[expr {4 * $port + $bit}]\]"
    }
}
place_along south $ingress [expr {$spine_x1 + 10}] [expr {$core_x1 - 10}]

# CORE CLOCK AND RESET
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
place_along south {rst_core_n clk_core} [expr {$spine_middle - 10}] [expr {$spine_middle + 10}]

# EGRESS
set east_region_middle [expr {($core_y0 + $core_y1 - $pair_height) / 2}]
set egress [concat [bus egress_data 32] egress_valid egress_sof [bus egress_frame 2]]
place_along east $egress [expr {$east_region_middle - 75}] [expr {$east_region_middle + 75}]

# DOWNLINK
set downlink_out [concat downlink_out_valid [bus downlink_out_data 80]]
place_along east $downlink_out [expr {$core_y0 + 10}] [expr {$core_y0 + 150}]

# WEST CORRIDOR
# Below the data column: the downlink inputs, then the configuration stream with its clock and reset.
set corridor [expr {$column_bottom - $core_y0}]
set downlink_in [concat downlink_in_valid [bus downlink_in_data 80]]
set configuration [concat [bus cfg_in_data 8] cfg_in_last cfg_in_valid cfg_in_ready \
    [bus cfg_out_data 8] cfg_out_last cfg_out_valid cfg_out_ready clk_sc rst_sc_n]
set split [expr {$core_y0 + 0.75 * $corridor}]
place_along west $downlink_in $core_y0 $split
place_along west $configuration $split $column_bottom

# TEST
set test [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_along north $test [expr {$spine_x0 + 10}] [expr {$spine_x1 - 10}]

foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$port getName] has no place on the edge"
    }
}
