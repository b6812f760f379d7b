set clk_period 1000

# Traffic runs with scan, the reset bypass and MBIST all off.
set_case_analysis 0 [get_ports {scan_en scan_reg_en test_mode mbist_en}]

source [file join [file dirname [info script]] common.sdc]
