set clk_period 10000

# Chains shift and capture with the reset synchronizers bypassed, at the test clock.
set_case_analysis 1 [get_ports test_mode]
# MBIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]

# SCAN ENABLE
# scan_en is left free with its input budget, so that shift, capture and the enable's own transitions are
# all timed in this mode. It also switches chain 35, which shifts on reg_clk. That crossing is held between
# shift and capture, so it is bounded to one test clock period rather than the register port's 1.0 ns.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
