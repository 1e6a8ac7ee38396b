# The last closure round's finished database and extraction (ECO2_LAST_ROUND names its results
# folder), after the ECO step and the closure rounds of make eco2.
set start $::env(RESULTS_DIR)/../$::env(ECO2_LAST_ROUND)/6_final
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO2_LAST_ROUND)/6_final.odb ../$::env(ECO2_LAST_ROUND)/6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::eco_fresh_routes 1
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FLOW_DIR)/sizing.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# ELECTRICAL ROUND
# The patch's wires couple onto long nets of the first revision that stood close to their load
# limits, and the closure rounds route nets again beside them. In run 041 the 1,066 um downlink
# input net behind input3663 (buf_1) rose from 282 to 303 fF at the slow corner against 300, with
# its own wires unchanged, and in run 045 two nets of the frame controller's first copy ended at
# 313 and 314 fF after three closure rounds. The driver of each net over a slew or load limit on
# the last round's extraction takes the next drive of its cell, and only those nets and the
# resized cells' other nets are routed again. Setup is left to the closure rounds: the sizing
# that this round also did until run 045 stopped the tool there twice (signal 6, an assertion in
# OpenSTA's delay tables, after a trial size of a port buffer was set back).
file copy -force $start.spef $::env(RESULTS_DIR)/5_7_eco2_start.spef
read_extracted $::env(RESULTS_DIR)/5_7_eco2_start

proc limit_violators {} {
    set drivers {}
    foreach check {-max_slew -max_capacitance} {
        utl::redirectStringBegin
        report_check_types $check -violators
        set report [utl::redirectStringEnd]
        foreach line [split $report \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
            set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                error "eco2: clock net [get_full_name $net] over a slew or load limit at $pin_name"
            }
            foreach driver [get_pins -of_objects $net -filter "direction==output"] {
                dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $pin_name
            }
        }
    }
    return $drivers
}

report_worst_slack -max
set drivers [limit_violators]
puts "eco2: [dict size $drivers] drivers over a slew or load limit"
set block [ord::get_db_block]
if {[dict size $drivers]} {
    eco_begin
    dict for {name pin_name} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set larger [next_drive $master]
        if {$larger eq {}} {
            error "eco2: no larger drive than $master for $name ($pin_name over its limit)"
        }
        $inst swapMaster [[ord::get_db] findMaster $larger]
        puts "eco2: $name from $master to $larger for $pin_name"
    }
    eco_finish_released 5_7_eco2_electrical
}

# The clock cells that the ECO step held in place are set back to PLACED.
set listing [open $::env(RESULTS_DIR)/5_6_eco2_clock_cells.txt]
set names [split [string trim [read $listing]] \n]
close $listing
# A held cell that a round left in another status (run 046: a clock gate, which was PLACED at
# this point) is listed and keeps it; a missing one stops the round.
set released 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: held clock cell $name is missing"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        puts "eco2: held clock cell $name is [$inst getPlacementStatus], not FIRM"
        continue
    }
    $inst setPlacementStatus PLACED
    incr released
}
puts "eco2: $released of [llength $names] held clock cells set back to PLACED"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction rewrites the wires of nets on macro and port pins in a form that the detailed router
# rejects (DRT-1010), so the layout is extracted only after it is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_eco2_after.spef
read_extracted $::env(RESULTS_DIR)/5_7_eco2_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
if {[dict size [limit_violators]]} {
    error "eco2: drivers over a slew or load limit after the electrical round"
}
