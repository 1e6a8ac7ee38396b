# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run north to south over the whole core and are the block's supply pins. Metal5
# straps run west to east over the logic. TopMetal2 is left to the chip.
# Each Metal5 strap lies midway between two rails (offset 20.79 = 5.5 rows). A strap over a rail
# blocks that rail's via stack to TopMetal1 and leaves the rail unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# VDD! and VDDARRAY! share the VDD net and lie one above the other on the same Metal4 columns
# (VDD! over the lower 38.8 um of an upright macro, VDDARRAY! over its top 18.9 um), with VSS!
# full height beside them. Straps every 12 um from 6 um put VDD at 6, 30 and 54 um from the
# macro's lower edge, which crosses both kinds of pin in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
