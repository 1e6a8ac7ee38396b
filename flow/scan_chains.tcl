source $::env(FLOW_DIR)/spine_room.tcl
east_units_out
make_spine_room 0.25 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRACING
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follows a pin's net back through the cells named in through (cell pattern, input pin) and
# returns {port NAME}, {pin ITERM} for any other driver, or an empty list for an undriven net.
proc trace_back {iterm through} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set input ""
        foreach {pattern pin} $through {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq ""} {
            return [list pin $driver]
        }
        set iterm $input
    }
    return {}
}

# The net that new loads of an input port join: the port's own net, or the output of the
# buffer that port buffering put behind it.
proc port_load_net {block port} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "port $port has no net"
    }
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# Orders units {x y flop ...} along horizontal bands from north to south, alternating east and
# west. The band height is sqrt(3 A / n), which keeps the summed step length near its minimum
# for scattered points.
proc serpentine {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set top [tcl::mathfunc::max {*}$ys]
    set height [expr {$top - [tcl::mathfunc::min {*}$ys] + 1}]
    set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $units])))}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {($top - $y) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
# The kit's scan flops take scan data on SCD and the scan enable on SCE.
set flops {}
set plain {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match sg13g2_slgcp_* [$master getName]]} {
        continue
    }
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        lappend plain [$inst getName]
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    lappend flops $inst
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, for example [lrange $plain 0 2]"
}
if {[llength $unplaced]} {
    error "[llength $unplaced] scan flops are not placed, for example [lrange $unplaced 0 2]"
}
if {![llength $flops]} {
    error "the design holds no scan flops"
}

# CLOCK DOMAINS
set clock_path {sg13g2_slgcp_* CLK sg13g2_buf_* A}
set domain {}
set untraced {}
foreach flop $flops {
    set source [trace_back [$flop findITerm CLK] $clock_path]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {clk_core clk_sc}} {
        dict set domain [$flop getName] [lindex $source 1]
    } else {
        lappend untraced [$flop getName]
    }
}
if {[llength $untraced]} {
    error "[llength $untraced] scan flops are clocked from neither clk_core nor clk_sc, for example [lrange $untraced 0 2]"
}

# SYNCHRONIZER PAIRS
# The first stage of every sync_2ff and reset_sync is stitched directly ahead of the one flop
# that its Q feeds, so that Q still feeds only the next stage and no chain ends on it. Synthesis
# keeps the stage1 register name, while the second stage takes the wrapper's output name.
set partner {}
foreach flop $flops {
    set name [$flop getName]
    if {![regexp {^(.*)\.stage1(\\\[[0-9]+\\\])?\$} $name -> prefix]} {
        continue
    }
    set loads {}
    foreach load [[[$flop findITerm Q] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "synchronizer stage $name feeds [llength $loads] pins, not only its second stage"
    }
    set next [[lindex $loads 0] getInst]
    if {$next ni $flops || [[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match $prefix.* [$next getName]]} {
        error "synchronizer stage $name feeds [$next getName], not a second stage"
    }
    if {[dict get $domain $name] ne [dict get $domain [$next getName]]} {
        error "synchronizer stages $name and [$next getName] are on different clocks"
    }
    dict set partner $name $next
}

# ORDER
set units {clk_core {} clk_sc {}}
set paired {}
dict for {name next} $partner {
    dict set paired [$next getName] 1
}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $paired $name]} {
        continue
    }
    if {[dict exists $partner $name]} {
        set next [dict get $partner $name]
        lassign [box_center [$flop getBBox]] x0 y0
        lassign [box_center [$next getBBox]] x1 y1
        set unit [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $flop $next]
    } else {
        set unit [concat [box_center [$flop getBBox]] $flop]
    }
    dict lappend units [dict get $domain $name] $unit
}
foreach clock {clk_core clk_sc} {
    if {![llength [dict get $units $clock]]} {
        error "no scan flop is clocked from $clock"
    }
}

# CHAINS
# Seven chains on clk_core take consecutive stretches of one serpentine, and their lengths
# differ by at most one. A pair that would straddle two chains is swapped with the next single
# flop.
set core_units [serpentine [dict get $units clk_core]]
set core_count 0
foreach unit $core_units {
    incr core_count [expr {[llength $unit] - 2}]
}
set core_chains 7
set sizes {}
for {set index 0} {$index < $core_chains} {incr index} {
    lappend sizes [expr {$core_count / $core_chains + ($index < $core_count % $core_chains)}]
}
set chains {}
set position 0
foreach size $sizes {
    set chain {}
    while {[llength $chain] < $size} {
        set unit [lindex $core_units $position]
        if {[llength $unit] - 2 > $size - [llength $chain]} {
            set later [expr {$position + 1}]
            while {$later < [llength $core_units] && [llength [lindex $core_units $later]] > 3} {
                incr later
            }
            if {$later == [llength $core_units]} {
                error "no single flop is left to close a chain of $size flops ahead of a synchronizer pair"
            }
            set single [lindex $core_units $later]
            lset core_units $later $unit
            lset core_units $position $single
            set unit $single
        }
        lappend chain {*}[lrange $unit 2 end]
        incr position
    }
    lappend chains $chain
}
set sc_chain {}
foreach unit [serpentine [dict get $units clk_sc]] {
    lappend sc_chain {*}[lrange $unit 2 end]
}
lappend chains $sc_chain
set clocks [concat [lrepeat $core_chains clk_core] clk_sc]

