proc fail {message} {
  puts "CLOCKTREE ERROR $message"
  exit 1
}

foreach name {CLOCK_TREE_CORNER CLOCK_TREE_ODB CLOCK_TREE_SPEF CLOCK_TREE_DUMP PLATFORM_DIR SRAM_DIR MACRO_NAMES FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CLOCK_TREE_CORNER)
foreach path [list $::env(CLOCK_TREE_ODB) $::env(CLOCK_TREE_SPEF) $::env(FUNC_SDC)] {
  if {![file readable $path]} { fail "$path not found" }
}

source [file dirname [file normalize [info script]]]/../flow/backend.tcl
source [file dirname [file normalize [info script]]]/../flow/clock_repair.tcl

file delete -force $::env(CLOCK_TREE_DUMP)

proc plain {name} { string map {\\ ""} $name }

proc unloaded {net} {
  if {[llength [lsearch -all -inline -not -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]} { return 0 }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { return 0 }
  }
  return 1
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} { return 0 }
  }
  return 1
}

# VIEWS
if {![dict exists $corner_liberty $corner]} { fail "unknown corner $corner" }
foreach path [corner_libraries $corner] {
  if {![file readable $path]} { fail "$path not found" }
}
read_corner_libraries $corner
read_db $::env(CLOCK_TREE_ODB)
read_spef $::env(CLOCK_TREE_SPEF)
read_func_sdc

# ANNOTATION
# The flow's SPEF must cover every net with a load, or wire estimates would mix with the extracted wires. Unconnected
# outputs (Q_N, spare cells, dummy loads) are listed as unannotated drivers too and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  fail "the parasitic annotation report was not understood: [lindex $annotation 0]"
}
set partial [lsearch -regexp -inline $annotation {^Found \d+ partially unannotated drivers}]
if {![regexp {^Found (\d+) } $partial -> partial]} { fail "the parasitic annotation report has no partial count" }
if {$partial > 0} { fail "$partial drivers are partially annotated by $::env(CLOCK_TREE_SPEF)" }
set block [ord::get_db_block]
set loaded {}
foreach line [lrange $annotation 1 $listed] {
  set name [string trim $line]
  set driver [$block findITerm $name]
  if {$driver eq "NULL"} { set driver [$block findBTerm $name] }
  if {$driver eq "NULL"} { fail "unannotated driver $name is not found in the database" }
  set net [$driver getNet]
  if {$net ne "NULL" && ![unloaded $net]} { lappend loaded $name }
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads are not annotated by $::env(CLOCK_TREE_SPEF), for example [join [lrange $loaded 0 4] ", "]"
}

# TREE WALK
# From each clock port through buffers, inverters and gate clock pins. Each entry carries the nearest gate above the
# net and the number of buffers between that gate and the net.
set records {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port of [get_name $clock] is not connected" }
    lappend queue [list [$bterm getNet] [get_name $clock] - 0]
  }
}

set visited {}
set reached {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net clock gate levels
  if {[dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set pin [sta_pin $iterm]
    if {$pin eq ""} { fail "$name/[[$iterm getMTerm] getName] is not in the timing graph" }

    if {[string match sg13g2_*lgcp_* $master]} {
      if {![get_property [$pin liberty_port] is_clock]} {
        lappend records [list OTHER $clock $name $master [[$iterm getMTerm] getName]]
        continue
      }
      set class [expr {[regexp {_clone_[0-9]+$} $name] ? "copy" : "gate"}]
      set next_gate $name
      set next_levels 0
    } elseif {[get_property $pin is_register_clock]} {
      set kind [expr {[$inst isBlock] ? "sram" : "register"}]
      set pin_name [plain [get_full_name $pin]]
      dict set reached $pin_name 1
      lappend records [list SINK $clock $pin_name $kind $gate $levels [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [pin_slew $pin]]
      continue
    } elseif {[clock_cell $inst]} {
      if {[drives_nothing $inst]} {
        set class dummy
      } elseif {[string match sg13g2_dlygate* $master] || [regexp {(^|/)delaybuf_[0-9]+} $name]} {
        set class delay
      } elseif {[regexp {(^|/)ungated_root_buffer[0-9]*$} $name]} {
        set class standin
      } elseif {[regexp {(^|/)port_delay_buffer[0-9]*$} $name]} {
        set class port_delay
      } else {
        set class [expr {$gate eq "-" ? "above" : "below"}]
      }
      set next_gate $gate
      set next_levels [expr {$gate eq "-" ? 0 : $levels + 1}]
    } else {
      lappend records [list OTHER $clock $name $master [[$iterm getMTerm] getName]]
      continue
    }
    lappend records [list CELL $clock $name $master $class $gate]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $clock $next_gate $next_levels]
      }
    }
  }
}

# Every register and SRAM clock pin of the design must hang on the walked tree
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [plain [get_full_name $pin]]]} { lappend missed [plain [get_full_name $pin]] }
}
if {[llength $missed]} {
  fail "[llength $missed] register clock pins are not reached from a clock port, for example [join [lrange $missed 0 4] ", "]"
}

# PORT REGISTERS
set port_pins 0
foreach cell [port_registers] {
  set pin [register_clock_pin $cell]
  if {$pin eq ""} continue
  lappend records [list PORT [plain [get_full_name $pin]]]
  incr port_pins
}
if {!$port_pins} { fail "no register is found on a port path" }

# DUMP
set out [open $::env(CLOCK_TREE_DUMP) w]
puts $out "CORNER $corner"
puts $out "ODB [file normalize $::env(CLOCK_TREE_ODB)]"
puts $out "SPEF [file normalize $::env(CLOCK_TREE_SPEF)]"
puts $out "SDC [file normalize $::env(FUNC_SDC)]"
foreach record $records { puts $out [join $record " "] }
puts $out "END [llength $records]"
close $out
puts "CLOCKTREE DONE $corner [llength $records] records, [dict size $reached] clock pins, $port_pins port registers"
