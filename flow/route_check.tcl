# ROUTE CHECK
# The base's detailed route, with its antenna rounds, must end with no violation. The router's
# last report lists every violation left; the stage stops on any of them. The base of run 030
# went on to sign-off with five Metal5 shorts that its antenna round had left (run 030).
# The ECO and closure route stop the same way (flow/eco.tcl).
source $::env(FLOW_DIR)/drc_report.tcl
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set left [drc_violations $route_report]
if {$left > 0} {
    error "route: $left violations left by the detailed router (see $route_report)"
}
puts "route: no violation left"
