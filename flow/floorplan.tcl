source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}

# TABLE PAIRS
# Data pair m sits in row m of the west column, counted from the north edge, and the check pair
# in the north-east corner at the height of pair 0. Set A is upright above set B mirrored, so both
# pin edges face the channel and bit i of both read ports lies at the same x.
dict for {key inst} [table_macros] {
    lassign $key set index
    if {$index < 4} {
        set x $core_x0
        set top [expr {$core_y1 - $index * ($pair_height + $gap)}]
    } else {
        set x [expr {$core_x1 - $macro_width}]
        set top $core_y1
    }
    if {$set eq "a"} {
        set y [expr {$top - $macro_height}]
        set orient R0
    } else {
        set y [expr {$top - $pair_height}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# SPINE
# The decoders and the select registers sit in the west part of the spine, next to the channel
# mouths. Left free, the placer puts a decoder at the middle of the bits it reads, which lies over
# the data column, and its wires then cross the macros. The set multiplexers are left out: they
# are placed in their channels once the rows are cut, and so are each channel's set select flops
# and voter, which drive only that channel's multiplexers.
set ecc_x0 [expr {$core_x0 + ceil(($spine_x0 - $core_x0) / 0.48) * 0.48}]
set ecc_x1 [snap [expr {$spine_x0 + 120.0}] 0.48 $core_x0]
set multiplexers {}
for {set bit 0} {$bit < 320} {incr bit} {
    foreach pin [[find_net "u_ecc.word\[$bit\]"] getITerms] {
        if {[$pin isOutputSignal]} {
            dict set multiplexers [$pin getInst] 1
        }
    }
}
set members {}
foreach inst [instances_under u_ecc] {
    if {[string match "u_ecc.g_channel*" [$inst getName]]} continue
    if {![dict exists $multiplexers $inst]} {
        dict set members $inst 1
    }
}
set region [odb::dbRegion_create $block spine]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $ecc_x0] [dbu $core_y0] [dbu $ecc_x1] [dbu $core_y1]
set group [odb::dbGroup_create $region spine]
foreach inst [dict keys $members] {
    $group addInst $inst
}
puts [format "spine: %d cells in (%.2f %.2f) to (%.2f %.2f)" [dict size $members] $ecc_x0 $core_y0 $ecc_x1 $core_y1]

# CONTROLLER COPIES
# Each voted copy gets its own fence in the east part of the spine, stacked at the height of the
# data column's middle. Each fence is 166 sites by 21 rows (79.68 by 79.38 um), with 71.82 um
# between fences, so its edges stay on the site and row grid.
set width 79.68
set height 79.38
set spacing 71.82
set center_x [expr {($ecc_x1 + $spine_x1) / 2}]
set center_y [expr {($core_y1 + $column_bottom) / 2}]
for {set copy 0} {$copy < 3} {incr copy} {
    set members [instances_under u_ctrl.u_copy$copy]
    if {![llength $members]} {
        error "no cells found under u_ctrl.u_copy$copy"
    }
    set y0 [snap [expr {$center_y + ($copy - 1) * ($height + $spacing) - $height / 2}] 3.78 $core_y0]
    set x0 [snap [expr {$center_x - $width / 2}] 0.48 $core_x0]
    set region [odb::dbRegion_create $block copy$copy]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $width}]] [dbu [expr {$y0 + $height}]]
    set group [odb::dbGroup_create $region copy$copy]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "copy%d: %d cells in (%.2f %.2f) to (%.2f %.2f)" $copy [llength $members] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
