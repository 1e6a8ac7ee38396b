# Usage: DATABASE=in.odb OUTPUT=out.odb [VOTER="u_table_a.g_channel[4].u_vote_set"] openroad -no_init -exit tests/cases/rewire_voter_input.tcl

# The voter's inputs from copy 2 move to the same register of copy 1, so the voter still sees
# agreeing copies in simulation and only the netlist check can tell.
set voter {u_table_a.g_channel[4].u_vote_set}
if {[info exists ::env(VOTER)]} {
    set voter $::env(VOTER)
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

set moved {}
foreach inst [$block getInsts] {
    if {[string first "$voter/" [string map {\\ ""} [$inst getName]]] != 0} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue

        # register behind buffers and inverters
        set net [$term getNet]
        set flop ""
        while {$flop eq ""} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [string first "$voter/" [string map {\\ ""} [$driver getName]]] == 0} break
            if {![regexp {^sg13g2_(buf|inv|dlygate|sdf)} [[$driver getMaster] getName] -> kind]} break
            if {$kind eq "sdf"} {
                set flop $driver
            } else {
                set net [[$driver findITerm A] getNet]
            }
        }
        if {$flop eq "" || ![regsub {^u_ctrl\.u_copy2/} [$flop getName] {u_ctrl.u_copy1/} twin]} continue

        set target [[[$block findInst $twin] findITerm Q] getNet]
        $term disconnect
        $term connect $target
        lappend moved "[string map {\\ ""} [$inst getName]]/[[$term getMTerm] getName]"
    }
}
if {![llength $moved]} {
    error "no input of $voter reads copy 2"
}

write_db $::env(OUTPUT)
puts "moved [join $moved {, }] from copy 2 to copy 1 into $::env(OUTPUT)"
