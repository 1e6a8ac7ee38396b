source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco1/6_final.odb ../eco1/6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::eco_fresh_routes 1
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# NETLIST QUERIES
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port at the root of a clock net, through buffers and inverters of the tree only, or {} for
# a net behind a clock gate, a delay cell or an odd number of inverters. With gates set, through
# clock gates too: the clock that a chain shifts on.
proc clock_root {net {gates 0}} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [expr {$inversions % 2 ? {} : [[lindex $bterms 0] getName]}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getMaster] getName]
        set input_pin {}
        if {[regexp {^sg13g2_inv} $master]} {
            incr inversions
        } elseif {$gates && [regexp {^sg13g2_s?lgcp} $master]} {
            set input_pin CLK
        } elseif {![regexp {^sg13g2_buf} $master]} {
            return {}
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && ($input_pin eq {} || [[$iterm getMTerm] getName] eq $input_pin)} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net $input
    }
    return {}
}

# SCAN CHAINS
# Each chain from its scan_in port: the flop whose SCD is reached through buffers, then on from
# its Q, until a scan_out port.
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set flops {}
        set net [$port getNet]
        while {1} {
            set next NULL
            set nets [list $net]
            for {set position 0} {$position < [llength $nets] && $next eq "NULL"} {incr position} {
                foreach iterm [[lindex $nets $position] getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                        set next $inst
                        break
                    }
                    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                        lappend nets [output_net $inst]
                    }
                }
            }
            if {$next eq "NULL" || [llength $flops] > 10000} break
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

proc write_chains {path chains} {
    set listing [open $path w]
    set index 0
    foreach flops $chains {
        set root [clock_root [[[lindex $flops 0] findITerm CLK] getNet] 1]
        puts $listing "$index $root [llength $flops] [join [lmap inst $flops {plain_name $inst}] { }]"
        incr index
    }
    close $listing
}

# PATCH
# The cones come from eco_cones.py as calls of the procedures below: the new registers first,
# then the gates, then the data pins of the new and changed registers.
set ::eco2_nets {}
set ::eco2_new_loads {}
set ::eco2_registers {}
set ::eco2_old_data {}

proc eco2_net {reference} {
    lassign $reference kind name
    set block [ord::get_db_block]
    switch $kind {
        new {
            if {![dict exists $::eco2_nets $name]} {
                dict set ::eco2_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $::eco2_nets $name]
        }
        net {
            set net [$block findNet $name]
        }
        q - new_q {
            set inst [$block findInst $name]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm Q] getNet]}]
        }
    }
    if {$net eq "NULL"} {
        error "eco2: no net for $reference"
    }
    # An input port's net reaches the logic through the port's buffer, so a new load joins the
    # buffer's output: in run 045 a new gate on cfg_out_ready itself failed sign-off's port buffer
    # item.
    if {[llength [$net getBTerms]]} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set net [[[lindex $buffers 0] findITerm X] getNet]
            puts "eco2: a new load of port net $name joins [$net getName], behind the port's buffer"
        }
    }
    if {$kind ne "new_q"} {
        dict set ::eco2_new_loads [$net getName] $net
    }
    return $net
}

proc eco2_register {name master clock q_name reset} {
    set block [ord::get_db_block]
    set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    if {[$block findNet $q_name] ne "NULL"} {
        error "eco2: net $q_name of the new register $name exists already"
    }
    [$inst findITerm Q] connect [odb::dbNet_create $block $q_name]
    if {[llength $reset]} {
        [$inst findITerm RESET_B] connect [eco2_net $reset]
    }
    dict set ::eco2_registers $name $clock
}

proc eco2_gate {name master pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco2: cell $name of $master not created"
    }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        $iterm connect [eco2_net $reference]
    }
}

proc eco2_data {target reference} {
    lassign $target kind name
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: register $name not found"
    }
    set pin [$inst findITerm D]
    if {[$pin getNet] ne "NULL"} {
        lappend ::eco2_old_data [$pin getNet]
        $pin disconnect
    }
    $pin connect [eco2_net $reference]
}

