# Usage: [DATABASE=final.odb] openroad -no_init -exit scripts/check_ties.tcl

# LIMITS
set fanout_limit 8    ;# loads of one tie, the kit's default max_fanout
set reach_limit 60.0  ;# load pin to tie centre, Manhattan, um

# EXPECTED REGISTERS
# A pattern that no longer matches the netlist must not pass unnoticed.
set expected_voter_inputs 15  ;# set_q of five channels, three copies each
set expected_apart_bits 43    ;# 16 group modes, 27 bits of Gray pointers and their stages
set expected_code_bits 960    ;# 640 capture and 320 write register bits
set expected_bist_enables 10

# VOTER GROUPS
# Registers read by one voter: a pattern on the instance name and the voter that a match feeds.
set voter_groups {
    {^u_ecc\.g_channel\[(\d+)\]\.set_q\[\d+\]} {u_ecc.g_channel[\1].set}
}

# REGISTERS KEPT APART
# Unvoted state that a clear of several bits corrupts worse than a clear of one: the group modes
# and the Gray pointers of the configuration FIFOs with their synchronizers. One bit a tie.
set apart_groups {
    {^u_ctrl\.mode_active\[\d+\]} {u_ctrl.mode_active}
    {^(u_cfg\.u_fifo_[a-z]+\.[^\[$]*gray[^\[$]*)\[\d+\]} {\1}
}

# CODE WORDS
# Register bits of the ECC code words: a pattern, the names of its captures, the register group,
# the word index and the most bits of one word on a tie. Decoder k reads data word k and check
# byte k, so both carry index k. A written word keeps a double error until it is written again,
# so the write registers allow one bit a word; the read capture registers two, which the decoder
# flags.
set code_words {
    {^u_cfg\.g_pair\[(\d+)\]\.write_data_q\[(\d+)\]} {pair bit} write {2 * $pair + $bit / 32} 1
    {^u_cfg\.check_data_q\[(\d+)\]} {bit} write {$bit / 8} 1
    {^u_table_([ab])\.g_capture\[([0-3])\]\.capture_q\[(\d+)\]} {table pair bit} capture_$table {2 * $pair + $bit / 32} 2
    {^u_table_([ab])\.g_capture\[4\]\.capture_q\[(\d+)\]} {table bit} capture_$table {$bit / 8} 2
}

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/flow/results/ihp-sg13g2/foix_elx/closure/6_final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set shown 3

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc stop {name detail} {
    result $name 0 $detail
    puts "tie check: stopped"
    exit 1
}

proc first {items} {
    global shown
    set text [join [lrange $items 0 [expr {$shown - 1}]] ", "]
    if {[llength $items] > $shown} {
        append text ", ..."
    }
    return $text
}

# DESIGN
if {![file exists $database]} {
    stop database "$database does not exist"
}
if {[catch {read_db $database} message]} {
    stop database "$database: $message"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# UNITS
# Synthesis joins the hierarchy with dots, and the controller copies keep their own level behind a
# slash, so both count as separators.
proc unit_of {inst name} {
    global sram
    if {[[$inst getMaster] getName] eq $sram} {
        return $name
    }
    if {[regexp {^u_ctrl\.u_copy[012](?=[./]|$)} $name copy]} {
        return $copy
    }
    if {[regexp {^(u_[^./]*)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(spare_[a-z]+[0-9]*)_} $name -> site]} {
        return $site
    }
    return top
}

# TIES
set kinds {}
set tie_count 0
set load_count 0
set largest {0 -}
set furthest {0.0 - -}
set unit_ties {}
set bist_alone 0
set voter_registers 0
set apart_registers 0
set code_registers 0
set empty {}
set crowded {}
set far {}
set unplaced {}
set mixed {}
set voters {}
set apart {}
set words {}
set bist {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr tie_count
    dict incr kinds $master
    set tie [string map {\\ ""} [$inst getName]]

    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    set loads {}
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term getInst] ne $inst} {
                lappend loads $term
            }
        }
    }
    set count [llength $loads]
    incr load_count $count
    if {$count > [lindex $largest 0]} {
        set largest [list $count $tie]
    }
    if {!$count} {
        lappend empty $tie
        dict incr unit_ties "no load"
        continue
    }

    set box [$inst getBBox]
    set tie_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set tie_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set units {}
    set seen_voters {}
    set seen_apart {}
    set seen_words {}
    set holds_bist 0
    foreach term $loads {
        set load_inst [$term getInst]
        set name [string map {\\ ""} [$load_inst getName]]
        set pin $name/[[$term getMTerm] getName]
        dict lappend units [unit_of $load_inst $name] $pin

        lassign [$term getAvgXY] placed x y
        if {!$placed} {
            lappend unplaced $pin
        } else {
            set reach [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / $micron}]
            if {$reach > [lindex $furthest 0]} {
                set furthest [list $reach $tie $pin]
            }
            if {$reach > $reach_limit} {
                lappend far [format "%s to %s %.1f um" $tie $pin $reach]
            }
        }

        foreach {pattern voter} $voter_groups {
            if {![regexp $pattern $name match]} continue
            incr voter_registers
            set key [regsub $pattern $match $voter]
            if {[dict exists $seen_voters $key]} {
                lappend voters "$tie ([dict get $seen_voters $key] and $name, voter $key)"
            }
            dict set seen_voters $key $name
        }

        foreach {pattern group} $apart_groups {
            if {![regexp $pattern $name match]} continue
            incr apart_registers
            set key [regsub $pattern $match $group]
            if {[dict exists $seen_apart $key]} {
                lappend apart "$tie ([dict get $seen_apart $key] and $name, $key)"
            }
            dict set seen_apart $key $name
        }

        foreach {pattern variables group word limit} $code_words {
            set captures [lrange [regexp -inline $pattern $name] 1 end]
            if {![llength $captures]} continue
            incr code_registers
            lassign $captures {*}$variables
            set key "[subst -nocommands $group] word [expr $word]"
            dict lappend seen_words $key $name
            if {[llength [dict get $seen_words $key]] == $limit + 1} {
                lappend words "$tie ([join [dict get $seen_words $key] { and }], $key, at most $limit)"
            }
        }

        if {[[$term getMTerm] getName] eq "A_BIST_EN" && [[$load_inst getMaster] getName] eq $sram} {
            set holds_bist 1
        }
    }

    if {$count > $fanout_limit} {
        lappend crowded "$tie $count loads"
    }

    if {[dict size $units] > 1} {
        set parts {}
        dict for {unit pins} $units {
            lappend parts "$unit [lindex $pins 0]"
        }
        lappend mixed "$tie ([join $parts {; }])"
        dict incr unit_ties mixed
    } else {
        dict incr unit_ties [lindex [dict keys $units] 0]
    }

    if {$holds_bist} {
        if {$count > 1} {
            lappend bist "$tie holds A_BIST_EN and $count loads"
        } else {
            incr bist_alone
        }
    }
}

