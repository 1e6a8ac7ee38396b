# ECO 1 starts from the signed-off base revision, ECO_START (SIGNED_VARIANT in the Makefile): the
# finished base or the last closure round.
set ::eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "base"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::eco_start/6_final.odb ../$::eco_start/6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::eco_fresh_routes $::env(AREA_RECOVERY)
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# NETLIST QUERIES
proc leaf_name {inst} {
    return [lindex [split [string map {\\ "" / .} [$inst getName]] .] end]
}

# The register of a copy that synthesis named after the RTL name (take, frame[0]).
proc copy_register {copy name} {
    set found {}
    foreach inst [instances_under u_ctrl.u_copy$copy] {
        if {[[$inst getMaster] isSequential] && [string equal -length [string length "$name\$"] "$name\$" [leaf_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "copy $copy has [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# Register outputs in the fan-in of a net, through at most depth gates. Buffers count no level.
proc fanin_registers {net depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    if {[[$driver getMaster] isSequential]} {
        return [list [$net getName]]
    }
    if {![is_buffer $driver]} {
        incr depth -1
    }
    if {$depth < 0} {
        return {}
    }
    set found {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[fanin_registers [$iterm getNet] $depth]
        }
    }
    return [lsort -unique $found]
}

# The net itself and the outputs of the buffers behind it.
proc buffered_copies {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $nets
}

# The vote of three copies' registers. Starting at the first copy's register, gates are followed
# forward until a gate's output depends on the registers of all three copies.
proc voted_net {registers} {
    set outputs {}
    foreach register $registers {
        lappend outputs [[$register findITerm Q] getNet]
    }
    set wanted [lsort [lmap net $outputs {$net getName}]]
    set frontier [list [lindex $outputs 0]]
    for {set depth 1} {$depth <= 3} {incr depth} {
        set next {}
        set votes {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [output_net $inst] eq "NULL"} continue
                foreach out [buffered_copies [output_net $inst]] {
                    lappend next $out
                    if {![is_buffer [net_driver $out]] && [fanin_registers $out $depth] eq $wanted} {
                        dict set votes [$out getName] $out
                    }
                }
            }
        }
        if {[dict size $votes] == 1} {
            return [lindex [dict values $votes] 0]
        }
        # Synthesis can build other functions of the same three registers at the same depth
        # (with the per-channel table voters of run 033, a gate beside u_ctrl.voted[18]). The
        # voter's own output keeps its netlist name, so a single named candidate among unnamed
        # ones is the vote. The equivalence check of the revision against its RTL proves it.
        if {[dict size $votes] > 1} {
            set named [dict filter $votes key *]
            foreach name [dict keys $votes] {
                if {[regexp {^_[0-9]+_$} $name]} {
                    dict unset named $name
                }
            }
            if {[dict size $named] == 1} {
                puts "eco1: [dict size $votes] candidate votes of $wanted, the named one taken: [dict keys $named]"
                return [lindex [dict values $named] 0]
            }
            error "[dict size $votes] candidate votes of $wanted: [dict keys $votes]"
        }
        set frontier [lsort -unique $next]
    }
    error "no vote of $wanted found"
}

# The copy of a voted net, the net or a buffer's output, with a free fanout slot and a pin
# nearest to the point (in dbu). The kit's Liberty allows a fanout of 8.
proc nearest_tap {net x y} {
    set best NULL
    set best_distance inf
    foreach candidate [buffered_copies $net] {
        if {[load_count $candidate] >= 8} continue
        foreach iterm [$candidate getITerms] {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            if {!$ok} continue
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# PLACEMENT
# The free sites in the fence of a group nearest to a point (in dbu), for a new cell of master.
proc free_spot {master group x y} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set window [dbu 30]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $window - $width || [$box xMin] > $x + $window + $width} continue
        if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set best {}
    set best_distance inf
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y) > $window || [$row_box dy] != [$master getHeight]} continue
        set step [[$row getSite] getWidth]
        set row_taken {}
        foreach box $taken {
            lassign $box x0 y0 x1 y1
            if {$y0 < [$row_box yMax] && $y1 > $row_y} {
                lappend row_taken [list $x0 $x1]
            }
        }
        foreach fence [[$group getRegion] getBoundaries] {
            if {[$fence yMin] > $row_y || [$fence yMax] < [$row_box yMax]} continue
            set low [expr {max([$fence xMin], [$row_box xMin])}]
            set high [expr {min([$fence xMax], [$row_box xMax]) - $width}]
            set origin [$row_box xMin]
            set first [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
            for {set spot_x $first} {$spot_x <= $high} {incr spot_x $step} {
                set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
                if {$distance >= $best_distance} continue
                set free 1
                foreach span $row_taken {
                    lassign $span x0 x1
                    if {$x0 < $spot_x + $width && $x1 > $spot_x} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $spot_x $row_y [$row getOrient]]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq {}} {
        error "no free site for [$master getName] in [$group getName] near [microns $x] [microns $y]"
    }
    return $best
}

proc place_new {name master_name group x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_spot $master $group $x $y] spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    return $inst
}

# A tap on a voted net for a copy's new gate. Where every copy of the net already drives 8 loads,
# the copy's own loads of the net move behind a new buffer in its fence, which drives the new gate
# as well.
proc copy_tap {copy name net x y} {
    set tap [nearest_tap $net $x $y]
    if {$tap ne "NULL"} {
        return $tap
    }
    set block [ord::get_db_block]
    set group [$block findGroup copy$copy]
    set best_loads {}
    foreach candidate [buffered_copies $net] {
        set loads {}
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > [llength $best_loads]} {
            set best_loads $loads
            set source $candidate
        }
    }
    if {![llength $best_loads]} {
        error "every copy of [$net getName] drives 8 loads, and none of them in copy $copy"
    }
    set buffer [place_new $name sg13g2_buf_1 $group $x $y]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    foreach iterm $best_loads {
        $iterm disconnect
        $iterm connect $output
    }
    puts "eco1: [llength $best_loads] loads of [$source getName] in copy $copy moved behind $name"
    return $output
}

# A spare gate of the copy's cluster whose output is still free.
proc free_spare {copy master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_copy${copy}_* [$inst getName]] && [[$inst getMaster] getName] eq $master_name \
                && [output_net $inst] eq "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_paths {} {
    foreach copy {0 1 2} {
        set take [copy_register $copy take]
        set pin [get_pins -of_objects [get_cells [$take getName]] -filter "name==D"]
        report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew}
        report_checks -to $pin -path_delay min -format end
    }
}

