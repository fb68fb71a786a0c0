source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 6_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached back through the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set net [[[$driver getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A chain may not end on the first stage of a synchronizer, whose data comes from a port, a tie or another domain
proc first_stage {inst domain} {
  if {[regexp {(^|/)stage1\$} [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} { return 1 }
    if {$master_name eq "sg13g2_sdfrbp_1" && [clock_port [[$driver findITerm CLK] getNet]] ne $domain} { return 1 }
  }
  return 0
}

set flops {pclk {} hclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} { error "[$inst getName] is clocked by no clock port" }
  dict lappend flops $domain $inst
}

# CHAIN ORDER
# Flops are ordered along a serpentine through horizontal bands of the die and cut into chains of equal length, so that
# each chain covers one compact region
set band_height [expr {round(56.7 * $dbu)}]
# lsort is stable, so sorting by x first and then by band keeps the serpentine within each band
proc serpentine_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set band [expr {[$box yMin] / $::band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -[$box xMin] : [$box xMin]}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chain_plan {}
set pclk_order [serpentine_order [dict get $flops pclk]]
set pclk_chains 16
set total [llength $pclk_order]
for {set chain 0} {$chain < $pclk_chains} {incr chain} {
  set first [expr {$chain * $total / $pclk_chains}]
  set last [expr {($chain + 1) * $total / $pclk_chains - 1}]
  lappend chain_plan [list $chain pclk [lrange $pclk_order $first $last]]
}
lappend chain_plan [list 16 hclk [serpentine_order [dict get $flops hclk]]]

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set report [open [report_file scan_chains.txt] w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first ... last"]
foreach entry $chain_plan {
  lassign $entry chain domain members

  # Move a synchronizer's first stage away from the chain's end
  set position [expr {[llength $members] - 1}]
  while {$position > 0 && [first_stage [lindex $members $position] $domain]} { incr position -1 }
  if {$position != [llength $members] - 1} {
    set moved [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $moved]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low, and the tie gives way to the chain's last flop
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  }
  # The port gets a buffer of its own beside the chain's last flop, so that the chain end's functional loads and the
  # port's load are kept apart (port_buffers).
  set last_flop [lindex $members end]
  set port_net_name "scan_out_port_$chain"
  set port_only_net [odb::dbNet_create $block $port_net_name]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm X] connect $port_only_net
  lassign [$last_flop getLocation] flop_x flop_y
  $port_buffer setLocation $flop_x $flop_y
  $port_buffer setPlacementStatus PLACED
  $out_bterm connect $port_only_net
  puts $report [format "%-6d %-5s %6d  %s ... %s" $chain $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [exec cat [report_file scan_chains.txt]]

save_stage 7_stitch
