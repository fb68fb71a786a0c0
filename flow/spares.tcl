source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 5_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE GROUPS
# Group A holds a scan flop for a metal-only respin, group B the gates for decoding. The groups alternate on a staggered
# grid. The pitch is set from the final cell area: 739,179 um2 in the run of commit ac4fc3f, where the groups of this
# grid and those added for reach give about 24,000 um2, or 3.2%. Every cell still out of reach, every port pin (where
# the port buffers will stand) and every part of the free core gets a group of its own.
set group_types {
  A {sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_or2_1 sg13g2_inv_1}
  B {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor4_1 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_inv_1}
}
set pitch_x 93.0
set pitch_y 80.0
set reach 75.0

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc blocked {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Group sites in database units, with their type
set sites {}
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set row 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
  set column 0
  set start [expr {[$core xMin] + ($row % 2 ? $step_x : $step_x / 2)}]
  for {set x $start} {$x < [$core xMax]} {incr x $step_x} {
    if {![blocked $x $y]} {
      lappend sites [list $x $y [expr {($row + $column) % 2 ? "B" : "A"}]]
    }
    incr column
  }
  incr row
}
set grid_sites [llength $sites]

# Cover every placed cell, adding a group at the first cell out of reach until none is left
proc bin_key {x y} {
  set size [expr {round($::reach * $::dbu)}]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc nearest_distance {x y bins} {
  set size [expr {round($::reach * $::dbu)}]
  set best 1e30
  set bin_x [expr {$x / $size}]
  set bin_y [expr {$y / $size}]
  foreach offset_x {-1 0 1} {
    foreach offset_y {-1 0 1} {
      set key "[expr {$bin_x + $offset_x}],[expr {$bin_y + $offset_y}]"
      if {![dict exists $bins $key]} continue
      foreach site [dict get $bins $key] {
        lassign $site site_x site_y
        set distance [expr {hypot($x - $site_x, $y - $site_y)}]
        if {$distance < $best} { set best $distance }
      }
    }
  }
  return [expr {$best / $::dbu}]
}

set bins {}
foreach site $sites { dict lappend bins [bin_key {*}[lrange $site 0 1]] $site }
set cell_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Port buffers are placed at their pins after this stage and legalized inside the core, so a pin is held to a reach
# 20 um shorter (a port buffer stood 78.4 um from a group in the run of commit ad2839b)
set port_reach [expr {$reach - 20.0}]
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {$found && ![blocked $pin_x $pin_y]} { lappend cell_points [list $pin_x $pin_y $port_reach] }
}
# Clock buffers, repair cells and diodes are added after this stage wherever the core is free (a hold buffer under
# bank 4 stood 76.2 um from a group in the run of commit ac4fc3f), so the free core is also sampled on a 10 um grid,
# each sample held to a reach 8 um shorter, which covers every point between samples.
set sample_step [expr {round(10.0 * $dbu)}]
set sample_reach [expr {$reach - 8.0}]
for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    if {![blocked $x $y]} { lappend cell_points [list $x $y $sample_reach] }
  }
}
set added 0
foreach point $cell_points {
  lassign $point point_x point_y point_reach
  if {$point_reach eq ""} { set point_reach $reach }
  if {[nearest_distance $point_x $point_y $bins] <= $point_reach} continue
  set point [list $point_x $point_y]
  set site [list {*}$point [expr {$added % 2 ? "B" : "A"}]]
  lappend sites $site
  dict lappend bins [bin_key {*}$point] $site
  incr added
}

# Each group gets its own tie cells, and its flop joins the pixel clock at the root so that the tree gives it a leaf
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set pixel_clock [[$block findBTerm pclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {round(3.78 * $dbu)}]
set spare_cells {}
set spare_area 0.0
set index 0
foreach site $sites {
  lassign $site x y type
  set prefix "spare_${type}_$index"
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set low [odb::dbInst_create $block $tie_low "${prefix}_tielo"]
  [$low findITerm L_LO] connect $low_net
  set members [list $low]
  if {$type eq "A"} {
    set high_net [odb::dbNet_create $block "${prefix}_high"]
    set high [odb::dbInst_create $block $tie_high "${prefix}_tiehi"]
    [$high findITerm L_HI] connect $high_net
    lappend members $high
  }
  foreach master_name [dict get $group_types $type] {
    set cell_name [regsub {^sg13g2_} $master_name ""]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}_$cell_name"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK { $iterm connect $pixel_clock }
        SCE { $iterm connect $scan_enable }
        RESET_B { $iterm connect $high_net }
        SCD { }
        default { $iterm connect $low_net }
      }
    }
    if {$master_name eq "sg13g2_sdfrbp_1"} {
      set output_net [odb::dbNet_create $block "${prefix}_q"]
      [$inst findITerm Q] connect $output_net
      [$inst findITerm SCD] connect $output_net
    }
    lappend members $inst
  }

  # Members stand side by side in one row from the site, and detailed placement legalizes them later
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set cell_x [expr {$x - 10 * $dbu}]
  foreach inst $members {
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set cell_x [expr {$cell_x + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend spare_cells $inst
  }
  incr index
}
global_connect

# Spare gates keep their place and size through repair. The flops stay free, because the tree builder stops at a dont_touch flop.
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} { $inst setDoNotTouch 1 }
}

# SPARE FIGURES
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set east_edge [lindex [lsort -real [lmap box $macro_boxes {lindex $box 2}]] end]
set east_counts {nor4_1 0 nand2_1 0 and2_1 0}
foreach inst $spare_cells {
  set cell_name [regsub {^spare_[AB]_\d+_} [$inst getName] ""]
  if {[dict exists $east_counts $cell_name] && [[$inst getBBox] xMin] > $east_edge} { dict incr east_counts $cell_name }
}
set report [open [report_file spares.txt] w]
puts $report "grid groups          $grid_sites"
puts $report "added for reach      $added"
puts $report "groups               [llength $sites]"
puts $report "spare area um2       [format %.0f $spare_area]"
puts $report "logic area um2       [format %.0f $cell_area]"
puts $report "spare share          [format %.2f%% [expr {100.0 * $spare_area / $cell_area}]]"
puts $report "east region spares   $east_counts"
close $report
puts [exec cat [report_file spares.txt]]

save_stage 6_spares
