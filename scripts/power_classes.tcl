foreach name {POWER_ODB POWER_LIBS POWER_CLASSES_OUT} {
  if {![info exists ::env($name)]} {
    puts "POWERCLASS ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $::env(POWER_LIBS) [list $::env(POWER_ODB)]] {
  if {![file readable $path]} {
    puts "POWERCLASS ERROR $path not found"
    exit 1
  }
}

file delete -force $::env(POWER_CLASSES_OUT)

# VIEWS
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set node_master RM_IHPSG13_1P_512x64_c2_bm_bist
set curve_master RM_IHPSG13_1P_256x16_c2_bm_bist
set delay_pattern sg13g2_dlygate*
set spare_prefix spare_

proc plain {name} { string map {\\ ""} $name }

# MASTER KINDS
# A register has a register clock pin (flop clock, latch enable or SRAM clock). An integrated clock gate has a clock
# pin that clocks no state of its own.
proc sort_master {master} {
  set name [$master getName]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set register_clocks {}
  set clocks {}
  set inputs 0
  set functions {}
  if {$cell ne ""} {
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} { incr inputs }
      if {$direction eq "output"} { lappend functions [[$cell find_liberty_port [get_name $pin]] function] }
      if {[get_property $pin is_register_clock]} {
        lappend register_clocks [get_name $pin]
      } elseif {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
      }
    }
  }
  if {[$master isBlock]} { return [list macro $register_clocks] }
  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} { return {physical {}} }
  if {[$master getType] ne "CORE" || $cell eq ""} { return {unknown {}} }
  if {![llength $functions]} { return {physical {}} }
  if {$inputs == 0 && [llength [lsearch -all -inline -not -regexp $functions {^[01]$}]] == 0} { return {tie {}} }
  if {[llength $register_clocks]} { return [list register $register_clocks] }
  if {[llength $clocks]} { return [list gate $clocks] }
  if {[get_property $cell is_buffer]} {
    return [list [expr {[string match $::delay_pattern $name] ? "delay" : "buffer"}] {}]
  }
  if {[get_property $cell is_inverter]} { return {inverter {}} }
  return {logic {}}
}

set kinds {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] { dict set kinds [$master getName] [sort_master $master] }
}
proc kind {inst} { lindex [dict get $::kinds [[$inst getMaster] getName]] 0 }
proc clock_pins {inst} { lindex [dict get $::kinds [[$inst getMaster] getName]] 1 }
proc is_clock_pin {iterm} { expr {[[$iterm getMTerm] getName] in [clock_pins [$iterm getInst]]} }
proc passes_clock {inst} { expr {[kind $inst] in {buffer inverter delay}} }

# CLOCK ROOTS
# Every register and SRAM clock pin is followed back through buffers, inverters, delay cells and gate clock pins to
# the input port that feeds it.
set roots {}
set seen {}
foreach inst [$block getInsts] {
  if {[kind $inst] ni {register macro}} continue
  foreach iterm [$inst getITerms] {
    if {![is_clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { dict set roots [$bterm getName] $net }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set next "NULL"
      foreach input [$source getITerms] {
        if {![$input isInputSignal]} continue
        if {[passes_clock $source] || ([kind $source] eq "gate" && [is_clock_pin $input])} { set next [$input getNet] }
      }
      set net $next
    }
  }
}
if {![dict size $roots]} {
  puts "POWERCLASS ERROR no clock port reaches a register clock pin"
  exit 1
}
puts "POWERCLASS ROOTS [lsort [dict keys $roots]]"

# CLOCK NETS
# Each net of the clock network is marked below when its path from the port passes a clock gate.
set clock_nets {}
set queue {}
dict for {port net} $roots { lappend queue [list $net 0] }
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net below
  if {[dict exists $clock_nets [$net getId]]} continue
  dict set clock_nets [$net getId] $below
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[passes_clock $load]} {
      set next $below
    } elseif {[kind $load] eq "gate" && [is_clock_pin $iterm]} {
      set next 1
    } else {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
    }
  }
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getId]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [kind [$load getInst]] ne "physical"} { return 0 }
    }
  }
  return 1
}

# UNITS
# A unit is the first level of the hierarchy, with generate copies (g_lane[3].lane) counted together. Cells that
# synthesis left at the top (_N_) form the unit top, and buffers on nets between spare cells the unit spares.
proc name_unit {name} {
  if {[string match $::spare_prefix* $name]} { return spares }
  if {[string first / $name] < 0} {
    return [expr {[regexp {^_[0-9]+_$} $name] ? "top" : ""}]
  }
  set first [lindex [split $name /] 0]
  if {[regexp {^g_([A-Za-z0-9_]+)\[[0-9]+\]\.} $first -> base]} { return ${base}s }
  return $first
}

proc follows {inst} {
  set name [plain [$inst getName]]
  expr {[name_unit $name] eq "" && [kind $inst] in {buffer inverter delay logic}}
}

