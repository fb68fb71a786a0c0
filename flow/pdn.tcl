source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 3_scan

# SUPPLY NETS
# The SRAM array supply joins the logic supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 22.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The macros bring their supplies up as upright Metal4 stripes. Metal5 straps cross them at a pitch that reaches the
# short VDD! stripes along the pin edge in either orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 10.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_pdn
