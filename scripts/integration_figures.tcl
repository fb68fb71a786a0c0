proc fail {message} {
  puts "INTEGRATION ERROR $message"
  exit 1
}

foreach name {INTEGRATION_CORNER INTEGRATION_ODB INTEGRATION_SPEF INTEGRATION_DUMP PLATFORM_DIR SRAM_DIR MACRO_NAMES
              FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(INTEGRATION_CORNER)
foreach path [list $::env(INTEGRATION_ODB) $::env(INTEGRATION_SPEF) $::env(FUNC_SDC)] {
  if {![file readable $path]} { fail "$path not found" }
}

source [file dirname [file normalize [info script]]]/../flow/backend.tcl

# The SRAM view can be bound to another corner's Liberty, to see how far the SRAM checks follow the view
if {![dict exists $corner_liberty $corner]} { fail "unknown corner $corner" }
if {[info exists ::env(INTEGRATION_SRAM_LIBERTY)] && $::env(INTEGRATION_SRAM_LIBERTY) ne ""} {
  dict set corner_macro_liberty $corner $::env(INTEGRATION_SRAM_LIBERTY)
}

file delete -force $::env(INTEGRATION_DUMP)
set dump [open $::env(INTEGRATION_DUMP).tmp w]
proc emit {args} { puts $::dump [join $args " "] }
proc plain {name} { string map {\\ ""} $name }
proc ns {value} { format %.4f $value }

# ONE PATH AS SIGNED OFF
# With a startpoint and an endpoint given, the session loads the sign-off's own libraries, layout and parasitics in its
# order (parasitics read before and again after the constraints, on-chip variation) and reports that one hold path.
if {[info exists ::env(INTEGRATION_PATH_FROM)] && $::env(INTEGRATION_PATH_FROM) ne ""} {
  foreach path $::env(INTEGRATION_LIBERTY) {
    if {![file readable $path]} { fail "$path not found" }
    read_liberty $path
  }
  read_db $::env(INTEGRATION_ODB)
  proc read_signoff_spef {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(INTEGRATION_SPEF)] 1]
    read_spef $::env(INTEGRATION_SPEF)
    sta::set_path_divider /
  }
  read_signoff_spef
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_signoff_spef
  set from [get_ports $::env(INTEGRATION_PATH_FROM)]
  set to [get_pins $::env(INTEGRATION_PATH_TO)]
  if {$from eq "" || $to eq ""} { fail "no port $::env(INTEGRATION_PATH_FROM) or no pin $::env(INTEGRATION_PATH_TO)" }
  set ends [sta::find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { fail "no hold path from $::env(INTEGRATION_PATH_FROM) to $::env(INTEGRATION_PATH_TO)" }
  emit PATH_SLACK [ns [sta::time_sta_ui [[lindex $ends 0] slack]]]
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4
  foreach line [split [sta::redirect_string_end] \n] { emit REPORT $line }
  emit END
  close $dump
  file rename -force $::env(INTEGRATION_DUMP).tmp $::env(INTEGRATION_DUMP)
  puts "INTEGRATION SESSION DONE path from $::env(INTEGRATION_PATH_FROM)"
  exit 0
}

# VIEWS
foreach path [corner_libraries $corner] {
  if {![file readable $path]} { fail "$path not found" }
}
read_corner_libraries $corner
read_db $::env(INTEGRATION_ODB)
read_spef $::env(INTEGRATION_SPEF)
emit CORNER $corner [dict get $corner_liberty $corner] [dict get $corner_macro_liberty $corner]

