# FENCES
# The bank fences only steer global placement. Repair and clock buffers must be free to go anywhere.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# INPUT BUFFERS AT THEIR PINS
# The timing view gives each input the wire behind it only as a pin capacitance, driven at the top by an
# ideal ramp, so the lanes' hold read up to 10.9 ps better through the view than flat (run t05). Each input
# port's buffer is placed at its pin and fixed there, so that the pin carries the buffer and a short stub,
# and the wire inward lies in the buffer's modelled arc. mbist_en has no buffer, and its first register
# takes the buffer's place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    utl::warn FLW 831 "Input [$bterm getName] has [llength $loads] loads and keeps them where they are."
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if { [$master isBlock] } {
    utl::warn FLW 832 "Input [$bterm getName] drives the macro [$buffer getName], which stays where it is."
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend pinned $buffer $bterm
}

# Legalizing here moves the buffers to the nearest free sites, and every other cell with them. The buffers
# are then kept from resizing, which would overlap their fixed neighbours. The register's clock pin must
# stay free for the tree.
detailed_placement
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach {buffer bterm} $pinned {
  $buffer setPlacementStatus FIRM
  if { ![[$buffer getMaster] isSequential] } {
    set_dont_touch [get_cells [$buffer getName]]
  }
  lassign [$bterm getFirstPinLocation] found x y
  set box [$buffer getBBox]
  set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu) }]
  set farthest [expr { max($farthest, $distance) }]
}
utl::info FLW 833 [format "%d input buffers fixed at their pins, the farthest %.2f um away." [expr { [llength $pinned] / 2 }] $farthest]
