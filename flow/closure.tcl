# Each round starts from the finished database and extraction of the round before, the first from
# the finished base. CLOSURE_START names that round's results folder.
set start $::env(RESULTS_DIR)/../$::env(CLOSURE_START)/6_final
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(CLOSURE_START)/6_final.odb ../$::env(CLOSURE_START)/6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# The kit's RCX rules give one nominal extraction. Sign-off scales its capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, through the SPEF's capacitance unit, and so does this
# step. Nets that this script edits in the database lose their extraction and are timed on the
# placement estimate, as are the nets that repair adds or changes. Each read_spef replaces every
# parasitic of its corner, so the estimate of the edited nets goes into the file that is read:
# until run 038 they were left out of it and timed with no wire at all.
proc read_extracted {dropped} {
    global start
    set listing [open $::env(RESULTS_DIR)/unextracted_nets.txt w]
    puts $listing [join $dropped \n]
    close $listing
    estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/estimate.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 $::env(FLOW_DIR)/spef_filter.py $start.spef $::env(RESULTS_DIR)/start_$corner.spef \
            $scale $::env(RESULTS_DIR)/unextracted_nets.txt $::env(RESULTS_DIR)/estimate_$corner.spef >@ stdout
        read_spef -corner $corner $::env(RESULTS_DIR)/start_$corner.spef
    }
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}

eco_begin
read_extracted {}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set edited {}

# SCAN PORT BUFFERS
# A scan port that the route stage left without a buffer gets one (flow/setup.tcl).
set port_nets [buffer_scan_ports]
lappend edited {*}$port_nets
puts "closure: [llength $port_nets] scan port buffers"

# BUFFER CHAINS ON FAILING PATHS
# Earlier repairs left chains of small buffers placed for an older placement: one crossbar select
# bit runs 1,370 um through eight of them for a 285 um distance (run 023). Every repair buffer in
# the buffer tree of a net on a failing setup path goes, and repair builds that tree again on the
# present placement.
proc is_repair_buffer {cell} {
    return [expr {[string match sg13g2_buf_* [get_property $cell ref_name]] &&
        [regexp {(^|/)(fanout|rebuffer|wire|max_cap|load_slew|split)[0-9]+$} [get_full_name $cell]]}]
}

proc buffer_tree {cell} {
    set root [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    while 1 {
        set driver [get_cells -of_objects [get_pins -of_objects $root -filter "direction==output"]]
        if {[llength $driver] != 1 || ![is_repair_buffer $driver]} break
        set root [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
    }
    set tree {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            foreach buffer [get_cells -of_objects $load] {
                if {[is_repair_buffer $buffer] && ![dict exists $tree [get_full_name $buffer]]} {
                    dict set tree [get_full_name $buffer] $buffer
                    lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
                }
            }
        }
    }
    return $tree
}

# GATES OF ONE DRIVE ON FAILING PATHS
# Every gate on a path within the margin whose output slew is over the limit and which the kit has
# in no larger drive gets a buffer at its own place, which takes over all its loads.
proc larger_drive_exists {cell} {
    set ref [get_property $cell ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $ref -> stem drive]} {
        return 0
    }
    foreach lib_cell [get_lib_cells -quiet */${stem}_*] {
        if {[regexp "^${stem}_(\[0-9\]+)\$" [get_name $lib_cell] -> other] && $other > $drive} {
            return 1
        }
    }
    return 0
}

# CLOSURE_REBUFFER_PATHS, if set, takes that many paths through distinct pins to each endpoint
# (one by default). After ECO 2 of run 045 decoder 7's class registers were reached within the
# margin over several syndrome inputs, each from an o21ai_1 into 48 to 117 fF, and one path an
# endpoint left the others for later rounds.
proc rebuffer_weak_gates {margin slew_limit} {
    set nets {}
    set paths [expr {[info exists ::env(CLOSURE_REBUFFER_PATHS)] ? $::env(CLOSURE_REBUFFER_PATHS) : 1}]
    set unique [expr {$paths > 1 ? "-unique_paths_to_endpoint" : ""}]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count $paths {*}$unique -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set master [$inst getMaster]
            if {[$master isSequential] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
            if {[larger_drive_exists $cell] || [get_property $pin slew_max] < $slew_limit} continue
            set net [get_nets -of_objects $pin]
            if {[llength [[sta::sta_to_db_net $net] getBTerms]]} continue
            dict set nets [get_full_name $net] [list $net $inst [get_property $pin slew_max]]
        }
    }
    set index 0
    dict for {name entry} $nets {
        lassign $entry net inst slew
        lassign [$inst getLocation] x y
        puts "closure: buffer after [$inst getName] ([[$inst getMaster] getName], [format %.2f $slew] ns) on $name"
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [microns $x] [microns $y]] \
            -buffer_name closure$::env(CLOSURE_ROUND)_rebuffer_$index -net_name closure$::env(CLOSURE_ROUND)_rebuffer_net_$index
        incr index
    }
    return $index
}

