set clk_period 1000

# The MBIST engines drive the SRAMs.
set_case_analysis 1 [get_ports mbist_en]
# Scan and the reset bypass are off during MBIST.
set_case_analysis 0 [get_ports {scan_en scan_reg_en test_mode}]

source [file join [file dirname [info script]] common.sdc]
