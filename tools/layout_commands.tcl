# The router's own commands that the layout's hooks and the timing model's sessions use, under names of the
# project's, so that the flow's scripts outside tools/ name none of them. tools.mk passes this file to the
# layout flow, the model writer and the model check as LAYOUT_COMMANDS_TCL, and
# flow/common/layout_commands.tcl sources it in each script that uses one. Each name
# calls the command at the time of the call, so a wrapper that another hook puts round the command (such as
# repair_timing_no_padding.tcl) still applies.
namespace eval ::layout {}

# laypnr's repair_clock_tree: evens out the clock tree again after cells were added to its nets.
proc ::layout::repair_clock_tree { args } {
  ::repair_clock_tree {*}$args
}

# laypnr's repair_routed_timing: timing repair on extracted wires after detailed routing.
proc ::layout::repair_routed_timing { args } {
  ::repair_routed_timing {*}$args
}

# laypnr's begin_trial and end_trial -undo: a change that is measured and then taken back.
proc ::layout::begin_trial {} {
  ::begin_trial
}

proc ::layout::undo_trial {} {
  ::end_trial -undo
}

# laypnr's set_joint_inputs 0: every input of a gate is timed as switching alone, as sign-off's timer times
# it. Under the default (1) inputs that carry one signal (one net, or one port by two paths) switch together,
# and write_timing_model and flat timing do not always join the same ones: in run r5 the top model's hold of
# wr_valid came out 5.1 ps above flat timing.
proc ::layout::time_inputs_alone {} {
  ::set_joint_inputs 0
}