# SWEEP
# Gates left without loads by the changed registers go, back to the first gate with a load.
proc sweep {nets} {
    set block [ord::get_db_block]
    set names [lsort -unique [lmap net $nets {$net getName}]]
    set removed {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [load_count $net] || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            if {[[$driver getMaster] isSequential] || [$driver isDoNotTouch] || [[$driver getMaster] getType] ne "CORE"} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            set names [lsort -unique $names]
            lappend removed [plain_name $driver]
            odb::dbInst_destroy $driver
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# FANOUT
# The kit's Liberty allows a fanout of 8. An existing net that the patch takes past it gives its
# new loads buffers of their own, at most 8 loads behind each, and as many old loads as the
# buffers' own pins need. A single buffer put all 11 loads of one net behind it, over the limit
# (run 037, in run 035 as well).
proc split_fanout {} {
    set block [ord::get_db_block]
    set index 0
    dict for {name net} $::eco2_new_loads {
        if {[load_count $net] <= 8} continue
        set new_loads {}
        set old_loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[$iterm getInst] getName]
            if {[string match eco2_* $load] || [dict exists $::eco2_registers $load]} {
                lappend new_loads $iterm
            } else {
                lappend old_loads $iterm
            }
        }
        # With k buffers the net keeps up to 8 - k of its old loads, and the k buffers take the rest.
        set buffers 1
        while {[llength $new_loads] + max(0, [llength $old_loads] - (8 - $buffers)) > 8 * $buffers} {
            incr buffers
        }
        set kept [expr {min(8 - $buffers, [llength $old_loads])}]
        set moved [concat $new_loads [lrange $old_loads $kept end]]
        set per [expr {int(ceil(double([llength $moved]) / $buffers))}]
        for {set part 0} {$part < $buffers} {incr part} {
            set share [lrange $moved [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco2_fanout_$index]
            set output [odb::dbNet_create $block eco2_fanout_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach iterm $share {
                $iterm disconnect
                $iterm connect $output
            }
            puts "eco2: [llength $share] loads of $name moved behind eco2_fanout_$index"
            incr index
        }
    }
}

# TREE TAPS
# A net that gains new loads may be the root of a buffer tree that spreads it over the die, with
# its driver far from the new loads. A new load in an enclosed area (a channel, the corridor, or
# the open spine) where the root net has no pin of its own joins instead the tree net nearest to
# it with a pin in that area and a free slot under the kit's fanout limit. The buffers of such a
# tree are non-inverting, so the load sees the same value a few buffers later. On the run 042 base
# the core clear's root net (_14320_) drives one repair buffer beside its driver in the corridor
# below SRAM B3; two new gates in the spine beside channel 3 took the root net across the SRAM,
# and its Metal4 wires shorted the SRAM's supplies (85 to 102 violations left by the ECO route).
proc tree_nets {root new_cells} {
    set tree [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $new_cells [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || $output in $tree} continue
            lappend tree $output
            lappend queue $output
        }
    }
    return $tree
}

proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] ok x y
        return [list $x $y]
    }
    return [centre $inst]
}

