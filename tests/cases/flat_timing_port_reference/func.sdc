source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORTS
# The output budget leaves u_return too little time when it counts from a register of the top itself, and
# about 80 ps more when it counts from a flop inside a copy.
set core [at_mean_arrival clk]
set_input_delay {*}$core 100 [get_ports din]
set_output_delay {*}$core -max 960 [get_ports dout]
set_output_delay {*}$core -min 0 [get_ports dout]
