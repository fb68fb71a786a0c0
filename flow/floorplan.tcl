source [file join [file dirname [file normalize [info script]]] session.tcl]
read_views
read_db $build_dir/1_synth.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Synthesis buffers are stripped here, before anything else adds a buffer, because remove_buffers takes every buffer it finds
remove_buffers

# SYNTHESIZED SIZE
proc count_cells {} {
  set counts {cells 0 flops 0 area 0.0 macro_area 0.0}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[regexp {^sg13g2_s?dfrbpq?_\d$} [$master getName]]} { dict incr counts flops }
  }
  return $counts
}
set synthesized [count_cells]

# Every flop without a reset and every tied macro pin gets a tie cell of its own. The revision code's tie cells stay as
# they are, each tie-high unloaded beside its tie-low, so that a metal-only change can move a bit to the tie-high. They
# are held only through the tie repair, since global_connect passes over a dont_touch cell and left their supply pins
# open in the run of commit ac4fc3f.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match revision/* [$inst getName]]} { lappend revision_ties $inst }
}
foreach inst $revision_ties { $inst setDoNotTouch 1 }
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]
foreach inst $revision_ties { $inst setDoNotTouch 0 }
set tied [count_cells]
set cell_count [dict get $synthesized cells]
set flop_count [dict get $synthesized flops]
set tie_count [expr {[dict get $tied cells] - $cell_count}]
set cell_area [dict get $tied area]
set macro_area [dict get $tied macro_area]

# CORE OUTLINE
# The outline is fixed from the first synthesis. Each figure below is printed again at every run so that a later netlist
# can be compared with the one that sized the core.
# Scan flops add 15 um2 each over the synthesized flops (10% here). Placement repair added 3.5% at the first placement
# and the clock tree and hold repair are allowed another 3.5%.
set scan_growth 0.10
set repair_growth 0.07
set spare_share 0.041
set target_utilization 0.56
set planned_cells [expr {$cell_area * (1.0 + $scan_growth + $repair_growth + $spare_share)}]
set derived_core [expr {($planned_cells + $macro_area) / $target_utilization}]
set derived_width [expr {sqrt(1.6 * $derived_core)}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x 7.68
set margin_y 7.56

set report [open [report_file synth_size.txt] w]
puts $report "cells (without synthesis buffers)   $cell_count"
puts $report "flops                               $flop_count"
puts $report "tie cells added for fanout          $tie_count"
puts $report "standard-cell area with ties um2    [format %.0f $cell_area]"
puts $report "with scan, repair and spares um2    [format %.0f $planned_cells]"
puts $report "macro area um2                      [format %.0f $macro_area]"
puts $report "derived core at 56% um2             [format %.0f $derived_core]"
puts $report "derived outline at 1.6:1 um         [format {%.1f x %.1f} $derived_width [expr {$derived_width / 1.6}]]"
puts $report "fixed outline um                    $core_width x $core_height"
puts $report "fixed outline aspect                [format %.3f [expr {$core_width / $core_height}]]"
puts $report "expected utilization                [format %.1f%% [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]"
close $report
puts [exec cat [report_file synth_size.txt]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# ROUTING TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# MACROS
# A bank or curve table is found by its master and by the index of its generate block in the instance name
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_\w+\[(\d+)\]} $name -> index]} { error "no index in macro name $name" }
    dict set found $index $inst
  }
  return $found
}

proc place_macro_at {inst x y orientation} {
  global dbu margin_x margin_y
  $inst setOrient $orientation
  $inst setLocation [expr {round(($x + $margin_x) * $dbu / 5) * 5}] [expr {round(($y + $margin_y) * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

set banks [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist]
set curves [find_macros RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[dict size $banks] != 5 || [dict size $curves] != 4} {
  error "expected 5 node banks and 4 curve tables, found [dict size $banks] and [dict size $curves]"
}
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size [dict get $banks 0]] bank_width bank_height
lassign [master_size [dict get $curves 0]] curve_width curve_height
set macro_gap 10.0
set middle [expr {$core_height / 2.0}]

# Rows of banks flush with the west edge, north row with pins facing south and south row with pins facing north
set east_column [expr {$bank_width + $macro_gap}]
place_macro_at [dict get $banks 0] 0.0 [expr {$core_height - $bank_height}] R0
place_macro_at [dict get $banks 1] $east_column [expr {$core_height - $bank_height}] R0
place_macro_at [dict get $banks 2] 0.0 0.0 MX
place_macro_at [dict get $banks 3] $east_column 0.0 MX

# Bank 4 at mid-height under bank 1, splitting the east half of the band into two equal sub-bands
place_macro_at [dict get $banks 4] $east_column [expr {$middle - $bank_height / 2.0}] R0

# Curve tables in two pairs at the west end whose pin edges face a middle channel at the pixel pins
set curve_channel 60.0
set curve_east [expr {$curve_width + $macro_gap}]
place_macro_at [dict get $curves 0] 0.0 [expr {$middle + $curve_channel / 2.0}] R0
place_macro_at [dict get $curves 1] $curve_east [expr {$middle + $curve_channel / 2.0}] R0
place_macro_at [dict get $curves 2] 0.0 [expr {$middle - $curve_channel / 2.0 - $curve_height}] MX
place_macro_at [dict get $curves 3] $curve_east [expr {$middle - $curve_channel / 2.0 - $curve_height}] MX

# HALOS
# The only channels narrower than two halos are the gaps between neighbouring macros, which the halos close, so the
# placer needs no further blockage
set halo 10.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $banks] [dict values $curves]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins stand in order at a fixed pitch along one edge, the west and east ones on Metal3 and the north ones on Metal2
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name] { lappend bits [get_full_name $port] }
  return [lsort -dictionary $bits]
}

proc place_edge_pins {edge names start pitch} {
  global margin_x margin_y core_width core_height
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set position [expr {$start + ($edge eq "north" ? $margin_x : $margin_y)}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer Metal3 -location [list 0.0 $position] -pin_size {0.6 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -pin_size {0.6 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] -pin_size {0.3 0.6} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

set pixel_pins [concat pix_valid pix_ready [bus_bits pix_data*] pix_eol pix_eop]
set pixel_pitch 1.26
place_edge_pins west $pixel_pins [expr {$middle - $pixel_pitch * ([llength $pixel_pins] - 1) / 2.0}] $pixel_pitch

set ink_pins [concat ink_valid ink_ready [bus_bits ink_data*] ink_eol ink_eop]
set ink_pitch 2.52
place_edge_pins east $ink_pins [expr {$middle - $ink_pitch * ([llength $ink_pins] - 1) / 2.0}] $ink_pitch

# The north pins share the east region's edge, the bus first, then clocks, resets and test
set north_pins [concat hclk hresetn hsel [bus_bits haddr*] [bus_bits htrans*] hwrite [bus_bits hsize*] \
  [bus_bits hwdata*] hready [bus_bits hrdata*] hreadyout hresp \
  pclk presetn test_mode scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
set east_region_start [expr {$east_column + $bank_width + $halo}]
set north_pitch [expr {floor(($core_width - $east_region_start - 10.0) / [llength $north_pins] / 0.48) * 0.48}]
place_edge_pins north $north_pins [expr {$east_region_start + 5.0}] $north_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

report_design_area
save_stage 2_floorplan
