# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists once the tree is built.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# SCAN SHIFT HOLD
# Scan shift counts the spine commands from 0 rather than 30 ps, so their hold is repaired against 0 in
# the one netlist that serves every mode.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n wcmd_* rcmd_*}]
