set clk_period 10000

# Chains shift and capture in test mode at the test clock.
set_case_analysis 1 [get_ports test_mode]
# MBIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]
# scan_en is left free with its input budget, so that shift, capture and the enable's own transitions are
# all timed in this mode.

source [file join [file dirname [info script]] common.sdc]
