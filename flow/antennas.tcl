# ANTENNAS
# Antennas are repaired after detailed routing, on the routed wires. Repair here reroutes the
# diodes' nets incrementally, which stops on any overflow left at global route (GRT-0232).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
