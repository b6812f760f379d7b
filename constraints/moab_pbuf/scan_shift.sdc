set clk_period 10000

# Chains shift and capture with the reset synchronizers bypassed. Both scan enables stay free, each timed
# against the clock of its own chains.
set_case_analysis 1 [get_ports test_mode]
# MBIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
