foreach name {MAX_POWER_ODB MAX_POWER_SPEF MAX_POWER_SDC MAX_POWER_LIBS MAX_POWER_VCD MAX_POWER_SCOPE MAX_POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "MAXPOWER ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $::env(MAX_POWER_LIBS) [list $::env(MAX_POWER_ODB) $::env(MAX_POWER_SPEF) $::env(MAX_POWER_SDC) \
                                              $::env(MAX_POWER_VCD)]] {
  if {![file readable $path]} {
    puts "MAXPOWER ERROR $path not found"
    exit 1
  }
}
set out $::env(MAX_POWER_OUT)
file mkdir $out

# VIEWS
foreach lib $::env(MAX_POWER_LIBS) { read_liberty $lib }
read_db $::env(MAX_POWER_ODB)
read_spef $::env(MAX_POWER_SPEF)

# FUNCTIONAL MODE
# The constraints propagate the clocks only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(MAX_POWER_SDC)

# VCD SCOPES
# Clock tree cells named after a net keep an escaped divider in the database (clkbuf_0_banks\/g_bank\[0\].capture_clk),
# and read_vcd finds such a cell only by that name once it also holds an index. The simulator writes the plain name, so
# those scopes are renamed in a copy of the VCD header and the value changes are copied unchanged.
set escaped {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0} { dict set escaped [string map {\\ ""} $name] $name }
}
set vcd [file rootname $::env(MAX_POWER_VCD)]_scoped.vcd
set source [open $::env(MAX_POWER_VCD) r]
set copy [open $vcd w]
fconfigure $source -buffersize 1048576
fconfigure $copy -buffersize 1048576
set renamed 0
set header_ended 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*\$scope module )(\S+)( \$end)$} $line -> head name tail] && [dict exists $escaped $name]} {
    set line "$head[dict get $escaped $name]$tail"
    incr renamed
  }
  puts $copy $line
  if {[string match {$enddefinitions*} [string trim $line]]} {
    set header_ended 1
    break
  }
}
fcopy $source $copy
close $source
close $copy
if {!$header_ended} {
  puts "MAXPOWER ERROR $::env(MAX_POWER_VCD) has no \$enddefinitions"
  exit 1
}
puts "MAXPOWER escaped_scopes $renamed [dict size $escaped]"

read_vcd -scope $::env(MAX_POWER_SCOPE) $vcd
file delete $vcd

# ANNOTATION
sta::redirect_file_begin $out/unannotated.txt
report_activity_annotation -report_unannotated
sta::redirect_file_end
set handle [open $out/unannotated.txt]
set annotation [read $handle]
close $handle
if {![regexp -line {^vcd\s+[1-9]} $annotation]} {
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  puts "MAXPOWER ERROR no pin took its activity from the VCD under scope $::env(MAX_POWER_SCOPE), $unannotated pins unannotated"
  exit 1
}

# PINS WITHOUT ACTIVITY
# report_power uses the activity of a pin only where its propagation from the ports, the register outputs and the clock
# gates reaches it, so an annotated pin can still be priced at zero. Every pin whose activity stays unknown is listed.
set stranded [open $out/stranded.txt w]
set stranded_pins 0
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
      puts $stranded [get_full_name $pin]
      incr stranded_pins
    }
  }
}
close $stranded
puts "MAXPOWER stranded $stranded_pins"

# POWER
set scene [sta::cmd_scene]
report_power -digits 4 > $out/power.rpt
set groups [sta::design_power $scene]
foreach group {Total Sequential Combinational Clock Macro Pad} first {0 4 8 12 16 20} {
  puts "MAXPOWER group $group [lrange $groups $first [expr {$first + 3}]]"
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
close $table
puts "MAXPOWER instances $count"

# STATIC IR DROP
# The solver feeds each rail from its TopMetal1 straps, which are the block's supply pins
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/ir_$net.csv
}

puts "MAXPOWER DONE"
