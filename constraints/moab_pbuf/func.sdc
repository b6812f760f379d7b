set clk_period 1000

# Traffic runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en scan_reg_en test_mode}]
# mbist_en stays free, since a self-test starts and ends in traffic's configuration. It is a clk input with
# the test ports' budget, and it reaches the ready outputs through the ready gate in the same cycle.

source [file join [file dirname [info script]] common.sdc]
