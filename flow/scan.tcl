source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 2_floorplan
set block [ord::get_db_block]

# SCAN REPLACEMENT
# Every flop becomes sg13g2_sdfrbp_1 by database edits that keep its name and nets, ahead of the power grid, after which
# scan_replace crashes on this kit. The scan input loops back to the flop's own output until the chains are stitched.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_\d$} $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $connections Q_N]
  }
  incr replaced
}
puts "replaced $replaced flops by sg13g2_sdfrbp_1"

set remaining {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?dfr|sdfbb|dl[hl])} $master_name] && $master_name ne "sg13g2_sdfrbp_1"} {
    lappend remaining "[$inst getName] ($master_name)"
  }
}
if {[llength $remaining]} { puts "sequential cells left as they are: $remaining" }

report_design_area
save_stage 3_scan
