set clk_period 1000

# Layout builds one netlist for every mode. scan_en stays free so that the shift paths get hold repair, and
# mbist_en as in func. test_mode is a constant in every sign-off mode, and 0 here as in traffic. A free
# test_mode would leave 70 ps from its port to the ready outputs through the reset bypass, a path that no mode
# has. The bypass itself is timed at sign-off in scan_shift.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
