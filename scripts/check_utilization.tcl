set odb_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_place.odb"}]
set utilization_target 56.0
set utilization_tolerance 1.0
set aspect_target 1.6
set aspect_tolerance 0.05

proc verdict {status text} {
  puts "UTILIZATION $status: $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# SELFTEST DATABASE
# One node-bank SRAM and a field of NAND2 cells at 56% of a core of the given size.
proc build_selftest {path width height} {
  set platform $::env(PLATFORM_DIR)
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram
  set db [ord::get_db]
  set chip [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip selftest]
  set units [$block getDbUnitsPerMicron]
  set margin 10.08
  foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
  }
  set site_width [expr {[$site getWidth] / double($units)}]
  set site_count [expr {int($width / $site_width)}]
  set row_count [expr {int($height / 3.78)}]
  set core_width [expr {$site_count * $site_width}]
  set core_height [expr {$row_count * 3.78}]
  $block setDieArea [odb::new_Rect 0 0 [expr {round(($core_width + 2 * $margin) * $units)}] \
    [expr {round(($core_height + 2 * $margin) * $units)}]]
  $block setCoreArea [odb::new_Rect [expr {round($margin * $units)}] [expr {round($margin * $units)}] \
    [expr {round(($margin + $core_width) * $units)}] [expr {round(($margin + $core_height) * $units)}]]
  for {set r 0} {$r < $row_count} {incr r} {
    odb::dbRow_create $block row_$r $site [expr {round($margin * $units)}] [expr {round(($margin + $r * 3.78) * $units)}] \
      [expr {$r % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
  }

  set macro [odb::dbInst_create $block [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] bank_0]
  $macro setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
  $macro setPlacementStatus FIRM
  set macro_area [expr {[[$macro getMaster] getWidth] * [[$macro getMaster] getHeight] / double($units * $units)}]

  set nand [$db findMaster sg13g2_nand2_1]
  set nand_area [expr {[$nand getWidth] * [$nand getHeight] / double($units * $units)}]
  set count [expr {int(round((0.56 * $core_width * $core_height - $macro_area) / $nand_area))}]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $nand "logic_$i"]
    $inst setLocation [expr {round(($margin + fmod($i * 7.3, $core_width - 5)) * $units)}] \
      [expr {round(($margin + 3.78 * ($i % $row_count)) * $units)}]
    $inst setPlacementStatus PLACED
  }
  write_db $path
  puts "selftest database $path: core [format %.1f $core_width] by [format %.1f $core_height] um, $count cells and one SRAM"
  exit 0
}

if {[info exists ::env(UTILIZATION_BUILD)]} {
  build_selftest $::env(UTILIZATION_BUILD) $::env(UTILIZATION_BUILD_WIDTH) $::env(UTILIZATION_BUILD_HEIGHT)
}

# READ
if {![file isfile $odb_path]} { verdict FAIL "$odb_path not found" }
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict FAIL "$odb_path holds no block" }
set units [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Fill and decap cells are left out, so the figure means the same on a placed and a filled database.
set cell_area 0.0
set macro_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { verdict FAIL "[$inst getName] is not placed" }
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    continue
  }
  incr counted
}
if {$counted == 0} { verdict FAIL "no cell in $odb_path" }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
if {$core_width <= 0 || $core_height <= 0} { verdict FAIL "$odb_path has no core area" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]

# VERDICT
set figures "utilization [format %.2f $utilization]% ([format %.0f $cell_area] um2 cells and\
 [format %.0f $macro_area] um2 macros in a core of [format %.1f $core_width] by [format %.1f $core_height] um),\
 outline [format %.1f $die_width] by [format %.1f $die_height] um, aspect [format %.3f $aspect]"
set misses {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend misses "utilization outside $utilization_target +- $utilization_tolerance points"
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend misses "aspect outside $aspect_target +- $aspect_tolerance"
}
if {[llength $misses]} { verdict FAIL "$figures; [join $misses {, }]" }
verdict PASS $figures