proc tap_trees {} {
    set ::areas [enclosed_areas]
    set new_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco2_* [$inst getName]] || [dict exists $::eco2_registers [$inst getName]]} {
            dict set new_cells [$inst getName] 1
        }
    }
    set tapped 0
    dict for {name net} $::eco2_new_loads {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set new_loads {}
        set own_areas {}
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            if {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            } else {
                dict set own_areas [area_of $::areas [microns $x] [microns $y]] 1
            }
        }
        if {![llength $new_loads]} continue
        set tree [tree_nets $net $new_cells]
        if {[llength $tree] == 1} continue
        foreach iterm $new_loads {
            lassign [pin_place $iterm] x y
            set area [area_of $::areas [microns $x] [microns $y]]
            if {[dict exists $own_areas $area]} continue
            set best NULL
            set best_distance inf
            foreach other [lrange $tree 1 end] {
                if {[load_count $other] >= 8} continue
                foreach pin [$other getITerms] {
                    if {[dict exists $new_cells [[$pin getInst] getName]]} continue
                    lassign [pin_place $pin] pin_x pin_y
                    if {[area_of $::areas [microns $pin_x] [microns $pin_y]] ne $area} continue
                    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
            }
            if {$best eq "NULL"} {
                puts "eco2: no net of the tree of $name with a pin in $area for [[$iterm getInst] getName]"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict set ::eco2_new_loads [$best getName] $best
            puts "eco2: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in $area joins [$best getName] of the tree of $name, [microns $best_distance] um away"
            incr tapped
        }
    }
    return $tapped
}

# RESET TIES
# A new flop without an asynchronous reset has RESET_B tied high. Flops on their leaves within 40 um
# of each other share a tie, up to the kit's fanout limit of 8: one tie per flop took 15 of the
# 300 cells in run 040. With area recovery, as in the base, only flops of one unit share a tie.
proc share_ties {flops} {
    set block [ord::get_db_block]
    set ties {}
    set units {}
    foreach inst $flops {
        if {[[$inst findITerm RESET_B] getNet] ne "NULL"} continue
        lassign [centre $inst] x y
        set unit top
        regexp {^(u_[^./]*)[./]} [string map {\\ ""} [$inst getName]] -> unit
        set tie NULL
        foreach candidate $ties {
            if {$::env(AREA_RECOVERY) && [dict get $units $candidate] ne $unit} continue
            lassign [centre $candidate] tie_x tie_y
            set net [[$candidate findITerm L_HI] getNet]
            if {[load_count $net] < 8 && abs($tie_x - $x) + abs($tie_y - $y) <= [[ord::get_db_block] micronsToDbu 40]} {
                set tie $candidate
                break
            }
        }
        if {$tie eq "NULL"} {
            set index [llength $ties]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] eco2_tie_$index]
            [$tie findITerm L_HI] connect [odb::dbNet_create $block eco2_tie_net_$index]
            lassign [$inst getLocation] flop_x flop_y
            $tie setLocation $flop_x $flop_y
            $tie setPlacementStatus PLACED
            lappend ties $tie
            dict set units $tie $unit
        }
        [$inst findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
    }
    return [llength $ties]
}

# INPUT REGISTERS
# A new register whose cone reads only existing nets goes to the mean place of those nets'
# drivers, so that the stage ahead of it stays short and the next stage carries the distance. The
# class registers of the error flags so sit beside their decoders, where a place between the
# decoders and the error registers stretched the decoder's cycle (run 040, review row E1).
proc cone_inputs {inst} {
    set inputs {}
    set seen {}
    set nets [list [[$inst findITerm D] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[$driver getPlacementStatus] ne "NONE"} {
            lappend inputs $driver
            continue
        }
        if {[[$driver getMaster] isSequential]} {
            return {}
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $inputs
}

proc place_input_registers {flops} {
    set placed {}
    foreach inst $flops {
        set inputs [cone_inputs $inst]
        if {![llength $inputs]} continue
        set sum_x 0
        set sum_y 0
        foreach driver $inputs {
            lassign [centre $driver] x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $inputs]}] [expr {$sum_y / [llength $inputs]}]
        $inst setPlacementStatus PLACED
        lappend placed $inst
        puts "eco2: [plain_name $inst] placed at its [llength $inputs] input drivers"
    }
    return $placed
}

