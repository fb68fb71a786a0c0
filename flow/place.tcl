source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 7_stitch
set block [ord::get_db_block]

# TIE SHARING
# The floorplan's tie repair gives every tied pin a tie cell of its own (4,276 cells and 31,000 um2 at release 1.1, 2%
# of the placed area). Ties of one kind within TIE_RADIUS of each other are merged here, up to TIE_FANOUT pins a cell,
# so that the placed area holds the 56% outline. The revision code's ties and the spares' ties stay as they are.
proc share_ties {master_name pin_name radius fanout} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $radius]
  set buckets {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string match revision/* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" $inst
    lappend ties $inst
  }
  set removed {}
  foreach tie $ties {
    if {[dict exists $removed $tie]} continue
    set net [[$tie findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [$net getITerms]]
    incr loads -1
    lassign [$tie getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {0 -1 1} {
      foreach dy {0 -1 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
          if {$other eq $tie || [dict exists $removed $other]} continue
          lassign [$other getLocation] other_x other_y
          if {abs($other_x - $x) + abs($other_y - $y) > $reach} continue
          set other_net [[$other findITerm $pin_name] getNet]
          if {$other_net eq "NULL"} continue
          set other_loads [lsearch -all -inline -not -exact [$other_net getITerms] [$other findITerm $pin_name]]
          if {$loads + [llength $other_loads] > $fanout} continue
          foreach load $other_loads {
            $load disconnect
            $load connect $net
          }
          incr loads [llength $other_loads]
          dict set removed $other 1
          odb::dbInst_destroy $other
          odb::dbNet_destroy $other_net
        }
      }
    }
  }
  puts "$master_name: [llength $ties] ties, [dict size $removed] merged into others"
}

share_ties sg13g2_tiehi L_HI $::env(TIE_RADIUS) $::env(TIE_FANOUT)
share_ties sg13g2_tielo L_LO $::env(TIE_RADIUS) $::env(TIE_FANOUT)

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# REPAIR
# scan_en and test_mode reach every register, clock gate and SRAM enable, but repair_design skips a net under case
# analysis. The case is lifted while the electrical repair buffers them, or their slew would pass through to every load.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only the slow corner's setup is repaired here. Hold waits for the clock tree, since the clocks are still ideal.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 6
detailed_placement
optimize_mirroring
check_placement -verbose

# The spares keep their place from here on, through the tree and routing and any metal change
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
save_stage 8_place
