# ABUTTED LANES
# The rows of partitions abut, so each lane bit runs from one copy's pt_out pin straight into the next
# copy's pt_in pin, and the router lays no wire on these nets. Each gets a short M4 wire across the shared
# edge, inside the two pin shapes, so that extraction sees the net.
set block [ord::get_db_block]
set stubs 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 } {
    continue
  }
  set boxes {}
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getName] != "pbuf_partition" } {
      break
    }
    lappend boxes [$iterm getBBox]
  }
  if { [llength $boxes] != 2 } {
    continue
  }
  lassign $boxes west east
  if { [$west xMin] > [$east xMin] } {
    lassign $boxes east west
  }
  if { [$west xMax] != [$east xMin] || [$west yMin] != [$east yMin] } {
    utl::error FLW 921 "Net [$net getName] joins two partition pins that do not abut."
  }
  set pin [lindex [[[lindex $iterms 0] getMTerm] getMPins] 0]
  set layer [[lindex [$pin getGeometry] 0] getTechLayer]
  set y [expr { ([$west yMin] + [$west yMax]) / 2 }]
  set inset [expr { ([$west yMax] - [$west yMin]) / 2 }]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr { [$west xMin] + $inset }] $y
  $encoder addPoint [expr { [$east xMax] - $inset }] $y
  $encoder end
  incr stubs
}
utl::info FLW 922 "$stubs abutted lane nets got a wire across the shared edge."
