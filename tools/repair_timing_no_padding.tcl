# A hook for the layout flow's steps: every call of the flow's timing repair helper, and every routed repair of
# laypnr (repair_routed_timing), also passes laypnr's repair_timing option -hold_missed_only, under which the
# hold repair keeps nothing in hand at endpoints that already meet the hold margin. By default laypnr's hold
# repair pads those endpoints too. The flow's hooks source it where HOLD_REPAIR_PADDING is 0 (run t08), and
# make hold-repair-replay REPLAY_PADDING=0 in a replay (run t07).
if { [info commands ::padding_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne "" } {
  rename ::repair_timing_helper ::padding_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::padding_repair_timing_helper {*}$args -hold_missed_only
  }
}

if { [info commands ::padding_repair_routed_timing] eq "" } {
  rename ::repair_routed_timing ::padding_repair_routed_timing
  proc ::repair_routed_timing { args } {
    set index [lsearch -exact $args -hold_args]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] [concat [lindex $args [expr { $index + 1 }]] -hold_missed_only]
    } else {
      lappend args -hold_args -hold_missed_only
    }
    ::padding_repair_routed_timing {*}$args
  }
}
