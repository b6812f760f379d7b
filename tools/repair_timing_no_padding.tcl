# A hook for the layout flow's steps: every call of the flow's timing repair helper also passes laypnr's
# repair_timing option -hold_missed_only, under which the hold repair keeps nothing in hand at endpoints
# that already meet the hold margin. By default laypnr's hold repair pads those endpoints too. Used by
# make hold-repair-replay REPLAY_PADDING=0 (run t07); the layout flow itself does not source it.
if { [info commands ::padding_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::padding_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::padding_repair_timing_helper {*}$args -hold_missed_only
  }
}
