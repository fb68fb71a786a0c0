# CLOCKS
# The tester shifts both domains at 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan path of every register and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive during shift so that the chains keep their contents
set_case_analysis 1 [get_ports presetn]
set_case_analysis 1 [get_ports hresetn]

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

# PORTS
# Every port has 10 ns outside in shift, and chain 16 with the AHB ports belongs to hclk
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[16] hresetn}]
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[16]}]
set clock_ports [get_ports {pclk hclk}]
set pclk_inputs {}
foreach port [all_inputs] {
  if {$port ni $hclk_inputs && $port ni $clock_ports} { lappend pclk_inputs $port }
}
set pclk_outputs {}
foreach port [all_outputs] {
  if {$port ni $hclk_outputs} { lappend pclk_outputs $port }
}
set_input_delay {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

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

# The resets are held high by case analysis during shift, so they start no path and need no bound here
