source [file join [file dirname [file normalize [info script]]] session.tcl]
open_stage 4_pdn

# UNIT REGIONS
# The output side of the pipeline and the AHB side fill the east region, which holds no macro. The lanes and the
# crossbar are left free to settle in the band between the banks' read strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_start 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set east_start [expr {max($east_start, [[$inst getBBox] xMax] + [[$inst getHalo] xMax])}] }
}

proc unit_region {name units x1 y1 x2 y2} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {$unit in $units} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name holds $members cells"
}

set bus_height [expr {round(220.0 * $dbu)}]
unit_region output_side {limiter linearize registers output_stage} \
  $east_start [$core yMin] [$core xMax] [expr {[$core yMax] - $bus_height}]
unit_region bus_side {ahb bridge} $east_start [expr {[$core yMax] - $bus_height}] [$core xMax] [$core yMax]

# LANE SUB-BANDS
# Bank 4 splits the band's east half into a north and a south sub-band, and no signal layer crosses the macro. Each lane
# group is kept to one side, so that a lane's multipliers and product registers never sit on opposite sides of the bank:
# cyan, magenta and yellow to the north, black, orange and green to the south. A region keeps every other cell out, so
# each one leaves a 60 um strip free along the bank pin edges it faces, for the address and read registers, and reaches
# west only as far as its lanes need at 65% density.
proc unit_cells_area {units} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {$unit in $units} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

set middle_bank [$block findInst {banks/g_bank\[4\].bank/macro}]
set north_bank [$block findInst {banks/g_bank\[1\].bank/macro}]
set south_bank [$block findInst {banks/g_bank\[3\].bank/macro}]
if {"NULL" in [list $middle_bank $north_bank $south_bank]} { error "banks 1, 3 and 4 not all found" }
set halo [expr {round(10.0 * $dbu)}]
set strip [expr {round(60.0 * $dbu)}]
set north_lanes {g_lane[0].lane g_lane[1].lane g_lane[2].lane}
set south_lanes {g_lane[3].lane g_lane[4].lane g_lane[5].lane}

# Bank 4's pins face south, so the south sub-band also keeps a strip under bank 4
set north_y1 [expr {[[$middle_bank getBBox] yMax] + $halo}]
set north_y2 [expr {[[$north_bank getBBox] yMin] - $halo - $strip}]
set south_y1 [expr {[[$south_bank getBBox] yMax] + $halo + $strip}]
set south_y2 [expr {[[$middle_bank getBBox] yMin] - $halo - $strip}]
foreach {name lanes y1 y2} [list lanes_north $north_lanes $north_y1 $north_y2 lanes_south $south_lanes $south_y1 $south_y2] {
  set width [expr {round([unit_cells_area $lanes] / 0.65 / (($y2 - $y1) / double($dbu)) * $dbu)}]
  unit_region $name $lanes [expr {max([$core xMin], $east_start - $width)}] $y1 $east_start $y2
}

# GLOBAL PLACEMENT
# Placement is driven by wire length alone. Timing-driven placement rebuffers the netlist in every pass, which costs more
# time than it returns here, and repair follows after the spares and chains are in place.
set_placement_padding -global -left 1 -right 1
global_placement -density 0.62 -skip_io

# The regions guide global placement only. They are taken away again so that legalization, spares, repair buffers and
# the clock tree may use the east region like any other.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

# READ REGISTERS
# The read fills most of the period, so each bank's read registers are placed in a row just outside the bank's halo,
# each one at its own A_DOUT pin, with the capture clock gate at their middle. Legalization settles them later.
set read_offset [expr {round(6.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![regexp {^banks/g_bank\[(\d+)\]\.bank/macro$} [string map {\\ ""} [$inst getName]] -> bank]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set registers 0
  set sum_x 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set y [expr {[$box yMin] - [$halo yMin] - $read_offset}]
    } else {
      set y [expr {[$box yMax] + [$halo yMax] + $read_offset}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[string first "banks/g_bank\[$bank\].captured" [string map {\\ ""} [$register getName]]] != 0} continue
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      incr registers
      incr sum_x $pin_x
    }
  }
  set gate [$block findInst "banks/g_bank\\\[$bank\\\].gate_capture/gate_cell"]
  if {$registers != 64 || $gate eq "NULL"} { error "bank $bank: $registers read registers placed, capture gate $gate" }
  $gate setLocation [expr {$sum_x / $registers}] $y
  puts "bank $bank: 64 read registers placed along its read pins"
}

# REVISION TIES
# Each unloaded tie-high goes beside the tie-low of its bit, which the placer put near the bit's load.
for {set bit 0} {$bit < 4} {incr bit} {
  set low [$block findInst "revision/tie_bit\\\[$bit\\\].tie_low"]
  set high [$block findInst "revision/tie_bit\\\[$bit\\\].tie_high"]
  if {$low eq "NULL" || $high eq "NULL"} { error "revision bit $bit has lost a tie cell" }
  lassign [$low getLocation] x y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 5_global_place
