# Shared by the ECO scripts: the extracted wires at both corners and netlist queries.

# EXTRACTION
# Sign-off scales the kit's nominal extraction by 1.12 at the slow corner and by 0.88 at the fast
# one, through the SPEF's capacitance unit, and so does this step.
proc read_extracted {stem} {
    estimate_parasitics -placement
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# NETLIST QUERIES
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# FINISH WITH HELD CELLS RELEASED
# The functional ECOs make every touched net again under its own name for the global route, which
# disconnects and connects again every pin of the net, and a don't-touch cell on such a net (a
# spare cell on its tie net) stops that (ODB-0370, ECO 1 of run 043). Held cells are released for
# the finish, where the legalizer locks every cell that the edit left alone, and held again after.
proc eco_finish_released {args} {
    if {!$::eco_fresh_routes} {
        eco_finish {*}$args
        return
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held [$inst getName]
        }
    }
    eco_finish {*}$args
    foreach name $held {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    puts "eco: [llength $held] don't-touch cells released for the finish and held again"
}
