set clk_period 1000

# Traffic runs with scan and test mode off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# mbist_en stays free. It comes from a register of the top on clk and changes in traffic when a self-test
# starts or ends, so its register is timed here with the input budget.

source [file join [file dirname [info script]] common.sdc]
