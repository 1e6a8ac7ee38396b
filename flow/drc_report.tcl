# Readers of the detailed router's DRC report, for the base route's check (flow/route_check.tcl)
# and the ECO and closure route (flow/eco.tcl).

# Number of violations in a detailed router's DRC report. A missing report is an error, not zero.
proc drc_violations {report} {
    if {![file exists $report]} {
        error "eco: no detailed route report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Nets named in a detailed router's DRC report, without the supplies.
proc drc_nets {report} {
    set handle [open $report]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    close $handle
    return $nets
}
