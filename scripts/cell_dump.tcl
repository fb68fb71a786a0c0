# Name, master, area (um2) and type of every instance of one database, for the area breakdown.
read_db $::env(CELL_DUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_DUMP_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [format "%s %s %.4f %s" [string map {\\ ""} [$inst getName]] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] [$master getType]]
}
close $out
