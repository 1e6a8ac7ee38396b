# Changes on a routed database: the closure repair and the functional ECOs. eco_begin records the
# cells and their connections, the caller edits the netlist, and eco_finish legalizes the new and
# changed cells only, routes again the nets that the edit touched, repairs antennas once and fills.

source [file join [file dirname [info script]] drc_report.tcl]

# Set by the functional ECOs: every touched net gets a new global route under its own name
# (eco_global_route).
if {![info exists ::eco_fresh_routes]} {
    set ::eco_fresh_routes 0
}

proc eco_net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [eco_net_terms $net]
    }
    return [list $cells $nets]
}

# ECO START
# Fillers come out so that new cells find room. Every cell placed now is recorded.
proc eco_begin {} {
    remove_fillers
    set ::eco_before [eco_snapshot]
    set ::eco_guides_before [eco_guides]
}

# Cells that the edit added, resized or moved.
proc eco_changed_cells {} {
    lassign $::eco_before cells_before
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# A held clock cell: FIRM, with an input on a clock net and outputs that drive clock nets or
# nothing, as flow/eco2.tcl holds every clock buffer, inverter, gate and load cell. Other FIRM
# cells, such as the base's capture multiplexers, are freed and moved like any other.
proc held_clock_cell {inst} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        return 0
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal] && [$net getSigType] ne "CLOCK"} {
            return 0
        }
        if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    return $on_clock
}

# Frees a cell and moves it beside a held clock cell that it overlaps, in the same row, on the
# side nearer its own centre; the legalizer then finds it a free site from there.
proc step_off {inst held} {
    set own [$inst getBBox]
    set box [$held getBBox]
    lassign [$inst getLocation] x y
    if {[$own xMin] + [$own xMax] < [$box xMin] + [$box xMax]} {
        set x [expr {[$box xMin] - ([$own xMax] - [$own xMin])}]
    } else {
        set x [$box xMax]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts "eco: [$inst getName] steps off held [$held getName] to x [microns $x] um"
}

# LEGALIZE
# Cells that the edit left alone are locked, so the legalizer moves only new and resized cells.
# Where a resized cell no longer fits among locked neighbours (DPL-0017 in a full fence), the
# locked cells of its fence and around it are freed, over a wider circle at each try, and their
# nets are routed again. Freeing every cell at once moved 2,700 cells and doubled the nets to
# route (run 031).
proc eco_legalize {} {
    lassign $::eco_before cells_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
                [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            dict set locked $name $inst
        }
    }

    set placed 0
    for {set attempt 1} {$attempt <= 12 && !$placed} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_placement} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            set placed 1
            break
        }
        set radius [dbu [expr {15.0 * $attempt}]]
        foreach {match name} [regexp -all -inline -line {cannot place instance (\S+?)\.?$} $log] {
            set stuck [eco_find inst $name]
            lassign [$stuck getLocation] x0 y0
            set group [$stuck getGroup]
            foreach {other inst} $locked {
                lassign [$inst getLocation] x y
                if {(abs($x - $x0) <= $radius && abs($y - $y0) <= $radius) ||
                        ($group ne "NULL" && [$inst getGroup] eq $group)} {
                    $inst setPlacementStatus PLACED
                    dict unset locked $other
                }
            }
        }
        puts "eco: legalization try $attempt failed ($message), neighbours within [microns $radius] um freed"
    }
    if {!$placed} {
        foreach inst [dict values $locked] {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        puts "eco: legalization with locked neighbours failed, legalizing all cells"
        detailed_placement
    }

    # A legalized cell can still overlap a locked one (DPL-0033 in run 031 and in the first
    # closure round on the run 030 base). Both cells and the locked cells within 10 um are freed
    # and legalized again. A held clock cell of ECO 2 stays held: freeing it let five
    # clock cells lose their hold in run 046. The legalizer left a capture multiplexer that a
    # sizing round had grown over a held clock buffer where it was, try after try (run 047), so a
    # cell that overlaps a held clock cell first steps off it, to the side nearer its own centre.
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {check_placement -verbose} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set freed 0
        foreach {match first second} [regexp -all -inline -line {^\s*(\S+) \(\S+\) overlaps (\S+) \(} $log] {
            set pair [list [eco_find inst $first] [eco_find inst $second]]
            foreach inst $pair other [lreverse $pair] {
                if {![held_clock_cell $inst] && [held_clock_cell $other]} {
                    step_off $inst $other
                }
            }
            foreach name [list $first $second] {
                set inst [eco_find inst $name]
                lassign [$inst getLocation] x0 y0
                if {![held_clock_cell $inst]} {
                    $inst setPlacementStatus PLACED
                }
                foreach {other cell} $locked {
                    lassign [$cell getLocation] x y
                    if {abs($x - $x0) <= [dbu 10.0] && abs($y - $y0) <= [dbu 10.0]} {
                        $cell setPlacementStatus PLACED
                        dict unset locked $other
                        incr freed
                    }
                }
            }
        }
        puts "eco: placement check failed ($message), overlapping cells and $freed neighbours freed"
        detailed_placement
    }
    foreach inst [dict values $locked] {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Names of the nets whose pins the edit changed, and of the new nets.
proc eco_edited_nets {} {
    lassign $::eco_before cells_before nets_before
    set edited {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [eco_net_terms $net]} {
            lappend edited [$net getName]
        }
    }
    return $edited
}

# ECO FINISH
# New cells can leave a net with pins in two enclosed areas, which gets buffers at the mouths
# first, as in the base route.
proc eco_finish {report_name {outward 0} {fill 1}} {
    split_at_mouths mouth_${report_name} $outward
    eco_legalize

    # Nets whose pins changed, moved or are new lose their wires.
    set touched {}
    foreach inst [eco_changed_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [eco_edited_nets] {
        dict set touched $name [[ord::get_db_block] findNet $name]
    }
    # Nets that the caller names (such as those with a routing violation left in the start
    # database) are routed again as well.
    if {[info exists ::eco_extra_nets]} {
        foreach name $::eco_extra_nets {
            set net [eco_find net $name]
            dict set touched [$net getName] $net
        }
    }
    puts "eco: [llength [eco_changed_cells]] cells added, resized or moved, [dict size $touched] nets to route again"
    set listing [open $::env(REPORTS_DIR)/${report_name}_nets.txt w]
    puts $listing [join [dict keys $touched] \n]
    close $listing
    if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
        write_db $::env(RESULTS_DIR)/${report_name}_edit.odb
    }

    eco_route $touched $report_name $fill
}

# Global-route guides of every net, as a dict from name to a list of boxes.
proc eco_guides {} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set guides [$net getName] [lsort $boxes]
    }
    return $guides
}

