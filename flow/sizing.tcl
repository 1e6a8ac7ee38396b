# NEXT DRIVE
proc next_drive {master} {
    if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> family drive]} {
        return {}
    }
    set best {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^${family}(\\d+)\$" $name -> size] && $size > $drive && ($best eq {} || $size < [lindex $best 1])} {
                set best [list $name $size]
            }
        }
    }
    return [lindex $best 0]
}

# SETUP SIZING
# While the worst path is within the margin of failing, the buffer or inverter of its slowest stage
# takes the next drive, and keeps it only if the worst slack improves, at most limit cells.
# repair_timing's own sizing stopped the tool on the routed database (signal 11).
proc worst_setup {} {
    return [sta::worst_slack_cmd max]
}

set ::setup_originals {}
proc size_setup_paths {margin limit} {
    set sized {}
    set tried {}
    while {[llength $sized] < $limit} {
        set worst [worst_setup]
        if {$worst >= $margin * 1e-9} break
        set best ""
        set best_delay 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $margin] {
            # The path's pins come from its endpoint back to the clock port, so a cell's output
            # pin stands just before its input pin. Cells on clock nets are left alone.
            set pins [[$path_end path] pins]
            for {set k 0} {$k < [llength $pins] - 1} {incr k} {
                set pin [lindex $pins $k]
                if {[get_property $pin direction] ne "output"} continue
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                set inst [sta::sta_to_db_inst $cell]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv)_} $master] || [dict exists $tried $name] || [next_drive $master] eq {}} continue
                set input [lindex $pins [expr {$k + 1}]]
                set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) -
                                 max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
                if {$delay > $best_delay} {
                    set best $inst
                    set best_delay $delay
                }
            }
        }
        if {$best eq ""} break
        set name [$best getName]
        dict set tried $name 1
        set master [[$best getMaster] getName]
        $best swapMaster [[ord::get_db] findMaster [next_drive $master]]
        set after [worst_setup]
        if {$after <= $worst} {
            $best swapMaster [[ord::get_db] findMaster $master]
            puts [format "$::sizing_tag: %s stays %s (worst slack %.3f ns with the next drive)" $name $master [expr {$after * 1e9}]]
            continue
        }
        lappend sized $name
        if {![dict exists $::setup_originals $name]} {
            dict set ::setup_originals $name $master
        }
        puts [format "$::sizing_tag: %s from %s to %s for setup, worst slack %.3f to %.3f ns" $name $master \
            [[$best getMaster] getName] [expr {$worst * 1e9}] [expr {$after * 1e9}]]
    }
    return $sized
}

