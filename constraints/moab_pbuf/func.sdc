set clk_period 1000

# Traffic runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en scan_reg_en test_mode}]
# mbist_en stays free, since a self-test starts and ends in traffic's configuration. Its bound is in the
# common constraints.

source [file join [file dirname [info script]] common.sdc]