# With CLOSURE_REPAIR = sizing the chains stay, and repair only buffers the nets over the
# electrical limits and sizes cells (below).
set chains {}
if {$::env(CLOSURE_REPAIR) eq "full"} {
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        foreach cell [get_cells -quiet -of_objects $pin] {
            if {[dict exists $chains [get_full_name $cell]] || ![is_repair_buffer $cell]} continue
            set chains [dict merge $chains [buffer_tree $cell]]
        }
    }
}
}

# remove_buffers stops on extracted parasitics (EST-0104), so each buffer is taken out in the
# database, its loads joining its input net.
set removed 0
foreach buffer [dict values $chains] {
    set inst [sta::sta_to_db_inst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} continue
    lappend edited [$input getName] [$output getName]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "closure: $removed repair buffers removed from the trees of failing paths"

# The edited nets are left out of the extraction, which is read again.
read_extracted [lsort -unique $edited]

# CLOCK TRIM
# Delay buffers that balancing put ahead of registers that the routed wires made the latest go
# while the clk_core spread at the slow corner is over 0.40 ns (flow/clock_guard.tcl), before
# repair sees the new arrivals.
source $::env(FLOW_DIR)/clock_guard.tcl
proc closure_retime {nets} {
    global edited
    read_extracted [lsort -unique [concat $edited $nets]]
}
set trimmed [expr {$::env(AREA_RECOVERY) ? [clock_trim clk_core 0.40 4 closure_retime] : {}}]
puts "closure: [llength $trimmed] clock nets joined by the clock trim"
lappend edited {*}$trimmed

# SMALLER BUFFERS WITH SLACK
# The routed base of run 042c came out at 49.8% of the core, and ECO 2 took it to 50.0%, just
# over our band. On its extracted wires 219 buf_8 and 7 buf_16 outside the clock tree had 0.5 ns
# of setup slack or more. In the last round each data buffer of eight or sixteen drives whose
# output has at least 0.8 ns of setup slack takes the next smaller drive, and keeps it if the
# output still has 0.4 ns and its loads see at most 0.6 ns of slew at the slow corner. Port,
# mouth and clock buffers keep their sizes. The repair below then sees the new sizes.
proc downsize_buffers {min_slack slew_limit} {
    set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
    set count 0
    set saved 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $smaller [$master getName]] || [$inst isDoNotTouch]} continue
        if {[regexp {^(input|output|clock|clkbuf|delaybuf|mouth)} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set pin [get_pins -quiet [$inst getName]/X]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack < $min_slack} continue
        set next [[ord::get_db] findMaster [dict get $smaller [$master getName]]]
        $inst swapMaster $next
        set slack [get_property $pin slack_max]
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
        if {![string is double -strict $slack] || $slack < $min_slack / 2 || $slew > $slew_limit} {
            $inst swapMaster $master
            continue
        }
        incr count
        set saved [expr {$saved + ([$master getWidth] - [$next getWidth]) * [$master getHeight] / 1e6}]
    }
    return [list $count $saved]
}
if {$::env(AREA_RECOVERY) && $::env(CLOSURE_ROUND) == $::env(CLOSURE_ROUNDS)} {
    lassign [downsize_buffers 0.8 0.6] count saved
    puts [format "closure: %d buffers take the next smaller drive, %.0f um2 less" $count $saved]
    # New masters leave the parasitics out of step for repair (EST-0104 in run 043's first try of
    # this round), so the extraction is read again.
    closure_retime {}
}

