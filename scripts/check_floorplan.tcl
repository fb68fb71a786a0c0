set project_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLACED_DB)]} {
  puts "usage: PLACED_DB=placed.odb openroad -exit check_floorplan.tcl"
  exit 2
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc um {value} { return [expr {$value / double($::dbu)}] }

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} { puts "ok   $message" }

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# FLOW SETTINGS
set config [open $project_root/flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top_layer]} {
  fail "flow/config.mk sets no MAX_ROUTING_LAYER"
  set top_layer none
}
expect {$top_layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "signal routing ends at $top_layer"

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
expect {$aspect >= 1.5 && $aspect <= 1.7} [format "core %.1f x %.1f um, aspect %.3f within 1.5 to 1.7" $core_width $core_height $aspect]

set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
expect {abs($utilization - 56.0) <= 3.0} [format "utilization %.1f%% within 56 +- 3%%" $utilization]

# MACROS
proc macro_index {inst} {
  regexp {g_\w+\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
  return $index
}

set banks {}
set curves {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { dict set banks [macro_index $inst] $inst }
    RM_IHPSG13_1P_256x16_c2_bm_bist { dict set curves [macro_index $inst] $inst }
    default { fail "unplanned macro [$inst getName]" }
  }
}
expect {[dict size $banks] == 5 && [dict size $curves] == 4} "five node banks and four curve tables"

# Edges in um from the core's lower-left corner, with a tolerance of one placement site
set tolerance 0.5
proc edges {inst} {
  set box [$inst getBBox]
  set core $::core
  return [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] \
    [um [expr {[$box xMax] - [$core xMin]}]] [um [expr {[$box yMax] - [$core yMin]}]]]
}

proc check_macro {kind index orientations rule} {
  set inst [dict get [set ::$kind] $index]
  lassign [edges $inst] x1 y1 x2 y2
  set orientation [$inst getOrient]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set ok [expr {$orientation in $orientations && $placed && [expr $rule]}]
  set message [format "%s %d at (%.1f %.1f)-(%.1f %.1f) %s %s" $kind $index $x1 $y1 $x2 $y2 $orientation \
    [$inst getPlacementStatus]]
  if {$ok} { pass $message } else { fail "$message breaks its place: $orientations, $rule" }
}

set tol $tolerance
set width $core_width
set height $core_height
check_macro banks 0 R0 "abs(\$x1) < $tol && abs(\$y2 - $height) < $tol"
check_macro banks 1 R0 "abs(\$y2 - $height) < $tol && \$x1 > 700"
check_macro banks 2 MX "abs(\$x1) < $tol && abs(\$y1) < $tol"
check_macro banks 3 MX "abs(\$y1) < $tol && \$x1 > 700"
check_macro banks 4 {R0 MX} "abs((\$y1 + \$y2) / 2 - $height / 2) < 5.0 && \$x1 > 700"
foreach index {0 1} {
  check_macro curves $index R0 "\$x1 < 260 && \$y1 > $height / 2"
}
foreach index {2 3} {
  check_macro curves $index MX "\$x1 < 260 && \$y2 < $height / 2"
}

# Bank 4 lines up under bank 1, and every bank's pin edge faces at least 300 um of open band
lassign [edges [dict get $banks 1]] bank1_x1
lassign [edges [dict get $banks 4]] bank4_x1 bank4_y1 bank4_x2 bank4_y2
expect {abs($bank4_x1 - $bank1_x1) < $tolerance} "bank 4 lines up under bank 1"
proc open_distance {inst} {
  lassign [edges $inst] x1 y1 x2 y2
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  set distance 1e9
  foreach other $::macros {
    if {$other eq $inst} continue
    lassign [edges $other] ox1 oy1 ox2 oy2
    if {$ox2 <= $x1 || $ox1 >= $x2} continue
    if {$facing_south && $oy2 <= $y1} { set distance [expr {min($distance, $y1 - $oy2)}] }
    if {!$facing_south && $oy1 >= $y2} { set distance [expr {min($distance, $oy1 - $y2)}] }
  }
  return $distance
}
dict for {index inst} $banks {
  set distance [open_distance $inst]
  expect {$distance >= 300.0} [format "bank %d pin edge faces %.1f um of open band" $index $distance]
}

set east_start 0.0
foreach inst $macros { set east_start [expr {max($east_start, [lindex [edges $inst] 2])}] }
set east_width [expr {$core_width - $east_start}]
expect {$east_width >= 350.0} [format "east region %.1f um wide without macros" $east_width]

# KEEP-OUTS
# Each macro carries a halo, and no placement row reaches into it
foreach inst $macros {
  set halo [$inst getHalo]
  set name [string map {\\ ""} [$inst getName]]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  set halo_width [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  set overlaps 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} { incr overlaps }
  }
  expect {$halo_width >= 5.0 && $overlaps == 0} [format "%s halo %.1f um with %d rows inside" $name $halo_width $overlaps]
}

# PINS
lassign [edges [dict get $banks 2]] - - - band_bottom
lassign [edges [dict get $banks 0]] - band_top
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set core_x [um [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]
  set core_y [um [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]
  if {[string match pix_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $core_y > $band_bottom && $core_y < $band_top}]
  } elseif {[string match ink_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax] && $core_x > $east_start}]
  }
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { set ok 0 }
  if {!$ok} { lappend misplaced "$name ($layer, [format {%.2f %.2f} $core_x $core_y])" }
}
expect {[llength $misplaced] == 0} "pins on their planned sides and layers [lrange $misplaced 0 9]"

# SCAN CHAINS
# A chain runs from scan_in[k] through each flop's SCD to Q and ends at scan_out[k]
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Repair may put buffers and delay cells between a flop and the next scan input, so the trace passes through them
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  set forks 0
  while {$net ne "NULL" && $length <= 10000} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] > 1} { incr forks }
    if {![llength $flops]} {
      foreach port $ports { if {[string match scan_out* $port]} { set end $port } }
      break
    }
    set next [lindex $flops 0]
    incr length
    dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr stitched
  expect {$length <= 250 && [dict size $domains] == 1 && $end eq "scan_out\[$chain\]" && !$forks} \
    "chain $chain: $length flops on [dict keys $domains], ends at $end"
}
if {!$stitched} { puts "note scan chains are not stitched yet" }

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all checks pass"
