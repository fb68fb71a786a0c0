source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 8_place
estimate_parasitics -placement

# SLOW-CORNER TIMING
# The SDC carries the 5% derates and the 0.26 ns pixel-clock uncertainty, and the clocks are still ideal
proc scene_slack {scene path_delay} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [list $worst $total]
}
lassign [scene_slack slow max] setup_worst setup_total
lassign [scene_slack fast min] hold_worst hold_total
lassign [scene_slack slow min] slow_hold_worst slow_hold_total
set summary [open [report_file placed_timing.txt] w]
puts $summary [format "setup WNS slow ns   %.3f" $setup_worst]
puts $summary [format "setup TNS slow ns   %.3f" $setup_total]
puts $summary [format "hold WNS fast ns    %.3f" $hold_worst]
puts $summary [format "hold WNS slow ns    %.3f" $slow_hold_worst]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > [report_file placed_worst_endpoints.txt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > [report_file placed_worst_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.txt]

# Slack of the worst endpoint in each unit, to name the stage that limits the clock
set worst_by_unit {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [string map {\\ ""} $endpoint] /] 0]
  set slack [get_property $path slack]
  if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
    dict set worst_by_unit $unit $slack
  }
}
set units [open [report_file placed_unit_slack.txt] w]
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst_by_unit] {
  puts $units [format "%-20s %8.3f" $unit $slack]
}
close $units
puts [exec cat [report_file placed_timing.txt]]
puts [exec cat [report_file placed_unit_slack.txt]]

# A1 RESERVE
# The A1 zeroing of small inks goes between the linear register and the output buffer, so those paths must keep at
# least 2.5 ns of setup slack here
set reserve_paths [find_timing_paths -path_delay max -scenes slow -from [get_cells {linearize/linear_ink*}] \
  -to [get_cells {output_stage/*}] -group_path_count 1000 -endpoint_path_count 1]
if {[llength $reserve_paths] == 0} { error "no path from the linear register into the output buffer" }
set reserve 1e9
foreach path $reserve_paths { set reserve [expr {min($reserve, [get_property $path slack])}] }
set reserve_file [open [report_file placed_a1_reserve.txt] w]
puts $reserve_file [format "linear register to output buffer, worst setup slack ns  %.3f over %d endpoints" $reserve [llength $reserve_paths]]
puts $reserve_file [expr {$reserve >= 2.5 ? "reserve of 2.5 ns kept" : "reserve of 2.5 ns missed"}]
close $reserve_file
puts [exec cat [report_file placed_a1_reserve.txt]]

# CONGESTION
# Global routing runs on this session's copy only, with the layer adjustments that the routing stage will use
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file [report_file placed_congestion.rpt] -verbose

write_def [report_file 8_place.def]

# PICTURES
# Cells are drawn in the colour of their unit, with the congestion markers of the global route on top
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[string match spare_* $name]} { return spare }
  if {[string match g_lane* $name]} { return lanes }
  if {![regexp {^([a-z_]+)/} $name -> unit]} { return other }
  return $unit
}
set block [ord::get_db_block]
set boxes [open [report_file placement_boxes.txt] w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    puts $boxes "halo [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
    puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  puts $boxes "[unit_of [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

set markers [open [report_file congestion_boxes.txt] w]
puts $markers "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set dbu [$block getDbUnitsPerMicron]
# The router writes no report when nothing overflows
if {[file exists [report_file placed_congestion.rpt]]} {
  set congestion [open [report_file placed_congestion.rpt]]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      puts $markers "congestion [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]"
    }
  }
  close $congestion
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $markers "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $markers

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/picture.py [report_file placement_boxes.txt] $build_dir/8_place_units.png
exec $python $flow_dir/picture.py [report_file congestion_boxes.txt] $build_dir/8_place_congestion.png
puts "pictures $build_dir/8_place_units.png $build_dir/8_place_congestion.png"