# ANNOTATION
# Every driver with a load must be annotated, or wire estimates would mix with the extracted wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  fail "the parasitic annotation report was not understood: [lindex $annotation 0]"
}
set block [ord::get_db_block]
set loaded 0
foreach line [lrange $annotation 1 $listed] {
  set driver [$block findITerm [string trim $line]]
  if {$driver eq "NULL"} { set driver [$block findBTerm [string trim $line]] }
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
  foreach load [[$driver getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loaded; break }
  }
}
if {$loaded} { fail "$loaded drivers with loads are not annotated by $::env(INTEGRATION_SPEF)" }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
emit DIE {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
emit CORE {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set east_edge 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set halo [$inst getHalo]
  set edge [expr {[[$inst getBBox] xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
  if {$edge > $east_edge} { set east_edge $edge }
}
if {[llength $macros] != 9} { fail "[llength $macros] macros in the database, expected 9" }
emit EAST_EDGE [ord::dbu_to_microns $east_edge]

# CONSTRAINTS WITHOUT DRIVERS
# As the views are written, so that the model figures can be compared. The clock pins get their buf_4 back below.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_func_sdc 0
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# CLOCK ARRIVALS
proc sink_extremes {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set rise_min [get_property $pin arrival_min_rise]
    set rise_max [get_property $pin arrival_max_rise]
    if {$rise_min eq "" || $rise_max eq ""} continue
    if {$early eq "" || $rise_min < [lindex $early 0]} { set early [list $rise_min [plain [get_full_name $pin]]] }
    if {$late eq "" || $rise_max > [lindex $late 0]} { set late [list $rise_max [plain [get_full_name $pin]]] }
  }
  if {$early eq ""} { fail "no clock pin of $clock has an arrival" }
  return [list {*}$early {*}$late]
}

foreach clock {pclk hclk} {
  emit ARRIVAL bare $clock [ns [mean_clock_arrival $clock]]
  lassign [sink_extremes $clock] early early_pin late late_pin
  emit SINKS bare $clock [ns $early] $early_pin [ns $late] $late_pin
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pclk hclk}]
foreach clock {pclk hclk} {
  emit ARRIVAL driven $clock [ns [mean_clock_arrival $clock]]
}

# SRAM CLOCK LEAD
# The lead is the SRAM clock pin's arrival ahead of its earliest input register, and of its earliest address or
# write-data register
proc register_arrivals {pins exclude} {
  set arrivals {}
  foreach endpoint $pins {
    if {[catch {get_cells -of_objects $endpoint} cell] || $cell eq ""} continue
    set name [plain [get_full_name $cell]]
    if {$name eq $exclude} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend arrivals [list [get_property $pin arrival_max_rise] $name] }
    }
  }
  return $arrivals
}

set sram_inputs {}
foreach inst $macros {
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  if {$clock_pin eq ""} { fail "$name has no A_CLK" }
  set inputs {}
  set data_inputs {}
  foreach input [get_pins $name/A_*] {
    if {[get_property $input direction] eq "input" && [get_full_name $input] ne [get_full_name $clock_pin]} {
      lappend inputs $input
      if {[regexp {/A_(ADDR|DIN)\[} [get_full_name $input]]} { lappend data_inputs $input }
    }
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set line [list SRAM_CLOCK [plain $name] [ns $arrival]]
  foreach group [list $inputs $data_inputs] {
    set launch [lsort -real -index 0 [register_arrivals [get_fanin -to $group -startpoints_only -flat] [plain $name]]]
    if {![llength $launch]} { fail "no register drives the inputs of $name" }
    lassign [lindex $launch 0] first first_register
    lappend line [ns $first] $first_register [ns [expr {$first - $arrival}]]
  }
  emit {*}$line
  lappend sram_inputs {*}$inputs
}

# SRAM HOLD
# Hold slack of every timed SRAM input, the library hold time of its worst path, and the worst hold out of the SRAMs
set timed 0
foreach pin $sram_inputs {
  set ends [sta::find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set end [lindex $ends 0]
  if {![$end is_check]} continue
  incr timed
  emit SRAM_HOLD [plain [get_full_name $pin]] [ns [sta::time_sta_ui [$end slack]]] [ns [sta::time_sta_ui [$end margin]]]
}
if {$timed == 0} { fail "no SRAM input has a hold check" }
set outputs {}
foreach inst $macros { lappend outputs {*}[get_pins [$inst getName]/A_DOUT*] }
set ends [sta::find_timing_paths -from $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} { fail "no hold path starts at an SRAM output" }
set end [lindex $ends 0]
emit SRAM_OUTPUT_HOLD [ns [sta::time_sta_ui [$end slack]]] [plain [get_full_name [[$end path] pin]]]

emit END
close $dump
file rename -force $::env(INTEGRATION_DUMP).tmp $::env(INTEGRATION_DUMP)
puts "INTEGRATION SESSION DONE $corner: $timed SRAM inputs timed"
