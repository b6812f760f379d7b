set clk_period 10000

# Chains shift and capture with the reset synchronizers bypassed, at the test clock.
set_case_analysis 1 [get_ports test_mode]
# MBIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]

# SCAN ENABLE
# scan_en is left free with its input budget, so that shift, capture and the enable's own transitions are
# all timed in this mode. It also switches chain 35, which shifts on reg_clk, so it takes the same budget
# against reg_clk. Each flop's enable is timed by the budget of its own clock. The tester launches scan_en
# against both clocks, so neither launch is a register crossing into the other domain, where the crossing's
# 1.0 ns bound would otherwise take it.
set_input_delay {*}$register -max $floor -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