# PLACEMENT
# A new cell goes to the mean of the placed pins on its nets, which the legalizer then turns into
# the nearest free sites. Cells that see only new cells take their places in later passes. A mean
# that falls in an enclosed area (a channel or the corridor) that none of those pins is in, or on
# a macro, is replaced by the nearest pin's place, so no net is drawn into a foreign area.
proc neighbour_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            if {[[$neighbour getMaster] getType] eq "BLOCK"} {
                lassign [$other getAvgXY] ok x y
            } else {
                lassign [centre $neighbour] x y
            }
            lappend places [list $x $y [area_of $::areas [microns $x] [microns $y]]]
        }
    }
    return $places
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc place_new_cells {cells} {
    set ::areas [enclosed_areas]
    set ::macro_boxes {}
    dict for {key macro} [table_macros] {
        set box [$macro getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $cells {
            set places [neighbour_places $inst]
            if {![llength $places]} continue
            set sum_x 0
            set sum_y 0
            foreach place $places {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
            }
            set x [expr {$sum_x / [llength $places]}]
            set y [expr {$sum_y / [llength $places]}]
            set area [area_of $::areas [microns $x] [microns $y]]
            if {[on_macro $x $y] || [lsearch -exact -index 2 $places $area] < 0} {
                set nearest inf
                foreach place $places {
                    lassign $place place_x place_y
                    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set target [list $place_x $place_y]
                    }
                }
                lassign $target x y
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "eco2: no place found for [$inst getName]"
        }
    }
}

# CLOCK LEAVES
# A new flop joins the nearest leaf of its clock that drives only flops and the tree's load
# cells, straight from the clock port, with fewer than 8 sinks and a sink in an area that the
# flop's own logic reaches. The flop then moves to that sink.
proc clock_leaves {root} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        set sinks_only_flops 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_scan_flop [$iterm getInst]] && ![string match clkload* [[$iterm getInst] getName]]} {
                set sinks_only_flops 0
            }
        }
        # A leaf of the smallest buffer was sized to its own sinks, and two more flops took one to
        # 0.287 ns at the slow corner against our 0.25 ns (run 043's first ECO 2).
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_1"} continue
        if {$sinks_only_flops && [load_count $net] < 8 && [clock_root $net] eq $root} {
            dict set leaves [$net getName] $net
        }
    }
    return $leaves
}

proc join_leaf {inst root {anywhere 0}} {
    lassign [centre $inst] x y
    set areas [lsort -unique [lmap place [neighbour_places $inst] {lindex $place 2}]]
    set best NULL
    set best_distance inf
    dict for {name net} [clock_leaves $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
            # A new flop is in no fence, so it takes no sink inside one: in run 043's first ECO 2
            # the legalizer moved flops placed at select fence sinks up to 50 um, after their ties
            # were shared (one tie then stood 95.9 um from a pin), and in the second, with leaves
            # of buf_1 left out, it freed the whole select fence to place one (717 cells changed).
            if {[[$iterm getInst] getGroup] ne "NULL"} continue
            lassign [centre [$iterm getInst]] sink_x sink_y
            if {!$anywhere && [lsearch -exact $areas [area_of $::areas [microns $sink_x] [microns $sink_y]]] < 0} continue
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_sink [$iterm getInst]
            }
        }
    }
    # A synchroniser placed between its two domains may see no leaf of its own clock in the areas
    # of its logic: the clk_sc leaves all lie in the corridor. It then takes the nearest free sink.
    if {$best eq "NULL" && !$anywhere} {
        puts "eco2: no leaf of $root in the areas $areas of [plain_name $inst], nearest free sink taken"
        return [join_leaf $inst $root 1]
    }
    if {$best eq "NULL"} {
        error "eco2: no leaf of $root with a free sink for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    lassign [$best_sink getLocation] sink_x sink_y
    $inst setLocation $sink_x $sink_y
    $inst setPlacementStatus PLACED
    return [list [$best getName] [microns $best_distance]]
}

