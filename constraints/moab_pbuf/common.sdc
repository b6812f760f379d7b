source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers. Scan shift runs clk at 10 ns, and every port
# then takes 40% of its clock, which the floor gives.
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set floor [expr {0.4 * $clk_period}]

# write and read request
set requests [get_ports {wr_valid wr_data[*] wr_queue[*] wr_length[*] wr_sop wr_eop rq_valid rq_addr[*] rq_tag[*]}]
set_input_delay {*}$core -max [expr {max(550, $floor)}] $requests
set_input_delay {*}$core -min 0 $requests

# ready outputs and cell address
set ready [get_ports {wr_ready rq_ready wr_addr_valid wr_addr[*]}]
set_output_delay {*}$core -max [expr {max(500, $floor)}] $ready
set_output_delay {*}$core -min 0 $ready

# read data
set read_data [get_ports {rd_valid rd_tag[*] rd_data[*] rd_queue[*] rd_length[*] rd_sop rd_eop rd_error}]
set_output_delay {*}$core -max [expr {max(400, $floor)}] $read_data
set_output_delay {*}$core -min 0 $read_data

# pass-through lanes
set_input_delay {*}$core -max [expr {max(450, $floor)}] [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max [expr {max(450, $floor)}] [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# test ports, chain 35 and its enable on reg_clk
# mbist_en also passes the ready gate to wr_ready and rq_ready in the same cycle, which leaves that path
# 1000 - 400 - 500 - 30 = 70 ps from port to port.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat {test_mode scan_en mbist_en} $core_chain_in]]
set_input_delay {*}$core -max $floor $test_in
set_input_delay {*}$core -min 0 $test_in
set test_out [get_ports [concat {mbist_done mbist_fail} $core_chain_out]]
set_output_delay {*}$core -max $floor $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$register -max 4000 [get_ports {scan_reg_en scan_in[35]}]
set_input_delay {*}$register -min 0 [get_ports {scan_reg_en scan_in[35]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]

# ASYNCHRONOUS RESETS
set resets [get_ports {rst_n reg_rst_n}]
# Both resets assert asynchronously at their synchronizers and have no clock. The assertion is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Release is timed by the synchronizers, so the reset inputs have no hold requirement.
set_false_path -hold -from $resets

# REGISTER PORT CROSSING
# Request and acknowledge cross through synchronizers, and the held address and data are stable for several
# cycles before they are read. Each crossing path is bounded to one core cycle in both directions.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and held read data back into the register domain, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
