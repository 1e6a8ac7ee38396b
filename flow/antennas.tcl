# ANTENNAS
# Diodes are placed against a ratio 30% under the limit, so that the detailed router's own
# detours do not take a net back over it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
