source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/mouths.tcl
source $::env(FLOW_DIR)/eco.tcl
set ::eco_fresh_routes 1
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FLOW_DIR)/sizing.tcl
set ::sizing_tag eco2
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# ELECTRICAL ROUND
# The patch's wires couple onto long nets of the first revision that stood close to their load
# limits. In run 041 the 1,066 um downlink input net behind input3663 (buf_1) rose from 282 to
# 303 fF at the slow corner against 300, with its own wires unchanged. The driver of each net over
# a slew or load limit on the patched layout's extraction takes the next drive of its cell, and
# only those nets and the resized cells' other nets are routed again.
read_extracted $::env(RESULTS_DIR)/5_6_eco2_after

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

# SETUP
# The patch's wires also couple onto nets of near-critical paths of the first revision. On the
# base of run 042c the staging fan-out into egress_data[19] gained 10 fF on one buffer net whose
# own wires had not changed (fanout5003), and setup fell from +0.046 to -0.011 ns in the flow's
# reading. The round sizes at most 20 cells on paths within 0.03 ns of failing (flow/sizing.tcl).
# A resized cell counts apart from the added and moved cells unless the legalizer moves it.
set setup_margin 0.03

report_worst_slack -max
set drivers [limit_violators]
set worst [worst_setup]
puts [format "eco2: %d drivers over a slew or load limit, worst setup slack %.3f ns" [dict size $drivers] [expr {$worst * 1e9}]]
if {![dict size $drivers] && $worst >= $setup_margin * 1e-9} {
    puts "eco2: no driver over a slew or load limit and no path within the margin"
    exit
}

# The sizes are chosen on the timing read above and set back, and eco_begin then records the
# database and takes the fillers out: with the fillers gone the timing engine stopped on an
# internal assertion at its next query (trial of this step on run 042c's base).
set block [ord::get_db_block]
set setup_sizes {}
if {$worst < $setup_margin * 1e-9} {
    foreach name [size_setup_paths $setup_margin 20] {
        set inst [$block findInst $name]
        dict set setup_sizes $name [[$inst getMaster] getName]
    }
    report_worst_slack -max
    report_worst_slack -min
    dict for {name master} $::setup_originals {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    puts "eco2: [dict size $setup_sizes] cells sized for setup"
}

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
dict for {name master} $setup_sizes {
    set inst [$block findInst $name]
    if {[dict exists $drivers $name]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
}
eco_finish_released 5_7_eco2_electrical

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extraction rewrites the wires of nets on macro and port pins in a form that the detailed router
# rejects (DRT-1010), so the layout is extracted only after it is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco2_after.spef
read_extracted $::env(RESULTS_DIR)/5_6_eco2_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
if {[dict size [limit_violators]]} {
    error "eco2: drivers over a slew or load limit after the electrical round"
}
