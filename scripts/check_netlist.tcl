# Usage: DATABASE=placed.odb openroad -no_init -exit scripts/check_netlist.tcl

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL database     no database given in DATABASE"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

proc sequential {inst} {
    return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

# SYNDROMES
# Each decoder keeps its syndrome as a net of its own, which the table error flags will read.
set missing {}
for {set k 0} {$k < 8} {incr k} {
    for {set j 0} {$j < 8} {incr j} {
        set name "u_ecc.syndrome\[[expr {8 * $k + $j}]\]"
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
            lappend missing $name
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
        if {![string match "u_ecc.u_dec$k/*" $driver]} {
            lappend missing "$name (driven by '$driver')"
        }
    }
}
if {[llength $missing]} {
    puts "FAIL syndromes    [llength $missing] of 64 missing: [lrange $missing 0 3]"
    incr failures
} else {
    puts "PASS syndromes    64 syndrome nets, each driven inside its own decoder"
}

# CONTROLLER COPIES
# The three copies hold the same registers, and the next-state logic of each copy is its own: the
# cone behind a copy's flops, up to flops, ports and the state voter, holds no cell of another copy.
# Buffers on the voted state and the single commit request from the parser are shared by design.
set cones {}
set registers {}
for {set copy 0} {$copy < 3} {incr copy} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "u_ctrl.u_copy$copy/*" [$inst getName]] && [sequential $inst]} {
            lappend flops $inst
        }
    }
    dict set registers $copy [lsort [lmap inst $flops {string range [$inst getName] 14 end}]]
    set seen [dict create]
    set work {}
    foreach flop $flops {
        foreach term [$flop getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {D}} {
                lappend work $term
            }
        }
    }
    while {[llength $work]} {
        set term [lindex $work end]
        set work [lrange $work 0 end-1]
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[sequential $inst] || [string match "u_ctrl.u_vote*" [$inst getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend work $input
                }
            }
        }
    }
    dict set cones $copy [dict keys $seen]
    if {![llength $flops]} {
        puts "FAIL copies       u_ctrl.u_copy$copy has no registers"
        incr failures
    }
}
if {[dict get $registers 0] ne [dict get $registers 1] || [dict get $registers 0] ne [dict get $registers 2]} {
    puts "FAIL copies       the three controller copies hold different registers"
    incr failures
} else {
    puts "PASS copies       three copies of [llength [dict get $registers 0]] registers each"
}
for {set a 0} {$a < 3} {incr a} {
    foreach cell [dict get $cones $a] {
        if {[regexp {^u_ctrl\.u_copy([0-2])/} $cell -> owner] && $owner != $a} {
            puts "FAIL cones        $cell of copy $owner lies in the next-state cone of copy $a"
            incr failures
        }
    }
}
if {!$failures} {
    puts "PASS cones        three disjoint next-state cones of [join [lmap c {0 1 2} {llength [dict get $cones $c]}] /] cells"
}

# TABLE VOTERS
# Every set, mapping and read-back voter of both tables must read the three controller copies,
# one on each input, because the testbench cannot tell a voter that reads one copy twice. Each
# voter output is followed back through the voter's own cells to its inputs, and each input
# through buffers and inverters to the Q of a copy register. Repair buffers are passed the same
# way inside the voter.
proc source_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set expected {}
foreach table {a b} {
    for {set m 0} {$m < 5} {incr m} {
        lappend expected "u_table_$table.g_channel\[$m\].u_vote_set" "u_table_$table.g_channel\[$m\].u_vote_mapping"
    }
    lappend expected "u_table_$table.u_vote_readback"
}
set voters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_table_[ab]\.[^/]*u_vote_[a-z]+)/} [string map {\\ ""} [$inst getName]] -> voter]} {
        dict lappend voters $voter $inst
    }
}