# Global route of the nets given by name, as a dict from name to net.
proc eco_global_route {touched report_name} {
    # GLOBAL ROUTE OF THE TOUCHED NETS
    # Repair with the incremental router listening stops on stale routes (GRT-0703), so it starts
    # only now and is handed every touched net, whose old wire goes. Every touched net must then
    # have guides, or the detailed router leaves it open.
    # The router knows only the nets that had a route when it started, so a net without one is
    # made again under its own name while it listens.
    # With ::eco_fresh_routes set (the functional ECOs), every touched net is made again so. A net
    # that kept its guides and gained pins before the router started got new guides without the
    # new pins: on the run 042 base, 178 new pins of ECO 2 lay outside their nets' guides, among
    # them the two new loads of the core clear, whose wire the detailed router then took across
    # SRAM B3 into 85 to 102 Metal4 shorts with its supplies. Made again, every pin lay inside.
    global_connect
    sram_layer_adjustment
    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[llength [$net getGuides]] && !$::eco_fresh_routes} {
            grt::add_net_to_route $net
            continue
        }
        set copy [odb::dbNet_create [ord::get_db_block] eco_net_copy]
        $copy setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $copy
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $copy
        }
        odb::dbNet_destroy $net
        $copy rename $name
        dict set touched $name $copy
    }
    global_route -end_incremental -allow_congestion
    set guide_file $::env(REPORTS_DIR)/${report_name}.guide
    write_guides $guide_file
    set handle [open $guide_file]
    set guided {}
    set previous ""
    foreach line [split [read $handle] \n] {
        if {$line eq "("} {
            dict set guided $previous 1
        }
        set previous $line
    }
    close $handle
    set unguided {}
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $guided $name]} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
    }

    # The router also moves untouched nets out of congested places. Their wires no longer lie on
    # their guides, so they are routed again as well.
    set moved 0
    dict for {name signature} [eco_guides] {
        if {[dict exists $touched $name] || ([dict exists $::eco_guides_before $name] && [dict get $::eco_guides_before $name] eq $signature)} continue
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr moved
        }
    }
    puts "eco: $moved untouched nets moved by the global router lose their wires"
    return $touched
}

