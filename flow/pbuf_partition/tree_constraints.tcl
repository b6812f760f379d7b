# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists once the tree is built.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# MBIST HOLD
# mbist_en is left free in the repairs after the tree, so that hold repair sees the MBIST engines' paths into
# the SRAMs beside traffic's. Without the repair's padding nothing else would give those paths their hold.
unset_case_analysis [get_ports mbist_en]
