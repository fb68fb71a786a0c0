source [file dirname [info script]]/backend.tcl

source [file dirname [info script]]/macro_diodes.tcl

set corners {slow fast}
load_stage $::env(FLOW_DIR)/$::env(ROUTE_STAGE).odb $corners
check_macro_diodes $::env(MACRO_DIODE_REACH)

# FILL
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches from the database.
write_stage 6_final

# Floorplan obstructions would stream as blockage shapes, so the DEF leaves them out.
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $::env(FLOW_DIR)/6_final.def
save_layout_picture 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/6_final.v

# GDS
stream_gds $::env(FLOW_DIR)/6_final.def $::env(FLOW_DIR)/6_final.gds

# PARASITICS
extract_corners $::env(FLOW_DIR)/6_final_typ.spef $corners

# FINAL TIMING
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final_$corner.spef
}
report_corners 6_final $corners
report_power -scene slow
report_design_area