# Routes again the nets given by name, as a dict from name to net.
proc eco_route {touched report_name {fill 1}} {
    set touched [eco_global_route $touched $report_name]

    # DETAILED ROUTE
    # The router keeps the wires that stand and routes the rest, with the flow's own options.
    # The router's iterations are capped at 25, since its last ones rarely clear a violation
    # that a new global route would not (run 033).
    set arguments [list -output_drc $::env(REPORTS_DIR)/${report_name}_drc.rpt -verbose 1 -droute_end_iter 25]
    if {[info exists ::env(OR_SEED)]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    eco_detailed_route $arguments

    # ANTENNAS
    # As in the base route, up to three rounds of diodes and routing.
    set round 0
    while {[check_antennas] && $round < 3} {
        repair_antennas
        eco_detailed_route $arguments
        incr round
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${report_name}_antennas.log

    # CLEAN-UP
    # The router can end with violations that its last iterations do not clear (five Metal5
    # shorts over SRAM A3 in the base of run 030, about a hundred after the closure repair of run
    # 033). The nets of the violations lose their wires and get new global routes, up to twice,
    # and the stage stops if any violation is left.
    set drc $::env(REPORTS_DIR)/${report_name}_drc.rpt
    route_cleanup $drc $report_name $arguments 0
    set left [drc_violations $drc]
    if {$left > 0} {
        error "eco: $left routing violations left after the clean-up passes (see $drc)"
    }
    puts "eco: no routing violation left"

    # FILL
    # The base route's antenna step leaves the fill to the flow's own fill stage.
    if {$fill} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    check_placement -verbose
}

# ANTENNA DIODES ON THE ROUTED BASE
# Gate pins that break an antenna rule in a report of check_antennas, as a dict from pin to net.
proc antenna_pins {report} {
    set handle [open $report]
    set pins {}
    set net ""
    set pin ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line]} {
            dict set pins $pin $net
        }
    }
    close $handle
    return $pins
}

# Every gate pin that breaks an antenna rule after the base's detailed route gets one diode (the
# kit's antenna cell), placed at the pin's own cell and legalized to the nearest free site, and the
# nets of those pins are routed again by the ECO route, which keeps every other wire and ends with
# the stock antenna rounds for what is left. The stock repair on the routed wires (repair_antennas,
# then a detailed route of the whole design) put 289 diodes on the 163 nets of the run 036 route
# and came down to 12 violations only after 30 iterations, nearly two hours; this step routed the
# same route's 176 pins again in a fraction of that (run 037). The detailed router does not join a
# new pin to a net that keeps its wires (tried in run 037), so those nets are routed whole.
proc antenna_diodes {report_name} {
    eco_begin
    set report $::env(REPORTS_DIR)/${report_name}_before.log
    check_antennas -report_file $report
    set pins [antenna_pins $report]
    puts "$report_name: [dict size $pins] gate pins break an antenna rule"
    if {![dict size $pins]} {
        return
    }
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "$report_name: no antenna cell sg13g2_antennanp in the libraries"
    }
    set block [ord::get_db_block]
    set count 0
    dict for {pin name} $pins {
        set slash [string last / $pin]
        set inst [eco_find inst [string range $pin 0 [expr {$slash - 1}]]]
        set diode [odb::dbInst_create $block $master ${report_name}_diode_$count]
        incr count
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [eco_find net $name]
    }
    global_connect
    eco_finish $report_name 0 0
}

