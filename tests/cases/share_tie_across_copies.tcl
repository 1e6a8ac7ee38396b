# Usage: DATABASE=in.odb OUTPUT=out.odb openroad -no_init -exit tests/cases/share_tie_across_copies.tcl

# One flop of controller copy 1 takes its RESET_B from the tie of a copy 0 flop, the closest such
# pair, so one upset of that tie reaches two copies and only the tie check can tell.
read_db $::env(DATABASE)
set block [ord::get_db_block]

# tied RESET_B pins of both copies
set tied {0 {} 1 {}}
foreach inst [$block getInsts] {
    if {![regexp {^u_ctrl\.u_copy([01])[./]} [string map {\\ ""} [$inst getName]] -> copy]} continue
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            dict lappend tied $copy [list $term [$other getInst]]
        }
    }
}
foreach copy {0 1} {
    if {![llength [dict get $tied $copy]]} {
        error "no flop of u_ctrl.u_copy$copy has a tied RESET_B"
    }
}

# closest pair, copy 1 pin against copy 0 tie
set best {}
foreach entry [dict get $tied 1] {
    lassign $entry term
    lassign [$term getAvgXY] - x y
    foreach target [dict get $tied 0] {
        set box [[lindex $target 1] getBBox]
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $entry $target]
        }
    }
}
lassign $best distance entry target
lassign $entry term old_tie
lassign $target shared_term shared_tie

set old_net [$term getNet]
$term disconnect
$term connect [$shared_term getNet]
if {[llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $old_net
}

write_db $::env(OUTPUT)
puts [format "moved %s/RESET_B onto the tie %s of %s, %.1f um away, into %s" \
    [string map {\\ ""} [[$term getInst] getName]] [string map {\\ ""} [$shared_tie getName]] \
    [string map {\\ ""} [[$shared_term getInst] getName]] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}] $::env(OUTPUT)]