# STITCHING
set enable_net [port_load_net $block scan_en]
set wire 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set previous [port_load_net $block "scan_in\[$index\]"]
    lassign [box_center [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
    foreach flop $chain {
        foreach {pin net} [list SCE $enable_net SCD $previous] {
            set iterm [$flop findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${index}_[$flop getId]"]
            $q connect $previous
        }
        lassign [box_center [$flop getBBox]] x1 y1
        set wire [expr {$wire + abs($x1 - $x) + abs($y1 - $y)}]
        set x $x1
        set y $y1
    }

    # The RTL ties scan_out low. The tie (behind any port buffer) gives way to the last Q.
    set sink [$block findBTerm "scan_out\[$index\]"]
    lassign [box_center [$sink getBBox]] x1 y1
    set wire [expr {$wire + abs($x1 - $x) + abs($y1 - $y)}]
    set net [$sink getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2
                || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    set tie ""
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set tie [$driver getInst]
            if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$tie getName], not by the RTL's tie"
            }
        }
        $sink disconnect
    }
    $sink connect $previous
    if {$tie ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# CHECKS
# Each chain is walked back from its scan_out port, and every rule is read from the netlist.
set buffers {sg13g2_buf_* A}
set stitched {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set clock [lindex $clocks $index]
    set walked {}
    set sink [$block findBTerm "scan_out\[$index\]"]
    set net [$sink getNet]
    set driver [net_driver $net]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    while {1} {
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Q" || [llength $walked] > [llength $flops]} {
            error "chain $index is broken after [llength $walked] flops from scan_out\[$index\]"
        }
        set flop [$driver getInst]
        set walked [linsert $walked 0 $flop]
        set source [trace_back [$flop findITerm SCD] $buffers]
        if {[lindex $source 0] eq "port"} {
            break
        }
        set driver [lindex $source 1]
    }
    if {$source ne [list port "scan_in\[$index\]"]} {
        error "chain $index starts at [lindex $source 1], not at scan_in\[$index\]"
    }
    if {$walked ne $chain} {
        error "chain $index in the netlist differs from the planned order"
    }
    foreach flop $walked {
        set name [$flop getName]
        if {[dict exists $stitched $name]} {
            error "scan flop $name is in two chains"
        }
        dict set stitched $name $index
        if {[dict get $domain $name] ne $clock} {
            error "chain $index on $clock holds $name of [dict get $domain $name]"
        }
    }
    if {[dict exists $partner [[lindex $walked end] getName]]} {
        error "chain $index ends on the synchronizer stage [[lindex $walked end] getName]"
    }
}
if {[dict size $stitched] != [llength $flops]} {
    error "[expr {[llength $flops] - [dict size $stitched]}] scan flops are left out of the chains"
}
set core_lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "clk_core chains are unbalanced: $core_lengths"
}
dict for {name next} $partner {
    set index [dict get $stitched $name]
    set chain [lindex $chains $index]
    set position [lsearch -exact $chain [$block findInst $name]]
    if {[lindex $chain [expr {$position + 1}]] ne $next} {
        error "synchronizer stage $name is not followed by its second stage in chain $index"
    }
    foreach load [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $next} {
            error "synchronizer stage $name feeds [[$load getInst] getName] besides its second stage"
        }
    }
}
set enables $flops
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend enables $inst
    }
}
foreach inst $enables {
    if {[trace_back [$inst findITerm SCE] $buffers] ne {port scan_en}} {
        error "SCE of [$inst getName] is not driven from scan_en"
    }
}

# REPORT
set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set channel [open $chain_file w]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set clock [lindex $clocks $index]
    puts "Scan chain $index on $clock: [llength $chain] flops"
    puts $channel [join [concat $index $clock [llength $chain] [lmap flop $chain {string map {\\ {}} [$flop getName]}]]]
}
close $channel
puts [format "Scan stitching: %d flops, %d synchronizer pairs, %d clock gates, %.0f um of wire (Manhattan)" \
    [llength $flops] [dict size $partner] [expr {[llength $enables] - [llength $flops]}] [expr {double($wire) / $dbu}]]
puts "Scan chain order written to $chain_file"
