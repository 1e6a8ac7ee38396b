source [file join $::env(FLOW_DIR) .. constraints func.sdc]

# TEST INPUTS
# The flow leaves scan_en and test_mode free, so that repair sees the shift paths and the test
# reset bypass along with the functional ones. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
