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
# is kept to one side, so that its multipliers and product registers do not end up on opposite sides of the bank:
# cyan, magenta and yellow to the north, black, orange and green to the south.
set middle_bank [$block findInst {banks/g_bank\[4\].bank/macro}]
if {$middle_bank eq "NULL"} { error "bank 4 not found" }
set middle_box [$middle_bank getBBox]
set middle_halo [[$middle_bank getHalo] yMax]
set north_floor [expr {[$middle_box yMax] + $middle_halo}]
set south_ceiling [expr {[$middle_box yMin] - $middle_halo}]
unit_region lanes_north {g_lane[0].lane g_lane[1].lane g_lane[2].lane} \
  [$core xMin] $north_floor $east_start [$core yMax]
unit_region lanes_south {g_lane[3].lane g_lane[4].lane g_lane[5].lane} \
  [$core xMin] [$core yMin] $east_start $south_ceiling

# GLOBAL PLACEMENT
# Placement is driven by wire length alone. Timing-driven placement rebuffers the netlist in every pass, which costs more
# time than it returns here, and repair follows after the spares and chains are in place.
set_placement_padding -global -left 1 -right 1
global_placement -density 0.62 -skip_io

# The regions guide global placement only. They are taken away again so that legalization, spares, repair buffers and
# the clock tree may use the east region like any other.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 5_global_place
