set clk_period 10000

# Chains shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# MBIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
