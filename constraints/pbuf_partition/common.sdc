source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Inside a row, pt_out joins the next copy's pt_in across the shared edge, under 1 fF in that copy's views
# (0.96 fF at FF in run t06, the input buffer at its pin) and a 0.15 fF stub. The last copy of each row
# drives the block's pt_out port instead, through up to 3.7 fF of the top's wire (run r3, SS extraction)
# and the 5 fF that the block's constraints put on its outputs, which sets the load. The views limit the
# slew at pt_in to the input buffer's 320 ps, and the drivers are held to 200 ps.
set_load 9 [get_ports {pt_out[*]}]
set_max_transition 200 [get_ports {pt_out[*]}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, which the top's spine registers share. Scan
# shift runs clk at 10 ns, and every port then takes half of it, which the floor gives.
set core [at_mean_arrival clk]
set half [expr {0.5 * $clk_period}]

# spine commands and the column reset
# They arrive no earlier than 30 ps, below the 45 ps of the spine route at FF, in scan shift too, where the
# same spine registers launch them on the same tree.
set commands [get_ports {rst_n wcmd_* rcmd_*}]
set_input_delay {*}$core -max [expr {max(600, $half)}] $commands
set_input_delay {*}$core -min 30 $commands

# read return, refill and self-test result
set returns [get_ports {rret_* refill_* mbist_done mbist_fail}]
set_output_delay {*}$core -max [expr {max(600, $half)}] $returns
set_output_delay {*}$core -min 0 $returns

# lane
set_input_delay {*}$core -max [expr {max(550, $half)}] [get_ports {pt_in[*]}]
set_output_delay {*}$core -max [expr {max(550, $half)}] [get_ports {pt_out[*]}]
# Between abutted copies a lane runs from pt_out straight into the next copy's pt_in, with no cell at the top
# to repair it, so its hold is budgeted as a pair. pt_out holds its data at least 20 ps past the reference
# edge (73 ps at FF in run t08). pt_in counts on none of it, as the specification's input budget asks. The
# 20 ps cover the 20 ps by which the clock arrival check lets the capturing copy's clk pin trail the launching
# copy's, with nothing to spare.
set_output_delay {*}$core -min -20 [get_ports {pt_out[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]

# test ports
set test_in [get_ports {test_mode scan_en scan_in[*] mbist_en}]
set_input_delay {*}$core -max $half $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