# SCAN STITCHING
# The chains of the clock end within one flop of each other: each chain gets a quota, and the
# pairs of new flop and chain are taken nearest first. A flop goes in after the chain's nearest
# flop and takes that flop's scan enable net. Neither of its two chain neighbours may stand in
# another enclosed area than the new flop: on the run 033 base a new flop in channel 2 went in
# after a corridor flop 396 um away, and that stitch, routed across SRAMs B3, A3 and B2, left 203
# Metal4 shorts with the SRAM supplies that stopped the route.
proc cell_area {inst} {
    lassign [centre $inst] x y
    return [area_of $::eco2_areas [microns $x] [microns $y]]
}

proc areas_apart {first second} {
    return [expr {$first ne $second && $first ne "open" && $second ne "open"}]
}

proc nearest_in_chain {inst flops} {
    lassign [centre $inst] x y
    set area [cell_area $inst]
    set best_distance inf
    set best ""
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        if {[areas_apart $area [cell_area [lindex $flops $position]]] ||
                [areas_apart $area [cell_area [lindex $flops [expr {$position + 1}]]]]} continue
        lassign [centre [lindex $flops $position]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $position
        }
    }
    return [list $best $best_distance]
}

proc stitch_all {new_flops chains root} {
    set indices {}
    set total [llength $new_flops]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[clock_root [[[lindex [lindex $chains $index] 0] findITerm CLK] getNet] 1] eq $root} {
            lappend indices $index
            incr total [llength [lindex $chains $index]]
        }
    }
    set base [expr {$total / [llength $indices]}]
    set longer [expr {$total % [llength $indices]}]
    set quota {}
    foreach index [lsort -decreasing -command {apply {{a b} {
            upvar chains chains
            expr {[llength [lindex $chains $a]] - [llength [lindex $chains $b]]}}}} $indices] {
        set length [expr {$base + ($longer > 0)}]
        incr longer -1
        dict set quota $index [expr {$length - [llength [lindex $chains $index]]}]
        if {[dict get $quota $index] < 0} {
            error "eco2: chain $index is already longer than $length"
        }
    }

    set pairs {}
    foreach inst $new_flops {
        foreach index $indices {
            lassign [nearest_in_chain $inst [lindex $chains $index]] position distance
            if {$position eq ""} continue
            lappend pairs [list $distance [$inst getName] $index]
        }
    }
    set placed {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance name index
        if {[dict exists $placed $name] || [dict get $quota $index] <= 0} continue
        dict set placed $name $index
        dict incr quota $index -1
    }

    foreach inst $new_flops {
        if {![dict exists $placed [$inst getName]]} {
            error "eco2: no chain place for [plain_name $inst] within its area"
        }
    }
    set block [ord::get_db_block]
    dict for {name index} $placed {
        set inst [$block findInst $name]
        set flops [lindex $chains $index]
        lassign [nearest_in_chain $inst $flops] position distance
        set previous [lindex $flops $position]
        set following [lindex $flops [expr {$position + 1}]]
        set scan_net [[$following findITerm SCD] getNet]
        [$following findITerm SCD] disconnect
        [$following findITerm SCD] connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCD] connect $scan_net
        set enable [[$previous findITerm SCE] getNet]
        [$inst findITerm SCE] connect $enable
        dict set ::eco2_new_loads [$enable getName] $enable
        lset chains $index [linsert $flops [expr {$position + 1}] $inst]
        puts "eco2: [plain_name $inst] in chain $index after [plain_name $previous], [microns $distance] um away"
    }
    return $chains
}

set ::eco2_areas [enclosed_areas]
eco_begin
file copy -force $::env(RESULTS_DIR)/../eco1/6_final.spef $::env(RESULTS_DIR)/5_6_eco2_before.spef
read_extracted $::env(RESULTS_DIR)/5_6_eco2_before

