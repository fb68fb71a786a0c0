source [file dirname [info script]]/backend.tcl

set corners {slow fast}
load_stage $::env(FLOW_DIR)/$::env(ROUTE_STAGE).odb $corners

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
# The technology file gets absolute LEF paths, since KLayout counts relative ones from the DEF's folder.
set file [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set technology [read $file]
close $file
set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set gds [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach macro $::env(MACRO_NAMES) {
    lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
    lappend gds $::env(SRAM_DIR)/gds/$macro.gds
}
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" $lef}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
regsub {<map-file>.*?</map-file>|<map-file\s*/>} $technology "<map-file>$::env(PLATFORM_DIR)/sg13g2.map</map-file>" technology
set file [open $::env(BACKEND_DIR)/klayout.lyt w]
puts -nonewline $file $technology
close $file

# Bit-cell placeholders inside the SRAM views have no layout of their own.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$::env(FLOW_DIR)/6_final.def \
    -rd in_files=[join $gds " "] \
    -rd seal_file= \
    -rd out_file=$::env(FLOW_DIR)/6_final.gds \
    -rd tech_file=$::env(BACKEND_DIR)/klayout.lyt \
    -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $::env(BACKEND_DIR)/6_stream.log

# PARASITICS
extract_corners $::env(FLOW_DIR)/6_final_typ.spef $corners

# FINAL TIMING
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final_$corner.spef
}
report_corners 6_final $corners
report_power -scene slow
report_design_area