if {!$tie_count} {
    stop ties "no sg13g2_tiehi or sg13g2_tielo in $database"
}
puts "ties of $database"

# RULES
result fanout [expr {![llength $empty] && ![llength $crowded]}] \
    [string trim "[llength $empty] ties without a load, [llength $crowded] over $fanout_limit loads\
        [first [concat $empty $crowded]]"]
result reach [expr {![llength $far] && ![llength $unplaced]}] \
    [string trim [format "furthest %.1f um (at most %.1f), %d loads beyond, %d pins without a shape %s" \
        [lindex $furthest 0] $reach_limit [llength $far] [llength $unplaced] [first [concat $far $unplaced]]]]
result units [expr {![llength $mixed]}] [string trim "[llength $mixed] ties across units [first $mixed]"]
result voters [expr {![llength $voters] && $voter_registers == $expected_voter_inputs}] \
    [string trim "[llength $voters] ties with two inputs of one voter, $voter_registers voter inputs tied [first $voters]"]
result apart [expr {![llength $apart] && $apart_registers == $expected_apart_bits}] \
    [string trim "[llength $apart] ties with two bits of one register kept apart, $apart_registers such bits tied [first $apart]"]
result code_words [expr {![llength $words] && $code_registers == $expected_code_bits}] \
    [string trim "[llength $words] ties over their bits of one code word, $code_registers code word bits tied [first $words]"]
result bist [expr {![llength $bist] && $bist_alone == $expected_bist_enables}] \
    [string trim "$bist_alone SRAM BIST enables alone on their tie, [llength $bist] sharing [first $bist]"]

# SUMMARY
puts [format "ties %d (tiehi %d, tielo %d), %d loads, largest fanout %d (%s), furthest reach %.1f um (%s to %s)" \
    $tie_count [expr {[dict exists $kinds sg13g2_tiehi] ? [dict get $kinds sg13g2_tiehi] : 0}] \
    [expr {[dict exists $kinds sg13g2_tielo] ? [dict get $kinds sg13g2_tielo] : 0}] \
    $load_count {*}$largest {*}$furthest]
set parts {}
foreach unit [lsort [dict keys $unit_ties]] {
    lappend parts "$unit [dict get $unit_ties $unit]"
}
puts "ties per unit: [join $parts {, }]"

if {$failures} {
    puts "tie check: $failures failed"
    exit 1
}
puts "tie check: all passed"
