# FENCES
# The bank fences only steer global placement. Repair and clock buffers must be free to go anywhere.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