# CONES FROM SYNTHESIS
# Cones of new and changed registers that read at most 10 leaves and are six or more gates deep as
# synthesized are mapped again for delay (flow/eco_cones.py, section Delay remapping): each
# decoder's classification reads its 8 syndrome bits, and came out 8 to 10 gates deep.
set block [ord::get_db_block]
write_verilog $::env(RESULTS_DIR)/5_6_eco2_before.v
set patch $::env(RESULTS_DIR)/5_6_eco2_patch.tcl
exec python3 $::env(FLOW_DIR)/eco_cones.py --new $::env(ECO2_SYNTH_NETLIST) --old $::env(ECO1_SYNTH_NETLIST) \
    --liberty {*}$::env(LIB_FILES) --database $::env(RESULTS_DIR)/5_6_eco2_before.v \
    --scratch $::env(RESULTS_DIR)/5_6_eco2_cones --out $patch --remap-leaves 10 --remap-levels 6 \
    --dont-use {*}$::env(DONT_USE_CELLS) \
    --yosys [expr {[info exists ::env(YOSYS_EXE)] ? $::env(YOSYS_EXE) : "yosys"}] >@ stdout 2>@ stderr
set chains_before [scan_chains]
source $patch
set removed [sweep $::eco2_old_data]
puts "eco2: [llength $removed] dead gates removed"
set listing [open $::env(REPORTS_DIR)/5_6_eco2_removed.txt w]
puts $listing [join $removed \n]
close $listing

# PLACEMENT, CLOCK AND SCAN
set new_cells {}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    if {[dict exists $::eco2_registers [$inst getName]]} {
        lappend flops $inst
    } else {
        lappend new_cells $inst
    }
}
set input_registers [place_input_registers $flops]
set other_flops [lmap inst $flops {if {$inst in $input_registers} continue; set inst}]
place_new_cells [concat $other_flops $new_cells]
set listing [open $::env(REPORTS_DIR)/5_6_eco2_flops.txt w]
set clocks {}
foreach inst $flops {
    set clock [dict get $::eco2_registers [$inst getName]]
    lassign [join_leaf $inst $clock] leaf distance
    dict lappend clocks $clock $inst
    puts $listing "[plain_name $inst] leaf $leaf ([load_count [[$inst findITerm CLK] getNet]] sinks, $distance um from its old centre)"
}
close $listing
puts "eco2: [share_ties $flops] ties for [llength $flops] new flops"
set chains $chains_before
dict for {clock members} $clocks {
    set chains [stitch_all $members $chains $clock]
}
puts "eco2: [tap_trees] new loads moved to the buffer trees of their nets"
split_fanout
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_cells $inst
    }
}
place_new_cells $new_cells
write_chains $::env(RESULTS_DIR)/scan_chains.txt [scan_chains]
puts "eco2: chain lengths before [lmap chain $chains_before {llength $chain}], after [lmap chain [scan_chains] {llength $chain}]"

