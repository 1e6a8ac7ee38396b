# TIE SHARING
# The floorplan gives every tied pin a tie cell of its own. After detailed placement the pins of
# one unit and one fence share a tie, up to the kit's fanout limit of 8, within 50 um of the pin
# that opens the cluster. A transient on a tie reaches every pin that it drives, so the registers of
# one vote, two bits of one code word on the table write path and an SRAM's BIST enable never
# share a tie, nor do two bits of the group modes or of one FIFO Gray pointer. A read capture
# register may put two bits of one code word on a tie: the decoder flags any double error, and
# the word is read again in the next cycle. The spare clusters tie their own inputs.
set block [ord::get_db_block]
set reach [$block micronsToDbu 50]
set tie_fanout 8

proc tie_unit {inst pin} {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return $name
    }
    if {[regexp {^(u_ctrl\.u_copy\d)} $name -> copy]} {
        return $copy
    }
    if {[regexp {^(spare_[a-z]+\d*)_} $name -> site]} {
        return $site
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Registers whose bits may never meet on one tie, as a tag: the voter group, or the code word.
proc tie_tag {inst pin} {
    set name [string map {\\ ""} [$inst getName]]
    if {$pin eq "A_BIST_EN"} {
        return bist_enable
    }
    if {[regexp {^u_ecc\.g_channel\[(\d)\]\.set_q\[\d\]} $name -> channel]} {
        return vote_set$channel
    }
    if {[regexp {^u_ctrl\.mode_active\[\d+\]} $name]} {
        return mode_active
    }
    if {[regexp {^(u_cfg\.u_fifo_[a-z]+\.[^\[$]*gray[^\[$]*)\[\d+\]} $name -> pointer]} {
        return $pointer
    }
    if {[regexp {^u_cfg\.g_pair\[(\d)\]\.write_data_q\[(\d+)\]} $name -> pair bit]} {
        return word[expr {2 * $pair + $bit / 32}]
    }
    if {[regexp {^u_cfg\.check_data_q\[(\d+)\]} $name -> bit]} {
        return word[expr {$bit / 8}]
    }
    if {[regexp {^u_table_[ab]\.g_capture\[(\d)\]\.capture_q\[(\d+)\]} $name -> channel bit]} {
        if {$channel < 4} {
            return read_word[expr {2 * $channel + $bit / 32}]
        }
        return read_word[expr {$bit / 8}]
    }
    return ""
}

# TIED PINS
set pins {}
set classes {}
set tie_count 0
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr tie_count
    set output [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [string match spare_* [$tie getName]]} continue
    foreach load [$net getITerms] {
        if {$load eq $output} continue
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        lassign [$load getAvgXY] found x y
        set group [$inst getGroup]
        set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
        set class [list $master [tie_unit $inst $pin] $group_name]
        dict lappend classes $class [dict size $pins]
        dict set pins [dict size $pins] [list $load $x $y [tie_tag $inst $pin] $tie]
    }
}

# CLUSTERS
# The pin with the fewest free neighbours opens each cluster and takes its nearest neighbours.
set clusters {}
dict for {class members} $classes {
    set neighbours {}
    foreach a $members {
        lassign [dict get $pins $a] - ax ay
        set near {}
        foreach b $members {
            if {$a == $b} continue
            lassign [dict get $pins $b] - bx by
            set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$distance <= $reach} {
                lappend near [list $b $distance]
            }
        }
        dict set neighbours $a [lsort -integer -index 1 $near]
    }
    set free {}
    foreach a $members {
        dict set free $a [llength [dict get $neighbours $a]]
    }
    while {[dict size $free]} {
        set seed ""
        dict for {a count} $free {
            if {$seed eq "" || $count < $fewest} {
                set seed $a
                set fewest $count
            }
        }
        set cluster [list $seed]
        set tag [lindex [dict get $pins $seed] 3]
        set tags {}
        if {$tag ne ""} {
            dict incr tags $tag
        }
        if {$tag ne "bist_enable"} {
            foreach entry [dict get $neighbours $seed] {
                if {[llength $cluster] >= $tie_fanout} break
                set b [lindex $entry 0]
                if {![dict exists $free $b]} continue
                set tag [lindex [dict get $pins $b] 3]
                if {$tag eq "bist_enable"} continue
                if {$tag ne ""} {
                    set limit [expr {[string match read_word* $tag] ? 2 : 1}]
                    if {[dict exists $tags $tag] && [dict get $tags $tag] >= $limit} continue
                    dict incr tags $tag
                }
                lappend cluster $b
            }
        }
        foreach a $cluster {
            dict unset free $a
            foreach entry [dict get $neighbours $a] {
                set b [lindex $entry 0]
                if {[dict exists $free $b]} {
                    dict incr free $b -1
                }
            }
        }
        lappend clusters $cluster
    }
}

# REWIRING
# Each cluster keeps the tie of its first pin, moved to the middle of its pins.
set kept {}
foreach cluster $clusters {
    set tie [lindex [dict get $pins [lindex $cluster 0]] 4]
    set master [[$tie getMaster] getName]
    set net [[$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    set sum_x 0
    set sum_y 0
    foreach a $cluster {
        lassign [dict get $pins $a] load x y
        incr sum_x $x
        incr sum_y $y
        if {[$load getNet] ne $net} {
            $load disconnect
            $load connect $net
        }
    }
    set count [llength $cluster]
    set width [[$tie getMaster] getWidth]
    set height [[$tie getMaster] getHeight]
    $tie setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
    dict set kept $tie 1
}

set removed 0
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    if {[dict exists $kept $tie]} continue
    set loads 0
    foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        if {[info exists net] && $net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $tie
        incr removed
    }
    unset -nocomplain net
}
puts [format "ties: %d pins on %d ties shared on %d, %d removed" [dict size $pins] $tie_count \
    [llength $clusters] $removed]
