source [file dirname [info script]]/backend.tcl

# One corner a session. With several loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(FLOW_DIR)/6_final_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the ports' driving cell into every arc, so the SDC is read with
# set_driving_cell ignored and the chip top supplies its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_func_sdc 0
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model carries the tree's insertion delay, not the source latency of the chip's clocks.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