eco_begin
file copy -force $::env(RESULTS_DIR)/../$::eco_start/6_final.spef $::env(RESULTS_DIR)/5_5_eco1_before.spef
read_extracted $::env(RESULTS_DIR)/5_5_eco1_before
take_paths

# SWAP ON FRAME 0
# The take register of each copy loads its old term AND both bits of the voted frame. The voted
# frame is the vote that the frame registers already load from, and each copy gets its own gates.
# Where a copy's spare cluster still has a free and2 and mux2, they make the AND (the mux2 selects
# the spare cluster's low tie while voted frame bit 0 is low); elsewhere a new and3 is placed in
# free sites of the copy's fence.
set block [ord::get_db_block]
set voted {}
foreach bit {0 1} {
    set registers [lmap copy {0 1 2} {copy_register $copy "frame\[$bit\]"}]
    dict set voted $bit [voted_net $registers]
    puts "eco1: voted frame bit $bit is [[dict get $voted $bit] getName]"
}

set listing [open $::env(REPORTS_DIR)/5_5_eco1_edit.txt w]
for {set copy 0} {$copy < 3} {incr copy} {
    set take [copy_register $copy take]
    set group [$take getGroup]
    set data_pin [$take findITerm D]
    set old_data [$data_pin getNet]
    set new_data [odb::dbNet_create $block eco1_copy${copy}_take_d]
    $data_pin disconnect
    $data_pin connect $new_data

    set and2 [free_spare $copy sg13g2_and2_1]
    set mux2 [free_spare $copy sg13g2_mux2_1]
    if {$and2 ne "NULL" && $mux2 ne "NULL"} {
        set partial [odb::dbNet_create $block eco1_copy${copy}_take_frame1]
        foreach spare [list $and2 $mux2] {
            $spare setDoNotTouch 0
        }
        lassign [centre $and2] x y
        set frame1 [copy_tap $copy eco1_copy${copy}_frame1 [dict get $voted 1] $x $y]
        foreach {pin net} [list A $old_data B $frame1 X $partial] {
            [$and2 findITerm $pin] disconnect
            [$and2 findITerm $pin] connect $net
        }
        lassign [centre $mux2] x y
        set frame0 [copy_tap $copy eco1_copy${copy}_frame0 [dict get $voted 0] $x $y]
        foreach {pin net} [list A1 $partial S $frame0 X $new_data] {
            [$mux2 findITerm $pin] disconnect
            [$mux2 findITerm $pin] connect $net
        }
        set cells [list [$and2 getName] [$mux2 getName]]
    } else {
        lassign [centre [net_driver $old_data]] driver_x driver_y
        lassign [centre $take] take_x take_y
        set and3 [place_new eco1_copy${copy}_take sg13g2_and3_1 $group \
            [expr {($driver_x + $take_x) / 2}] [expr {($driver_y + $take_y) / 2}]]
        lassign [centre $and3] x y
        set frame0 [copy_tap $copy eco1_copy${copy}_frame0 [dict get $voted 0] $x $y]
        set frame1 [copy_tap $copy eco1_copy${copy}_frame1 [dict get $voted 1] $x $y]
        foreach {pin net} [list A $old_data B $frame0 C $frame1 X $new_data] {
            [$and3 findITerm $pin] connect $net
        }
        set cells [list [$and3 getName]]
    }
    foreach name $cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set line [format "copy %d: %s %s at (%.2f %.2f)" $copy $name [[$inst getMaster] getName] [microns $x] [microns $y]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                append line " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        puts "eco1: $line"
        puts $listing $line
    }
    puts $listing "copy $copy: [$take getName] D from [$new_data getName], old term [$old_data getName]"
}
close $listing

eco_finish_released 5_5_eco1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::eco_start/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# TIMING OF THE PATCHED LAYOUT
# Extraction rewrites the wires of nets on macro and port pins in a form that the detailed router
# rejects (DRT-1010), so the layout is extracted only after it is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco1_after.spef
read_extracted $::env(RESULTS_DIR)/5_5_eco1_after
take_paths
