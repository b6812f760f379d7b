# The east bank column moves 12 um west, which leaves a 12 um channel without pins at the core's east edge.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set step [expr { 12 * [$block getDbUnitsPerMicron] }]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[3\\?\]} [$inst getName]] } {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [lindex [$inst getLocation] 0] - $step }] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus $status
    incr moved
  }
}
if { $moved != 3 } {
  puts "moved $moved SRAMs, not 3"
  exit 1
}
write_def $::env(MOVED_DEF)
