# Usage: DATABASE=in.odb OUTPUT=out.odb RULE=voter|write_word|read_word|bist|apart openroad -no_init -exit tests/cases/share_tie_rules.tcl

# Puts pins that the tie rule keeps apart onto one tie: two set select copies of one voter, two
# bits of one written code word, three bits of one read code word (two are allowed), an SRAM's
# BIST enable with another of its BIST pins, or two bits of the group modes.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc find_pin {pattern pin} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            return [$inst findITerm $pin]
        }
    }
    error "no instance matches $pattern"
}

switch $::env(RULE) {
    voter {
        set pins [list [find_pin {^u_ecc\.g_channel\[0\]\.set_q\[0\]} RESET_B] \
            [find_pin {^u_ecc\.g_channel\[0\]\.set_q\[1\]} RESET_B]]
    }
    write_word {
        set pins [list [find_pin {^u_cfg\.g_pair\[1\]\.write_data_q\[3\]\$} RESET_B] \
            [find_pin {^u_cfg\.check_data_q\[20\]\$} RESET_B]]
    }
    read_word {
        set pins [list [find_pin {^u_table_a\.g_capture\[0\]\.capture_q\[0\]\$} RESET_B] \
            [find_pin {^u_table_a\.g_capture\[0\]\.capture_q\[1\]\$} RESET_B] \
            [find_pin {^u_table_a\.g_capture\[4\]\.capture_q\[3\]\$} RESET_B]]
    }
    bist {
        set pins [list [find_pin {^u_table_a\.u_mem0\.u_macro$} A_BIST_EN] \
            [find_pin {^u_table_a\.u_mem0\.u_macro$} A_BIST_MEN]]
    }
    apart {
        set pins [list [find_pin {^u_ctrl\.mode_active\[0\]} RESET_B] \
            [find_pin {^u_ctrl\.mode_active\[9\]} RESET_B]]
    }
    default {
        error "unknown RULE $::env(RULE)"
    }
}

# The first pin's tie takes the others, and a tie left without a load goes.
set net [[lindex $pins 0] getNet]
foreach pin [lrange $pins 1 end] {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [[$old getFirstOutput] getInst]
        odb::dbNet_destroy $old
    }
}
puts "[llength $pins] pins of rule $::env(RULE) on [$net getName]"
write_db $::env(OUTPUT)
