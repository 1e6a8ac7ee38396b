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

# CHANNEL MOUTHS
# Each data pair's decoders, corrected select registers, write-data registers and read-back byte
# registers sit in the west part of the spine around the mouth of that pair's channel, and the
# check pair's registers at the mouth of its own channel. Left free, the placer puts a decoder at
# the middle of the bits it reads, over the data column, and the write data of all pairs at the
# same x in every channel, and their wires then cross the macros, which have no vertical tracks.
# The fences take the spine's whole width at their pair's height (the controller copies sit east
# of the spine), and that of pair 0 stops 10 um short of the check pair's fence and reaches 80 um
# below its channel instead of 40. At 120 um wide they held their cells at 91 to 94% (run 037), so
# repair could neither size a decoder cell up in place nor keep a buffer near it: detailed
# placement moved such cells up to 121 um, and the global router sent their nets round the macros
# through the die's margin (run 038). Now their members fill 53 to 64% of them at the floorplan,
# and 67 to 77% once the cells that the placer and repair put inside have joined (run 038).
for {set pair 0} {$pair < 5} {incr pair} {
    set members {}
    if {$pair < 4} {
        foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach inst [instances_under u_ecc.u_dec$index] {
                lappend members $inst
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_cfg\.g_(cg_)?pair\\\[(\d)\\\]} $name -> - index] && $index == $pair} {
            lappend members $inst
        } elseif {[regexp {^u_table_[ab]\.g_readback\\\[(\d)\\\]} $name -> index] && $index == $pair} {
            lappend members $inst
        } elseif {$pair == 4 && [regexp {^u_cfg\.(check_data_q|check_mask_q|g_cg_check)} $name]} {
            lappend members $inst
        } elseif {[regexp {^u_ecc\.corrected_select\\?\[(\d+)\\?\]} $name -> bit] && $bit / 64 == $pair} {
            lappend members $inst
        }
    }
    lassign [mouth_fence_box $pair] x0 y0 x1 y1
    set region [odb::dbRegion_create $block mouth$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region mouth$pair]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "mouth %d: %d cells in (%.2f %.2f) to (%.2f %.2f)" $pair [llength $members] $x0 $y0 $x1 $y1]
}

# CROSSBAR SELECT REGISTERS
# The select registers drive the crossbar's multiplexers, which the placer spreads over the east
# region. With the decoders at the channel mouths, it left them in the spine, 600 um from their
# loads. They get a fence east of the spine at the height of the egress pins, 90 um east of the
# spine, clear of the controller copies' fences.
set members {}
foreach inst [$block getInsts] {
    if {[string match {u_xbar.select_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend members $inst
    }
}
set middle [expr {($core_y0 + $core_y1 - $pair_height) / 2}]
set x0 [snap [expr {$spine_x1 + 90.0}] 0.48 $core_x0]
set y0 [snap [expr {$middle - 83.16}] 3.78 $core_y0]
set region [odb::dbRegion_create $block select]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + 160.32}]] [dbu [expr {$y0 + 166.32}]]
set group [odb::dbGroup_create $region select]
foreach inst $members {
    $group addInst $inst
}
puts [format "select: %d cells in (%.2f %.2f) to (%.2f %.2f)" [llength $members] $x0 $y0 \
    [expr {$x0 + 160.32}] [expr {$y0 + 166.32}]]

# CONTROLLER COPIES
# Each voted copy gets its own fence just east of the spine, stacked at the height of the data
# column's middle. Each fence is 166 sites by 21 rows (79.68 by 79.38 um), with 71.82 um between
# fences, so its edges stay on the site and row grid. In the spine (up to run 037) they kept the
# mouth fences of pairs 1 and 2 to 120 um of its width.
set width 79.68
set height 79.38
set spacing 71.82
set center_x [expr {$spine_x1 + 2.4 + $width / 2}]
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