# REPAIR ON THE EXTRACTED WIRES
# The kit's Liberty holds every net to a fanout of 8, which repair sees only from the SDC.
# CLOSURE_REPAIR = full also rebuffers and clones on failing paths. On the rebuilt base of run
# 033 that changed 1,280 cells and sent 360 nets through buffers stacked at the channel mouths,
# and the detailed route stalled at about 2,300 violations. Sizing alone keeps the change small:
# on the same base, repair_design took setup from -5.66 to -3.33 ns with 249 buffers, and sizing
# then to -1.70 ns, with the extraction of the unchanged nets.
# CLOSURE_DESIGN_MARGIN sets repair_design's slew and load margins, in percent. On the base of
# run 038, whose route stage repairs with 20%, the closure's 30% buffered 118 nets, among them the
# check channel's word nets, whose new routes then stood at 90 Metal4 shorts with the supplies of
# SRAM B4 (run 038, as in runs 032, 033 and 037); with none, only the nets over the limits change.
set design_margin [expr {[info exists ::env(CLOSURE_DESIGN_MARGIN)] ? $::env(CLOSURE_DESIGN_MARGIN) : 30}]
set_max_fanout 8 [current_design]
repair_design -slew_margin $design_margin -cap_margin $design_margin
# CLOSURE_REPAIR = design stops after the electrical repair.
if {$::env(CLOSURE_REPAIR) eq "full"} {
    repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,clone"
} elseif {$::env(CLOSURE_REPAIR) eq "sizing"} {
    # CLOSURE_SIZING_MOVES, if set, replaces the moves of the sizing round. On ECO 2's rounds of
    # run 045 the pin swap stopped the tool in the global router (signal 11 in addDirtyNet, after
    # a round that had added buffers), so those rounds size only.
    set moves [expr {[info exists ::env(CLOSURE_SIZING_MOVES)] ? $::env(CLOSURE_SIZING_MOVES) : "sizeup,swap"}]
    repair_timing -setup -setup_margin 0.1 -sequence $moves
} elseif {$::env(CLOSURE_REPAIR) eq "rebuffer"} {
    # Sizing cannot help a gate that the kit has in one drive only: after two sizing rounds on the
    # base of run 038 the worst paths ran through an o21ai_1 driving 157 fF over 430 um into a
    # decoder (1.88 ns) and a nand3_1 driving 87 fF in the crossbar (1.06 ns). Such a gate gets a
    # buffer at its own place that drives its net, then repair sizes. repair_timing's own buffer
    # move stops the tool in the global router (signal 11 in makeBufferedNetGroute, run 039, as
    # the routed database has guides), and a pin swap after a new buffer did the same.
    # CLOSURE_REBUFFER_SLEW, if set, replaces the slew of 0.75 ns over which such a gate gets its
    # buffer. After ECO 2's rounds of run 045 decoder 7's classification ran through gates of one
    # drive at 0.4 to 0.6 ns into 37 to 51 fF each, over wires that the congested decoder area
    # had sent round about (231 um for a box of 33 by 49 um).
    set rebuffer_slew [expr {[info exists ::env(CLOSURE_REBUFFER_SLEW)] ? $::env(CLOSURE_REBUFFER_SLEW) : 0.75}]
    set inserted [rebuffer_weak_gates $::env(CLOSURE_SETUP_MARGIN) $rebuffer_slew]
    puts "closure: $inserted buffers after gates of one drive"
    repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN) -sequence "sizeup"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# CLOCK SLEW AND TIES
# The last round grows the tree buffers that the extracted wires take over the guard slew, and
# brings each tie with a load beyond 45 um back to the middle of its loads: in run 042 the
# registers of the select fence spread after the tree, which left a buf_1 leaf at 164 ps at the
# typical corner and ties up to 79 um from their pins on the routed base.
if {$::env(AREA_RECOVERY) && $::env(CLOSURE_ROUND) == $::env(CLOSURE_ROUNDS)} {
    clock_slew_guard
    puts "closure: ties moved back to their loads and ties added: [recentre_ties 45]"
}
join_copy_fences
report_tns
report_worst_slack -max
report_worst_slack -min

# ROUTING AGAIN
# CLOSURE_ROUTE = incremental legalizes the new and changed cells and routes only the nets that
# they touch (flow/eco.tcl), then writes the filled database for the final report. On the run 024
# layout this left Metal5 shorts where repaired nets cross an SRAM (run 025).
# CLOSURE_ROUTE = full removes every signal wire and hands the database to the flow's own route
# stage. On the same layout global routing then overflowed by 757 to 1,179 units in the channel
# mouths against 17 with no repair (run 029), and detailed routing did not converge.
# MOUTH FENCES
# The mouth fences steer global placement. On the routed base they are 90 to 96% full, and the
# cells that repair adds or sizes up there found no room, even with every neighbour freed (run
# 031). The closure dissolves them: their cells stay where they are, and the legalizer places the
# changed cells at the nearest free sites, inside or next to the former fence.
mouth_fences_aside

# VIOLATIONS OF THE START
# Nets with a routing violation left in the start database are routed again.
if {$::env(CLOSURE_START) eq "base"} {
    set start_drc $::env(REPORTS_DIR)/../base/5_route_drc.rpt
} else {
    set start_drc $::env(REPORTS_DIR)/../$::env(CLOSURE_START)/closure_[expr {$::env(CLOSURE_ROUND) - 1}]_drc.rpt
}
set ::eco_extra_nets [drc_nets $start_drc]
puts "closure: [llength $::eco_extra_nets] nets with violations in the start database: $::eco_extra_nets"

# Nets are split only where they enter an enclosed area. Sending every net driven inside an
# area out through its mouth as well added 250 buffers stacked at the six mouths on the rebuilt
# base, and the check-byte nets that it was written for now keep off the macros by the route's
# layer adjustment over the SRAMs.
# ORFS sources this script at the top level, where a return stops the run with an error (run
# 038), so the full route is the else branch.
if {$::env(CLOSURE_ROUTE) eq "incremental"} {
    eco_finish closure_$::env(CLOSURE_ROUND) 0
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    foreach name {6_1_fill.sdc 6_final.sdc} {
        file copy -force $start.sdc $::env(RESULTS_DIR)/$name
    }
} else {

    split_at_mouths mouth_closure_$::env(CLOSURE_ROUND) 1
    eco_legalize
    puts "closure: [llength [eco_changed_cells]] cells added, resized or moved"

    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "closure: $destroyed wires removed"
    orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
    file copy -force $start.sdc $::env(RESULTS_DIR)/4_cts.sdc
}
