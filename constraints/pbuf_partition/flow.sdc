set clk_period 1000

# Layout builds one netlist for every mode. scan_en and test_mode stay free so that the shift paths are
# repaired too.
# mbist_en is a constant in every mode, and 0 here as in traffic.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
