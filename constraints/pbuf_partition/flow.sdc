set clk_period 1000

# Layout builds one netlist for every mode. scan_en and test_mode stay free so that the shift paths are
# repaired too.
# mbist_en is 0 here, as between self-tests. The repairs after the tree free it.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] common.sdc]
