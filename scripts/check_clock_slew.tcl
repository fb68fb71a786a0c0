foreach name {ODB SPEF LIBS SDCS} {
  if {![info exists ::env($name)]} {
    puts "CLOCKSLEW ERROR $name is not set"
    exit 1
  }
}

# VIEWS
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# Each clock-path slew limit is recorded as the SDC sets it, so the limits follow whatever Tcl computed them.
set ::clock_path_limits {}
rename set_max_transition ::sta_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set clocks {}
    foreach arg $args {
      if {[string index $arg 0] eq "-"} continue
      if {$value eq "" && [string is double -strict $arg]} {
        set value $arg
        continue
      }
      foreach object $arg { lappend clocks [get_name $object] }
    }
    lappend ::clock_path_limits [list $value $clocks]
  }
  uplevel 1 [list ::sta_set_max_transition {*}$args]
}
foreach sdc $::env(SDCS) { read_sdc $sdc }
set_propagated_clock [all_clocks]

if {[llength $::clock_path_limits] == 0} {
  puts "CLOCKSLEW NOLIMIT"
  exit 0
}
foreach limit $::clock_path_limits {
  puts "CLOCKSLEW LIMIT [lindex $limit 0] [join [lindex $limit 1] ,]"
}

# CLOCK NETWORK
# Every pin on every net of the clock network, drivers and loads: tree buffers, gates, muxes and clock pins.
set count 0
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} {
    puts "CLOCKSLEW ERROR net [$db_net getName] is not in the timing graph"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set bound Inf
    foreach limit $::clock_path_limits {
      lassign $limit value limited
      if {[llength $clocks] == 0} {
        set bound [expr {min($bound, $value)}]
      }
      foreach clock $clocks {
        if {$clock in $limited} { set bound [expr {min($bound, $value)}] }
      }
    }
    if {$bound == Inf} continue
    set slew [get_property $pin slew_max]
    puts "CLOCKSLEW PIN [get_full_name $pin] $slew $bound [join $clocks ,]"
    incr count
  }
}
puts "CLOCKSLEW DONE $count"
