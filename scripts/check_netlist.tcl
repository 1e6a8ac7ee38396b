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

if {$failures} {
    puts "netlist check: $failures failed"
    exit 1
}
puts "netlist check: syndromes kept, controller copies triplicated with disjoint cones"
