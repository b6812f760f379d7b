# ROUTED TIMING
# Hold is repaired again on extracted wires, where it reads up to 15 ps worse than at global route. The
# margin covers the 4 to 6 ps that flat timing across the levels loses inside the partition, on top of
# the 7 ps by which the sign-off extraction read the fast corner's hold lower than this repair.
source [file join [file dirname [info script]] tree_constraints.tcl]
repair_routed_timing -hold_margin 16 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
