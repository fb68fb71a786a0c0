source [file join [file dirname [file normalize [info script]]] session.tcl]
read_views
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/5_global_place.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while the SDC is read means a name that found no object, so each one fails the stage.
set sdc_log $build_dir/logs/check_global_place_sdc.log
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_root/constraints/unimak_cse.sdc"}]
sta::redirect_file_begin $sdc_log
read_sdc $sdc
sta::redirect_file_end
source $platform_dir/setRC.tcl
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} { lappend faults "sdc: $line" }
}

# UNCONSTRAINED ENDPOINTS
set setup_log $build_dir/logs/check_global_place_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $setup_log]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  foreach line [split $setup_text "\n"] { lappend faults "check_setup: $line" }
}

# MACROS
# Each macro must be placed and fixed, on the manufacturing grid, inside the core and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 9} { lappend faults "expected 9 macros, found [llength $macros]" }

# SUPPLIES
# Every supply pin of every instance must sit on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[$mterm getName] is not on a supply net" }
    }
  }
}
if {$open_supplies > 10} { lappend faults "[expr {$open_supplies - 10}] more supply pins are not on a supply net" }

# VERDICT
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
  puts "GLOBAL PLACE CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "GLOBAL PLACE CHECK PASS: constraints match, every endpoint constrained, [llength $macros] macros legal, supplies connected"
