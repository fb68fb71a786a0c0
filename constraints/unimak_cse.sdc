# CLOCKS
create_clock -name pclk -period 8.70 [get_ports pclk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk hclk}]

# Port budgets count from the mean arrival at the registers once the tree is built, and the flow sources this file again then
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test controls inactive. The flow reads this file too, so scan_en is held there as well: left
# free, its pclk input delay would be timed against every hclk register at the 0.1 ns edge spacing of the two clocks.
# The shift paths get their hold repair from the shift-mode constraints once the tree is built.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set hclk_outside [at_mean_arrival hclk]

# PIXEL INPUT, WEST
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_eol pix_eop}]
set_input_delay {*}$pclk_outside -max 3.5 $pixel_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pclk_outside -max 3.5 [get_ports pix_ready]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports pix_ready]

# INK OUTPUT, EAST
set ink_outputs [get_ports {ink_valid ink_data[*] ink_eol ink_eop}]
set_output_delay {*}$pclk_outside -max 3.9 $ink_outputs
set_output_delay {*}$pclk_outside -min 0.0 $ink_outputs
set_input_delay {*}$pclk_outside -max 3.9 [get_ports ink_ready]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports ink_ready]

# AHB-LITE, NORTH
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 5.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# TEST, NORTH
# Chain 16 runs on hclk and the others on pclk
set pclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$pclk_outside -max 3.5 [concat $pclk_scan_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$pclk_outside -min 0.0 [concat $pclk_scan_inputs [get_ports {scan_en test_mode}]]
set_output_delay {*}$pclk_outside -max 3.9 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs
set_input_delay {*}$hclk_outside -max 3.5 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max 3.9 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[16]}]

# RESETS
set_input_delay {*}$pclk_outside -max 3.5 [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports presetn]
set_input_delay {*}$hclk_outside -max 3.5 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# CROSSINGS
# Each crossing is a handshake level into the first stage of a two-flop synchronizer, or a payload held stable from before
# its level changes until the other side answers. All are bounded by 8.0 ns of wire and logic, and hold does not apply
# between the asynchronous clocks.

# The bridge's hclk registers reach pclk only as the request level, into its synchronizer, and the request payload, which
# pclk reads only after that level has been synchronized. The pclk registers reach hclk likewise as the acknowledge level
# and the response payload. The registers are found by clock, since synthesis names them after the ports that they drive.
set bridge_hclk_registers {}
set bridge_pclk_registers {}
foreach register [all_registers -cells -clock hclk] {
  if {[string match bridge/* [get_full_name $register]]} { lappend bridge_hclk_registers $register }
}
foreach register [all_registers -cells -clock pclk] {
  if {[string match bridge/* [get_full_name $register]]} { lappend bridge_pclk_registers $register }
}
set_max_delay 8.0 -ignore_clock_latency -from $bridge_hclk_registers -to [get_clocks pclk]
set_false_path -hold -from $bridge_hclk_registers -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from $bridge_pclk_registers -to [get_clocks hclk]
set_false_path -hold -from $bridge_pclk_registers -to [get_clocks hclk]

# The idle and limited flags are levels that hclk reads only through their synchronizers
set status_flags [get_pins {idle_copy/stage1*/D limited_copy/stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to $status_flags
set_false_path -hold -from [get_clocks pclk] -to $status_flags

# The resets assert asynchronously and are released through synchronizers in their own domains
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {presetn hresetn}]
set_false_path -hold -from [get_ports {presetn hresetn}]
