source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 7_stitch
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# REPAIR
# scan_en and test_mode reach every register, clock gate and SRAM enable, but repair_design skips a net under case
# analysis. The case is lifted while the electrical repair buffers them, or their slew would pass through to every load.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only the slow corner's setup is repaired here. Hold waits for the clock tree, since the clocks are still ideal.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 6
detailed_placement
optimize_mirroring
check_placement -verbose

# The spares keep their place from here on, through the tree and routing and any metal change
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
save_stage 8_place