set faults {}
foreach voter $expected {
    if {![dict exists $voters $voter]} {
        lappend faults "$voter not found"
    }
}
set inputs 0
foreach voter [lsort [dict keys $voters]] {
    set cells [dict get $voters $voter]
    set inside [dict create]
    foreach inst $cells {
        dict set inside [$inst getName] 1
    }
    if {[string match "*u_vote_mapping" $voter]} {
        set register {(table_mapping\[[0-2]\])}
        set width 3
    } elseif {[regexp {u_vote_(set|readback)$} $voter]} {
        set register {(table_set)}
        set width 1
    } else {
        lappend faults "$voter is no set, mapping or read-back voter"
        continue
    }

    # outputs
    set outputs {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                    lappend outputs $term
                    break
                }
            }
        }
    }
    if {[llength $outputs] != $width} {
        lappend faults "$voter has [llength $outputs] outputs, not $width"
        continue
    }

    # inputs of each output
    set bits {}
    foreach output $outputs {
        set copies {}
        set names {}
        set seen [dict create]
        set work [list [$output getInst]]
        while {[llength $work]} {
            set inst [lindex $work end]
            set work [lrange $work 0 end-1]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set pin "[string map {\\ ""} [$inst getName]]/[[$input getMTerm] getName]"
                set net [$input getNet]
                if {$net eq "NULL"} {
                    lappend faults "$pin is not connected"
                    continue
                }
                set source [source_behind $net]
                if {$source ne "" && [dict exists $inside [[$source getInst] getName]]} {
                    lappend work [$source getInst]
                    continue
                }
                incr inputs
                set flop [expr {$source eq "" ? "a port or an open net" : [string map {\\ ""} [[$source getInst] getName]]}]
                if {![regexp [string cat {^u_ctrl\.u_copy([0-2])/} $register {(\$.*)?$}] $flop -> copy name]
                    || ![sequential [$source getInst]] || [[$source getMTerm] getName] ne "Q"} {
                    lappend faults "$pin reaches $flop, not a Q of its copy register"
                    continue
                }
                dict set copies $copy 1
                dict set names $name 1
            }
        }
        set copies [lsort [dict keys $copies]]
        if {$copies ne {0 1 2} || [dict size $names] != 1} {
            lappend faults "$voter output [[$output getMTerm] getName] of [string map {\\ ""} [[$output getInst] getName]] reads copies [join $copies ,] of [join [dict keys $names] ,]"
        }
        lappend bits [dict keys $names]
    }
    if {[llength [lsort -unique $bits]] != $width} {
        lappend faults "$voter outputs read [join $bits ,]"
    }
}
if {![dict size $voters]} {
    puts "FAIL table voters no voter found under u_table_a or u_table_b"
    incr failures
} elseif {[llength $faults]} {
    puts "FAIL table voters [join [lrange $faults 0 2] {; }] (faults: [llength $faults])"
    incr failures
} else {
    puts "PASS table voters [dict size $voters] voters, each output reads copies 0, 1 and 2 of its register ($inputs input pins)"
}

# SRAM INPUT REGISTERS
# No register that drives a macro input may have a live asynchronous reset, so a reset can never
# move a pin inside the macro's setup or hold window. Buffers and inverters are followed back to
# the register, whose RESET_B must come from a tie cell.
set checked 0
set faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {![$term isInputSignal] || ![regexp {^A_(ADDR|DIN|BM|WEN|MEN|REN)} $pin]} continue
        set net [$term getNet]
        set register ""
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[sequential $driver]} {
                set register $driver
                break
            }
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
            set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
        }
        if {$register eq ""} continue
        incr checked
        set reset [$register findITerm RESET_B]
        if {$reset eq "NULL"} continue
        set tied 0
        foreach other [[$reset getNet] getITerms] {
            if {[$other isOutputSignal] && [string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend faults "[$register getName] -> [$inst getName]/$pin"
        }
    }
}
if {!$checked} {
    puts "FAIL sram inputs  no register found behind any macro input"
    incr failures
} elseif {[llength $faults]} {
    puts "FAIL sram inputs  [llength $faults] registers with a live reset, e.g. [lindex $faults 0]"
    incr failures
} else {
    puts "PASS sram inputs  $checked macro input pins, each behind a register with its reset tied off"
}

if {$failures} {
    puts "netlist check: $failures failed"
    exit 1
}
puts "netlist check: syndromes kept, controller copies triplicated with disjoint cones, table voters on three copies, SRAM input registers without reset"
