set clk_period 1000

# Layout builds one netlist for every mode. scan_en and test_mode stay free so that the shift paths and the
# reset bypass are repaired too.
# mbist_en is a constant in every mode, and 0 here as in traffic.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]

# test_mode is constant in every mode. It stays free here so that both inputs of the reset bypass are timed.
# Its own paths never switch in operation and are false, which spares the ready outputs a 70 ps path from it.
set_false_path -from [get_ports test_mode]
