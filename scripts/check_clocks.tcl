# Usage: [DATABASE=cts.odb] [SPEF_SLOW=slow.spef SPEF_FAST=fast.spef] [MODE=shift] openroad -no_init -threads 4 -exit scripts/check_clocks.tcl

# LIMITS
set insertion_limit(clk_core,slow) 3.0 ;# latest flop arrival, ns
set insertion_limit(clk_core,fast) 1.5 ;# latest flop arrival, ns
set skew_limit(clk_core,slow) 0.45     ;# flop spread, ns
set skew_limit(clk_core,fast) 0.25     ;# flop spread, ns
set insertion_limit(clk_sc,slow) 3.0   ;# latest flop arrival, ns
set insertion_limit(clk_sc,fast) 1.5   ;# latest flop arrival, ns
set skew_limit(clk_sc,slow) 0.45       ;# flop spread, ns
set skew_limit(clk_sc,fast) 0.25       ;# flop spread, ns
set sram_early_min 0.0                 ;# A_CLK ahead of its capture registers, slow, ns
set sram_early_max 2.0                 ;# A_CLK ahead of its capture registers, slow, ns
set clock_slew_limit(slow) 0.25        ;# every pin of a clock net, ns
set clock_slew_limit(fast) 0.15        ;# every pin of a clock net, ns

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/flow/results/ihp-sg13g2/foix_elx/base/4_cts.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/ihp-sg13g2
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc stop {name detail} {
    result $name 0 $detail
    puts "clock check: stopped"
    exit 1
}

proc finish {} {
    global failures
    if {$failures} {
        puts "clock check: $failures failed"
        exit 1
    }
    puts "clock check: all passed"
    exit 0
}

if {$mode ni {func shift}} {
    stop mode "no mode $mode, func or shift"
}

# LIBRARIES
set views $root/build/flow/views
set libraries [list \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    slow $views/${sram}_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    fast $views/${sram}_fast_1p32V_m55C.lib]
foreach {corner library} $libraries {
    if {![file exists $library]} {
        if {[file dirname $library] eq $views} {
            stop liberty "$library is missing. The Makefile writes the SRAM views (make $library)."
        }
        stop liberty "$library is missing"
    }
}
define_corners slow fast
foreach {corner library} $libraries {
    read_liberty -corner $corner $library
}

# DESIGN
if {![file exists $database]} {
    stop database "$database does not exist"
}
if {[catch {read_db $database} message]} {
    stop database "$database: $message"
}
source $root/flow/setup.tcl

# The constraints propagate the clocks only when the tree is built.
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
    stop constraints "constraints/$mode.sdc: $message"
}
source $root/flow/set_rc.tcl

# PARASITICS
set spef {}
foreach corner {slow fast} {
    set setting SPEF_[string toupper $corner]
    if {[info exists ::env($setting)] && $::env($setting) ne ""} {
        dict set spef $corner $::env($setting)
    }
}
if {[dict size $spef] == 1} {
    stop parasitics "SPEF_SLOW and SPEF_FAST go together, only [dict keys $spef] given"
}
if {[dict size $spef]} {
    dict for {corner file} $spef {
        if {![file exists $file]} {
            stop parasitics "$file does not exist"
        }
        if {[catch {read_spef -corner $corner $file} message]} {
            stop parasitics "$file: $message"
        }
    }
    set parasitics "read from [dict get $spef slow] and [dict get $spef fast]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clocks of $database in mode $mode"
puts "parasitics $parasitics, late arrivals of the rising edge in ns"
sta::find_timing

# CLOCK SLEW
# Late slew, the worse of rise and fall, at every pin of every net that the database marks as a
# clock, drivers included. Each corner is read on its own, since the pin's slew property gives the
# worst over corners only. A pin that timing does not know or gives no slew for counts against the
# corner.
set clock_pins {}
set clock_terms 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    incr clock_terms [llength [$db_net getITerms]]
    lappend clock_pins {*}[get_pins -quiet -of_objects $net]
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set limit $clock_slew_limit($corner)
    set worst {-1.0 -}
    set over {}
    set missing {}
    foreach pin $clock_pins {
        set slew 0.0
        set complete [llength [$pin vertices]]
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                if {![string is double -strict $value] || $value <= 0.0} {
                    set complete 0
                } elseif {$value > $slew} {
                    set slew $value
                }
            }
        }
        if {!$complete} {
            lappend missing [get_full_name $pin]
            continue
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
        if {$slew > $limit} {
            lappend over [get_full_name $pin]
        }
    }
    set unmatched [expr {$clock_terms - [llength $clock_pins]}]
    result $corner.$mode.slew [expr {$clock_terms > 0 && !$unmatched && ![llength $missing] && ![llength $over]}] \
        [string trim [format "worst %.3f at %s (at most %.2f), %d of %d pins over, %d without a slew, %d not in timing %s" \
            {*}$worst $limit [llength $over] [llength $clock_pins] [llength $missing] $unmatched \
            [join [lrange [concat $missing $over] 0 2] {, }]]]
}

# The tree's arrivals and skew are held in func, so shift mode stops at the slews.
if {$mode eq "shift"} {
    finish
}

# ARRIVALS
# Late arrival at a pin from its clock port, as a dict from {corner clock} to ns. Every flop of the
# kit and the SRAM take their clock on the rising edge. A tag that does not parse counts as a
# failure, since a missed arrival would shrink the spread.
set unparsed 0
proc late_arrivals {pin} {
    global unparsed
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
            incr unparsed
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set key [list $corner $clock]
        if {![dict exists $found $key] || $time > [dict get $found $key]} {
            dict set found $key $time
        }
    }
    $paths finish
    return $found
}

