set clk_period 1000

# The MBIST engine drives the SRAMs.
set_case_analysis 1 [get_ports mbist_en]
# Scan and test mode are off during MBIST.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