# FLOW CELLS
# Buffers and repair cells that the flow added have no hierarchy in their names. Each takes the unit of the logic that
# drives its net, found back through other such cells. Where a port or a tie is the source, it takes the unit of most
# of its loads, found forward through other such cells.
set source_units {}
proc source_unit {inst depth} {
  set name [plain [$inst getName]]
  if {[dict exists $::source_units $name]} { return [dict get $::source_units $name] }
  set unit ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set unit [name_unit [plain [$source getName]]]
    if {$unit eq "" && [follows $source] && $depth < 100} { set unit [source_unit $source [expr {$depth + 1}]] }
    if {$unit ne ""} break
  }
  dict set ::source_units $name $unit
  return $unit
}

proc load_unit {inst} {
  set counts {}
  set visited [dict create [$inst getId] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $visited [$load getId]]} continue
        dict set visited [$load getId] 1
        set unit [name_unit [plain [$load getName]]]
        if {$unit ne ""} {
          dict incr counts $unit
        } elseif {[follows $load]} {
          lappend queue $load
        }
      }
    }
  }
  set best ""
  foreach unit [lsort [dict keys $counts]] {
    if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} { set best $unit }
  }
  return $best
}

# CLASSES
set classes {}
set missing {}
set by_driver 0
set by_loads 0
set gates_off_clock 0
set clock_logic 0
set dummies_unnamed {}
set named_not_dummy {}
set unassigned {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set kind [kind $inst]
  if {$kind eq "unknown"} {
    lappend missing "$name ([[$inst getMaster] getName])"
    continue
  }
  set class ""
  set clock_net [clock_input $inst]
  if {$kind eq "macro"} {
    set master [[$inst getMaster] getName]
    if {$master eq $node_master} {
      set class sram_node
    } elseif {$master eq $curve_master} {
      set class sram_curve
    }
  } elseif {$kind eq "physical"} {
    set class physical
  } elseif {[string match $spare_prefix* $name]} {
    set class spare
  } elseif {$kind eq "tie"} {
    set class tie
  } elseif {$kind eq "gate"} {
    set class clock_gate
    if {$clock_net eq ""} { incr gates_off_clock }
  } elseif {$kind eq "register"} {
    set class register
  } elseif {$clock_net ne "" && [drives_nothing $inst]} {
    set class clock_dummy
  } elseif {$clock_net ne "" && $kind eq "delay"} {
    set class clock_delay
  } elseif {$clock_net ne "" && $kind in {buffer inverter}} {
    set class [expr {[dict get $clock_nets [$clock_net getId]] ? "clock_buffer_below" : "clock_buffer_above"}]
  } elseif {$kind eq "delay" || ($kind eq "buffer" && [regexp {(^|/)hold[0-9]+$} $name])} {
    # Hold repair names its cells hold<N>. It may also choose a plain buffer.
    set class hold_delay
  } else {
    if {$clock_net ne ""} { incr clock_logic }
    set unit [name_unit $name]
    if {$unit eq ""} {
      set unit [source_unit $inst 0]
      if {$unit ne ""} {
        incr by_driver
      } else {
        set unit [load_unit $inst]
        if {$unit ne ""} { incr by_loads }
      }
    }
    if {$unit eq ""} {
      set unit unassigned
      lappend unassigned $name
    }
    set class comb:$unit
  }
  # The tree builder names its dummy loads clkload<N>
  if {[string match clkload* $name] && $class ne "clock_dummy"} { lappend named_not_dummy "$name:$class" }
  if {![string match clkload* $name] && $class eq "clock_dummy"} { lappend dummies_unnamed $name }
  if {$class eq ""} {
    lappend missing "$name ([[$inst getMaster] getName])"
    continue
  }
  lappend classes $name $class
}

# REPORT
set counts {}
foreach {name class} $classes { dict incr counts $class }
foreach class [lsort [dict keys $counts]] { puts "POWERCLASS CLASS $class [dict get $counts $class]" }
puts "POWERCLASS DUMMY [llength $dummies_unnamed] dummy loads not named clkload* [lrange $dummies_unnamed 0 9],\
  [llength $named_not_dummy] clkload* cells in another class [lrange $named_not_dummy 0 9]"
puts "POWERCLASS FLOW $by_driver flow cells took the unit of their driver, $by_loads that of their loads,\
  [llength $unassigned] are unassigned [lrange $unassigned 0 9]"
puts "POWERCLASS NOTE $gates_off_clock clock gates off the clock network, $clock_logic logic cells with a clock input"
if {[llength $missing]} {
  puts "POWERCLASS ERROR [llength $missing] instances have no class: [lrange $missing 0 9]"
  exit 1
}
set out [open $::env(POWER_CLASSES_OUT) w]
foreach {name class} $classes { puts $out "$name\t$class" }
close $out
puts "POWERCLASS DONE [expr {[llength $classes] / 2}] instances"
