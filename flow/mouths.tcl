# NETS ACROSS AREAS
# A net with pins in two enclosed areas (a channel or the corridor) would be routed across the
# macros between them, where no vertical track is free. Each area other than the driver's gets a
# buffer at its mouth for its loads, so every net reaches an enclosed area only through its mouth.
# A mouth buffer counts as outside every area, so that a net split once is not split again when
# legalization has moved its buffer a few sites into the channel.
proc area_of_pin {iterm} {
    set inst [$iterm getInst]
    if {[string match mouth_* [$inst getName]]} {
        return open
    }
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

# With outward set, a net driven inside an area whose loads outside lie more than 60 um above or
# below the area's mouth also gets a buffer at that mouth. Repaired check-byte nets from the far
# end of the check channel to the decoders in the spine were otherwise sent straight over SRAM B4,
# where Metal5 runs into the grid straps (runs 025 and 031).
proc split_at_mouths {prefix {outward 0}} {
    set block [ord::get_db_block]
    set geometry [floorplan_geometry]
    set ::areas [enclosed_areas]
    set ::spine_x0 [dict get $geometry spine_x0]
    set ::spine_x1 [dict get $geometry spine_x1]
    set master [[ord::get_db] findMaster sg13g2_buf_4]

    set splits {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue

        # Nets that reach a dont-touch cell, such as the tied inputs of the spare gates, stay as
        # they are, since such a pin cannot be moved to a buffer (ODB-0370).
        set untouchable 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} {
                set untouchable 1
            }
        }
        if {$untouchable} continue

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
        if {$outward && $driver_area ne "open"} {
            set mouth_y [lindex [mouth_of $driver_area] 1]
            set far {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [area_of_pin $iterm] ne "open"} continue
                lassign [$iterm getAvgXY] ok x y
                if {abs([microns $y] - $mouth_y) > 60} {
                    lappend far $iterm
                }
            }
            if {[llength $far]} {
                lappend splits [list $net $driver_area $far]
            }
        }
        set reached [dict keys $loads]
        if {$driver_area ne "open" && $driver_area ni $reached} {
            lappend reached $driver_area
        }
        if {[llength $reached] < 2} continue
        dict for {area pins} $loads {
            if {$area ne $driver_area} {
                lappend splits [list $net $area $pins]
            }
        }
    }

    set index 0
    foreach split $splits {
        lassign $split net area pins
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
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
}