# Clean-up passes, up to two: the nets of the violations in the detailed router's report lose
# their wires and get new global routes, then a detailed route with the given options, and with
# antennas set, one antenna round where a rule is broken. The ECO route and the base route's
# check (flow/route_check.tcl) both end with it.
proc route_cleanup {drc report_name arguments antennas} {
    for {set pass 1} {[drc_violations $drc] > 0 && $pass <= 2} {incr pass} {
        set again {}
        foreach name [drc_nets $drc] {
            set net [eco_find net $name]
            dict set again [$net getName] $net
        }
        puts "$report_name: [drc_violations $drc] routing violations left, clean-up pass $pass routes [dict size $again] nets again"
        set ::eco_guides_before [eco_guides]
        eco_global_route $again ${report_name}_cleanup$pass
        eco_detailed_route $arguments
        if {$antennas && [check_antennas]} {
            repair_antennas
            eco_detailed_route $arguments
        }
    }
}

# The global router moves some untouched nets off their wires while it makes room for the
# touched ones, and the detailed router then stops on their old wires (DRT-1010, non-orthogonal
# wire). Those nets lose their wires too, and the route starts again.
proc eco_detailed_route {arguments} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        # The antenna round's own incremental global route can leave guides marked congested,
        # which the detailed router refuses (DRT-0352, ECO 2 on the run 033 base). Those nets get
        # new global routes once, as in the clean-up below.
        if {[string match *DRT-0352* $message] && $attempt == 1} {
            set congested {}
            foreach net [[ord::get_db_block] getNets] {
                foreach guide [$net getGuides] {
                    if {[$guide isCongested]} {
                        dict set congested [$net getName] $net
                        break
                    }
                }
            }
            puts "eco: detailed route refused the congested guides of [dict size $congested] nets, routed again: [dict keys $congested]"
            set ::eco_guides_before [eco_guides]
            eco_global_route $congested eco_congested
            continue
        }
        set stale {}
        foreach {match name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $log] {
            dict set stale $name 1
        }
        foreach {match name} [regexp -all -inline {DRT-1231\][^\n]* net (\S+)} $log] {
            dict set stale $name 1
        }
        if {![dict size $stale]} {
            error "detailed route failed: $message"
        }
        puts "eco: detailed route attempt $attempt stopped on [dict size $stale] nets with stale wires"
        foreach name [dict keys $stale] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "net $name of the router's message not found"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    error "detailed route still failing after $attempt attempts"
}

# METAL4 AND METAL5 OVER THE SRAMS
# Over an SRAM, Metal4 carries the macro's supply pins between its obstructions and Metal5 runs
# between the grid straps. A net that the global router sends across a macro there ends in shorts
# with those supplies that the detailed router does not clear (Metal5 in runs 025 and 031 and in
# the base of run 030). With only Metal5 reduced, the first closure round moved the same nets to
# Metal4 and left 867 Metal4 shorts. The routes of an ECO get no Metal4 and half the Metal5 over
# each macro, 5 um in from its edge, so that the pins on its channel edge keep their access.
proc sram_layer_adjustment {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set area [list [expr {[microns [$box xMin]] + 5.0}] [expr {[microns [$box yMin]] + 5.0}] \
            [expr {[microns [$box xMax]] - 5.0}] [expr {[microns [$box yMax]] - 5.0}]]
        set_global_routing_region_adjustment $area -layer Metal4 -adjustment 1.0
        set_global_routing_region_adjustment $area -layer Metal5 -adjustment 0.5
    }
}

# A net or an instance by the name that a report or tool message gives, with or without the
# escapes of its brackets.
proc eco_find {kind name} {
    set method [dict get {net findNet inst findInst} $kind]
    set object [[ord::get_db_block] $method $name]
    if {$object eq "NULL"} {
        set object [[ord::get_db_block] $method [string map {\\ ""} $name]]
    }
    if {$object eq "NULL"} {
        error "eco: $kind $name of a report or tool message not found"
    }
    return $object
}