# Buffers and inverters between the clock port and a pin, on its latest path.
proc buffer_levels {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
        return -1
    }
    set levels 0
    foreach step [$path pins] {
        if {![$step is_driver] || [$step is_top_level_port]} continue
        set cell [[$step instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr levels
        }
    }
    return $levels
}

# FLOPS
set clocks {clk_core clk_sc}
set corners {slow fast}
set flop_of {}
set arrivals {}
set levels {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[$inst liberty_cell] name] eq $sram} continue
    dict set flop_of $inst $pin
    set times [late_arrivals $pin]
    dict for {key time} $times {
        lassign $key corner clock
        dict set arrivals $corner $clock $pin $time
    }
    if {![dict size $times]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set levels [lindex [dict keys $times] 0 1] $pin [buffer_levels $pin]
}
result arrivals [expr {$unparsed == 0 && ![llength $unclocked]}] \
    [string trim "$unparsed clock tags not parsed, [llength $unclocked] flops without a clock [lrange $unclocked 0 2]"]

# TREE
# Without a built tree the flops hang on the port net or on bare clock gates, with no buffer ahead.
foreach clock $clocks {
    if {![dict exists $levels $clock]} {
        result $clock.tree 0 "no flop clock pin found"
        continue
    }
    set counts [dict values [dict get $levels $clock]]
    set fewest [tcl::mathfunc::min {*}$counts]
    set bare [llength [lsearch -all -exact -integer $counts 0]]
    result $clock.tree [expr {$fewest >= 1}] \
        [format "%d to %d buffer levels ahead of each flop, %d flops with none" \
            $fewest [tcl::mathfunc::max {*}$counts] $bare]
}

# INSERTION AND SKEW
foreach corner $corners {
    foreach clock $clocks {
        set name $corner.$clock
        if {![dict exists $arrivals $corner $clock]} {
            result $name.pins 0 "no flop clock pin with an arrival of $clock at $corner"
            continue
        }
        set pins [dict get $arrivals $corner $clock]
        result $name.pins [expr {[dict size $pins] > 0}] "[dict size $pins] flop clock pins"

        set ranked [lsort -real -stride 2 -index 1 $pins]
        lassign [lrange $ranked 0 1] earliest_pin earliest
        lassign [lrange $ranked end-1 end] latest_pin latest
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set limit $insertion_limit($clock,$corner)
        result $name.insertion [expr {$earliest > 0.0 && $latest <= $limit}] \
            [format "min %.3f mean %.3f max %.3f (at most %.2f, above zero)" $earliest $mean $latest $limit]

        set skew [expr {$latest - $earliest}]
        set limit $skew_limit($clock,$corner)
        result $name.skew [expr {$skew <= $limit}] \
            [format "%.3f (at most %.2f) from %s to %s" $skew $limit \
                [get_full_name $earliest_pin] [get_full_name $latest_pin]]
    }
}

# SRAM CLOCKS
# Each SRAM clock is measured against the mean of the registers that its A_DOUT pins drive. The
# window holds at the slow corner only, the fast figure is for the record.
if {[catch {table_macros} macros]} {
    result sram 0 $macros
    set macros {}
}
set srams {}
foreach key [lsort [dict keys $macros]] {
    set inst [dict get $macros $key]
    set faults {}
    set captures {}
    set times {}
    set master [[$inst getMaster] getName]
    if {$master ne $sram} {
        lappend faults "a $master, not a $sram"
    } else {
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {![string match A_DOUT* [get_name $pin]]} continue
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] != 1 || ![dict exists $flop_of [[lindex $loads 0] instance]]} {
                lappend faults "[get_name $pin] drives [llength $loads] loads, not one flop"
                continue
            }
            lappend captures [dict get $flop_of [[lindex $loads 0] instance]]
        }
        if {[llength $captures] != 64} {
            lappend faults "[llength $captures] of 64 capture registers found"
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == A_CLK"]
        if {[llength $clock_pin] == 1} {
            set times [late_arrivals $clock_pin]
        }
    }
    dict set srams sram_[join $key ""] [list $inst $faults $captures $times]
}

foreach corner $corners {
    dict for {label entry} $srams {
        lassign $entry inst faults captures times
        set name $corner.$label
        set capture_times {}
        foreach capture $captures {
            if {[dict exists $arrivals $corner clk_core $capture]} {
                lappend capture_times [dict get $arrivals $corner clk_core $capture]
            }
        }
        if {![dict exists $times [list $corner clk_core]]} {
            lappend faults "no clk_core arrival at A_CLK"
        }
        if {[llength $capture_times] != [llength $captures]} {
            lappend faults "[expr {[llength $captures] - [llength $capture_times]}] capture registers without clk_core"
        }
        if {[llength $faults] || ![llength $capture_times]} {
            result $name 0 "[$inst getName] [join $faults {, }]"
            continue
        }
        set clock_time [dict get $times [list $corner clk_core]]
        set mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
        set early [expr {$mean - $clock_time}]
        if {$corner eq "slow"} {
            set ok [expr {$early >= $sram_early_min && $early <= $sram_early_max}]
            set window [format "%.2f to %.2f" $sram_early_min $sram_early_max]
        } else {
            set ok 1
            set window "no limit at $corner"
        }
        result $name $ok [format "A_CLK %.3f, capture mean %.3f, early by %.3f (%s) %s" \
            $clock_time $mean $early $window [$inst getName]]
    }
}

finish