# SIZING OF THE PATCH
# The cones come from synthesis with its smallest drives, and their gates now drive wires across
# the die: the read-back of registers 0x06 and 0x07 runs from the error registers at the spine to
# the configuration unit's answer register, and in run 038 eco2_43, a nand2_1, drove 120 fF in
# 1.29 ns (sign-off setup -2.110 ns and 8 slew misses, all at new gates). Before legalization the
# new cells, and the combinational drivers of the nets that gained new loads, are sized against
# the first revision's extraction, with the edited and new nets on the placement estimate. Every
# other cell is held by dont_touch, so repair sizes only those (cells_resized, outside the budget
# of added and moved cells), and buffers only nets over the electrical limits.
proc eco2_repair {} {
    lassign $::eco_before cells_before
    set block [ord::get_db_block]
    set edited [eco_edited_nets]
    set listing [open $::env(RESULTS_DIR)/5_6_eco2_unextracted.txt w]
    puts $listing [join $edited \n]
    close $listing
    # Each read_spef replaces every parasitic of its corner, so the estimate of the edited and new
    # nets goes into the file that is read (flow/spef_filter.py).
    estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_6_eco2_estimate.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 $::env(FLOW_DIR)/spef_filter.py $::env(RESULTS_DIR)/5_6_eco2_before.spef \
            $::env(RESULTS_DIR)/5_6_eco2_patched_$corner.spef $scale \
            $::env(RESULTS_DIR)/5_6_eco2_unextracted.txt $::env(RESULTS_DIR)/5_6_eco2_estimate_$corner.spef >@ stdout
        read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco2_patched_$corner.spef
    }
    set free {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            dict set free [$inst getName] 1
        }
    }
    foreach name $edited {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} continue
        if {[clock_root $net] ne ""} continue
        dict set free [$driver getName] 1
    }
    puts "eco2: [dict size $free] cells free to size"
    report_tns
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    # The electrical repair sees only the nets that a free cell drives: every other net is held.
    # Held cells would stop it where a free net has one as a load (RSZ-3006).
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [dict exists $free [$driver getName]]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set_max_fanout 8 [current_design]
    repair_design -slew_margin 20 -cap_margin 20
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    # Timing repair sizes only the free cells and those that the electrical repair added.
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [dict exists $free [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "eco2: [llength [eco_changed_cells]] cells new or changed after sizing, $resized of them existing cells resized"
}
# CLOCK CELLS HELD IN PLACE
# The legalizer locks the cells that the edit left alone, but where a new or resized cell finds no
# room it frees the locked cells around it, clock buffers among them: in run 045 five leaf
# buffers and a load cell of clk_core_east1 moved by up to 14 um beside the frame controller's
# first copy, which the frozen clock tree does not allow, and one of its registers then saw
# 227 ps of clock slew at the typical corner. Every clock buffer, inverter, gate and load cell (a
# cell with an input on a clock net whose outputs drive clock nets or nothing, registers left out
# unless they drive a clock) is set FIRM, which the legalizer never moves or frees, for this step
# and the closure rounds after it. The electrical round sets them back to PLACED from the list
# written here.
proc hold_clock_cells {path} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set on_clock 0
        set drives {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                lappend drives [expr {$net eq "NULL" ? "NONE" : [$net getSigType]}]
            } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                set on_clock 1
            }
        }
        if {!$on_clock || [llength [lsearch -all -inline -not -regexp $drives {^(CLOCK|NONE)$}]]} continue
        if {[[$inst getMaster] isSequential] && "CLOCK" ni $drives} continue
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
    set listing [open $path w]
    puts $listing [join $held \n]
    close $listing
    puts "eco2: [llength $held] clock cells held in place"
}
hold_clock_cells $::env(RESULTS_DIR)/5_6_eco2_clock_cells.txt

# The new cells are legalized first, so that sizing sees the places that they will route from.
# In run 038 the legalizer took them from the mean places of their pins into the nearest free
# sites, and the patch's slack fell from better than -0.30 ns on the estimate to -2.11 ns routed.
set places {}
foreach inst [$block getInsts] {
    if {![dict exists [lindex $::eco_before 0] [$inst getName]]} {
        dict set places [$inst getName] [$inst getLocation]
    }
}
split_at_mouths mouth_5_6_eco2 0
eco_legalize
set far 0
set listing [open $::env(REPORTS_DIR)/5_6_eco2_legalized.txt w]
dict for {name place} $places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x y
    set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    puts $listing "$name $distance"
    if {$distance > 20} {
        incr far
    }
}
close $listing
puts "eco2: $far of [dict size $places] new cells legalized more than 20 um from their first places"
eco2_repair

eco_finish_released 5_6_eco2

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../eco1/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING OF THE PATCHED LAYOUT
# Extraction rewrites the wires of nets on macro and port pins in a form that the detailed router
# rejects (DRT-1010), so the layout is extracted only after it is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco2_after.spef
read_extracted $::env(RESULTS_DIR)/5_6_eco2_after
foreach inst $flops {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==D"]
    report_checks -to $pin -path_delay max -format end
    report_checks -to $pin -path_delay min -format end
}
report_checks -path_delay max -group_path_count 5 -format end
