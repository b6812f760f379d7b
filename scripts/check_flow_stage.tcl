# Holds a layout stage to the rules that stop the flow: every endpoint constrained, no constraint that matches
# nothing, macros legal, every supply net connected. Run in the flow's environment (make ... run RUN_SCRIPT=).
# Exit 1 for a miss, 2 for anything that could not be read or run.

set failures 0

proc verdict { item ok measured } {
  global failures
  if { !$ok } { incr failures }
  puts [format "%-4s  %-26s %s" [expr { $ok ? "pass" : "FAIL" }] $item $measured]
}

proc check_stage { } {
  set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place" }]
  set results $::env(RESULTS_DIR)
  foreach file [list $results/$stage.odb $::env(SDC_FILE)] {
    if { ![file readable $file] } { error "cannot read $file" }
  }

  # LIBRARIES AND DESIGN
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  read_db $results/$stage.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CONSTRAINTS
  # The warnings of the reading are kept, and every 'not found' or 'no match' among them is a constraint
  # that names nothing.
  sta::redirect_string_begin
  set status [catch { read_sdc $::env(SDC_FILE) } message]
  set said [sta::redirect_string_end]
  if { $status } { error "the constraints do not read: $message" }
  set unmatched [regexp -all -line -nocase {^.*(not found|no match|matches nothing).*$} $said]
  verdict "constraints match" [expr { $unmatched == 0 }] "$unmatched warnings of names that match nothing"
  if { $unmatched } { puts $said }

  # ENDPOINTS
  sta::redirect_string_begin
  set constrained [check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops]
  set said [sta::redirect_string_end]
  verdict "endpoints constrained" [expr { $constrained == 1 }] [expr { $constrained ? "no unconstrained endpoint, clock or loop" : [string trim $said] }]

  # MACROS
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isFixed] } { lappend faults "$name not fixed" }
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      lappend faults "$name outside the die"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } { lappend faults "$name off the manufacturing grid" }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if { [$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax] } {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  verdict "macros legal" [expr { [llength $boxes] > 0 && [llength $faults] == 0 }] \
    [expr { [llength $faults] ? [join [lrange $faults 0 3] {; }] : "[expr { [llength $boxes] / 5 }] macros fixed, inside, on grid, apart" }]

  # SUPPLIES
  # Every supply net is one connected piece that reaches the cells.
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } { continue }
    sta::redirect_string_begin
    set status [catch { check_power_grid -net [$net getName] } connected]
    set said [sta::redirect_string_end]
    verdict "supply [$net getName]" [expr { !$status && $connected == 1 }] [lindex [split [string trim $said] \n] end]
  }
}

if { [catch { check_stage } message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
if { $failures > 0 } {
  puts "Items missed: $failures"
  exit 1
}
puts "All items pass"
exit 0
