# ROUTED TIMING
# Hold is repaired again on extracted wires, where it can read tens of ps worse than at global route, and
# this is the last repair, so its margin (ROUTED_HOLD_MARGIN) sets the partition's hold at sign-off.
source [file join [file dirname [info script]] tree_constraints.tcl]
source [file join [file dirname [info script]] .. common hold_repair_padding.tcl]
source [file join [file dirname [info script]] .. common layout_commands.tcl]
layout::repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
