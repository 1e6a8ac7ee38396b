# SPARE GATES
# Each place where the planned ECOs land gets a cluster of spare gates with their inputs tied low:
# the three controller copies, the decoders at each channel mouth and the configuration read-back.
# They are placed at the middle of the logic that they serve, join the fence found there, and
# are legalized with the rest.
set block [ord::get_db_block]
set spare_masters {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_xor2_1
    sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_and2_1 sg13g2_inv_1
}

proc middle_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set sites {}
for {set copy 0} {$copy < 3} {incr copy} {
    dict set sites copy$copy [instances_under u_ctrl.u_copy$copy]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set decoders [concat [instances_under u_ecc.u_dec[expr {2 * $pair}]] [instances_under u_ecc.u_dec[expr {2 * $pair + 1}]]]
    dict set sites mouth$pair $decoders
}
set readback {}
foreach inst [instances_under u_cfg] {
    if {[string match *answer* [$inst getName]] || [string match *readback_q* [$inst getName]]} {
        lappend readback $inst
    }
}
dict set sites readback $readback

dict for {site insts} $sites {
    if {[llength $insts] == 0} {
        error "no cells for spare site $site"
    }
    lassign [middle_of $insts] x y
    set group NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                set group [$block findGroup [$region getName]]
            }
        }
    }
    set index 0
    set ties 0
    set tied 0
    if {!$::env(AREA_RECOVERY)} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${site}_tie]
        set low [odb::dbNet_create $block spare_${site}_low]
        [$tie findITerm L_LO] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $tie
        }
        set ties 1
    }
    foreach name $spare_masters {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${site}_$index]
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} continue

            # With area recovery a tie drives at most eight inputs, the kit's fanout limit.
            if {$ties == 0 || ($::env(AREA_RECOVERY) && $tied == 8)} {
                set suffix [expr {$ties == 0 ? "" : "_$ties"}]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${site}_tie$suffix]
                set low [odb::dbNet_create $block spare_${site}_low$suffix]
                [$tie findITerm L_LO] connect $low
                $tie setLocation [expr {$x + $ties * 4000}] $y
                $tie setPlacementStatus PLACED
                if {$group ne "NULL"} {
                    $group addInst $tie
                }
                incr ties
                set tied 0
            }
            $iterm connect $low
            incr tied
        }
        $spare setLocation [expr {$x + ($index % 5) * 4000}] [expr {$y + ($index / 5) * 3780}]
        $spare setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $spare
        }
        incr index
    }
    puts [format "spare site %-8s %2d gates at (%.1f %.1f)" $site $index [microns $x] [microns $y]]
}

# Supplies first: a don't-touch cell is left out of global connection.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
