# HOLD REPAIR PADDING
# By default the router's hold repair also pads endpoints that already meet the margin, which gave most of the
# hold buffers of release 1.2 to paths that needed none (runs t07 and t08). Where the level's
# HOLD_REPAIR_PADDING is 0, every hold repair of this step brings each missing endpoint to the margin and leaves
# the others as they are, so the margin alone must cover the fall of slack after the step.
if { $::env(HOLD_REPAIR_PADDING) == 0 } {
  if { ![info exists ::env(HOLD_REPAIR_NO_PADDING_TCL)] || ![file readable $::env(HOLD_REPAIR_NO_PADDING_TCL)] } {
    utl::error FLW 871 "HOLD_REPAIR_PADDING is 0, but HOLD_REPAIR_NO_PADDING_TCL names no readable hook."
  }
  source $::env(HOLD_REPAIR_NO_PADDING_TCL)
  utl::info FLW 872 "Hold repair without padding at endpoints that meet the margin."
}
