set odb_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set group_gap_um [expr {[info exists ::env(GROUP_GAP_UM)] ? $::env(GROUP_GAP_UM) : 10.0}]
set share_min 3.0
set share_max 3.5
set reach_max_um 75.0

proc verdict {status text} {
  puts "SPARES $status: $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# SELFTEST DATABASE
# A synthetic placement: a field of NAND2 cells with two spare group types alternating on a square grid.
# The bad copy drops every other group.
proc build_selftest {path pitch drop_alternate} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  set db [ord::get_db]
  set chip [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip selftest]
  set width 500.16
  set height 400.68
  set units [$block getDbUnitsPerMicron]
  $block setDieArea [odb::new_Rect 0 0 [expr {round(($width + 20) * $units)}] [expr {round(($height + 20) * $units)}]]
  set site [[lindex [$db getLibs] 0] findSite CoreSite]
  set site_count [expr {int(round($width * $units / [$site getWidth]))}]
  for {set r 0} {$r < int(round($height / 3.78))} {incr r} {
    odb::dbRow_create $block row_$r $site [expr {10 * $units}] [expr {round((10 + $r * 3.78) * $units)}] \
      [expr {$r % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
  }
  set group_a {sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_or2_1 sg13g2_inv_1}
  set group_b {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor4_1 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_inv_1}

  set spare_area 0.0
  set group_index 0
  for {set y [expr {$pitch / 2.0}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2.0}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      incr group_index
      if {$drop_alternate && $group_index % 2 == 0} continue
      set members [expr {$group_index % 2 ? $group_a : $group_b}]
      set group_width 0.0
      foreach master_name $members {
        set group_width [expr {$group_width + [[$db findMaster $master_name] getWidth] / double($units)}]
      }
      set cursor [expr {10 + $x - $group_width / 2}]
      set member 0
      foreach master_name $members {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${::spare_prefix}[expr {$group_index % 2 ? "A" : "B"}]_${group_index}_c[incr member]"]
        $inst setLocation [expr {round($cursor * $units)}] [expr {round((10 + floor($y / 3.78) * 3.78) * $units)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth] / double($units)}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
      }
    }
  }

  # Logic cells fill the core so that the spares take 3.2% of the cell area.
  set nand [$db findMaster sg13g2_nand2_1]
  set nand_area [expr {[$nand getWidth] * [$nand getHeight] / double($units * $units)}]
  set logic_count [expr {int($spare_area / 0.032 / $nand_area)}]
  set columns [expr {int(sqrt($logic_count * $width / $height))}]
  set rows [expr {int(ceil($logic_count / double($columns)))}]
  set placed 0
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns && $placed < $logic_count} {incr c} {
      set inst [odb::dbInst_create $block $nand "logic_$placed"]
      $inst setLocation [expr {round((10 + $c * $width / $columns) * $units)}] [expr {round((10 + $r * $height / $rows) * $units)}]
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
  write_db $path
  puts "selftest database $path: $group_index groups, spare area [format %.1f $spare_area] um2, $placed logic cells"
  exit 0
}

if {[info exists ::env(SPARES_BUILD)]} {
  build_selftest $::env(SPARES_BUILD) 100.0 [expr {[info exists ::env(SPARES_BUILD_BAD)]}]
}

# READ
if {![file isfile $odb_path]} { verdict FAIL "$odb_path not found" }
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict FAIL "$odb_path holds no block" }
set units [expr {double([$block getDbUnitsPerMicron])}]

# Physical-only cells (fill, decap, taps, end caps) do not count as standard cells.
set cells {}
set spares {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match ENDCAP* $type]} continue
  if {![$inst isPlaced]} { verdict FAIL "[$inst getName] is not placed" }
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / ($units * $units)}]
  set center [list [expr {([$box xMin] + [$box xMax]) / (2 * $units)}] [expr {([$box yMin] + [$box yMax]) / (2 * $units)}]]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares [list [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
  lappend cells [list [$inst getName] {*}$center]
}
if {[llength $cells] == 0} { verdict FAIL "no standard cell in $odb_path" }
if {[llength $spares] == 0} { verdict FAIL "no instance named ${spare_prefix}* in $odb_path" }

# GROUPS
# The flow names each member PREFIX<type>_<index>_<cell>, which gives its group. Where names do not follow
# that form, spare cells whose outlines come within the group gap of each other form one group.
set count [llength $spares]
for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
set by_name 1
foreach spare $spares {
  if {![regexp "^(${spare_prefix}\[A-Za-z\]+_\\d+)_" [lindex $spare 0] - key]} { set by_name 0 }
}
proc root {i} {
  while {$::parent($i) != $i} {
    set ::parent($i) $::parent($::parent($i))
    set i $::parent($i)
  }
  return $i
}
array set first_of {}
for {set i 0} {$i < $count && $by_name} {incr i} {
  regexp "^(${spare_prefix}\[A-Za-z\]+_\\d+)_" [lindex $spares $i 0] - key
  if {[info exists first_of($key)]} { set parent($i) $first_of($key) } else { set first_of($key) $i }
}
for {set i 0} {$i < $count && !$by_name} {incr i} {
  lassign [lindex $spares $i] - ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $spares $j] - bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1, 0.0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1, 0.0)}]
    if {$gap_x <= $group_gap_um && $gap_y <= $group_gap_um} {
      set parent([root $i]) [root $j]
    }
  }
}
array set extent {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $spares $i] - x0 y0 x1 y1
  set r [root $i]
  if {[info exists extent($r)]} {
    lassign $extent($r) gx0 gy0 gx1 gy1
    set extent($r) [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
  } else {
    set extent($r) [list $x0 $y0 $x1 $y1]
  }
}
set centers {}
foreach r [array names extent] {
  lassign $extent($r) gx0 gy0 gx1 gy1
  lappend centers [list [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]]
}

# REACH
# Distance runs from each cell's centre to the centre of the nearest group's outline.
set bin 100.0
array set bins {}
foreach center $centers {
  lassign $center gx gy
  lappend bins([expr {int(floor($gx / $bin))}],[expr {int(floor($gy / $bin))}]) $center
}
set worst 0.0
set worst_cell ""
foreach cell $cells {
  lassign $cell name x y
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set best Inf
  for {set ring 1} {$ring < 100} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {![info exists bins($i,$j)]} continue
        foreach center $bins($i,$j) {
          lassign $center gx gy
          set d [expr {hypot($gx - $x, $gy - $y)}]
          if {$d < $best} { set best $d }
        }
      }
    }
    # Bins beyond this ring lie at least ring times the bin size away.
    if {$best <= ($ring) * $bin} break
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell "$name at [format %.1f $x] [format %.1f $y]"
  }
}

# VERDICT
set share [expr {100.0 * $spare_area / $cell_area}]
set figures "spare area [format %.2f $share]% of [format %.0f $cell_area] um2 of standard cells\
 ([llength $centers] groups [expr {$by_name ? "by name" : "by proximity"}], $count cells), farthest cell [format %.1f $worst] um from a group ($worst_cell)"
set misses {}
if {$share < $share_min || $share > $share_max} { lappend misses "share outside $share_min to $share_max%" }
if {$worst > $reach_max_um} { lappend misses "reach over $reach_max_um um" }
if {[llength $misses]} { verdict FAIL "$figures; [join $misses {, }]" }
verdict PASS $figures
