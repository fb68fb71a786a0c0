source [file join [file dirname [file normalize [info script]]] session.tcl]
read_views
read_db $build_dir/5_global_place.odb
set block [ord::get_db_block]

# One macro moved off the manufacturing grid and onto its neighbour, and one cell taken off its supply
set bank [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set inst [$block findInst $bank]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1001}] [expr {$y + 1}]
foreach candidate [$block getInsts] {
  if {[[$candidate getMaster] isBlock]} continue
  foreach iterm [$candidate getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db $build_dir/bad_global_place.odb
