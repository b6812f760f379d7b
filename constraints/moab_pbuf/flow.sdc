set clk_period 1000

# Layout builds one netlist for every mode. scan_en stays free so that the shift paths get hold repair, and
# mbist_en as in func. test_mode is a constant in every sign-off mode, and 0 here as in traffic, so that
# synthesis sees none of its paths. Layout frees it again for the reset bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
