# The flow reads a copy of this file from its results folder, so the constraints are sourced from the
# repository, where they find their own includes.
source $::env(DESIGN_DIR)/../../constraints/moab_pbuf/flow.sdc

# SCAN ENABLE
# scan_en is left free so that the shift paths get hold repair, but it only changes between shift and
# capture under the 10 ns shift clock. Its paths are bounded to that period, to the register domain too,
# so that repair does not chase them at 1 GHz, which no mode asks for.
set_max_delay 10000 -from [get_ports scan_en]

# PARTITION CAPTURES
# Hold into a partition is read from its timing view. With the partition's input buffers at their pins, the
# views read hold and setup at every input of the eight copies within 0.7 ps of flat timing (run t06, make
# view-timing-check), so captures at the partitions' clk pins take 1 ps more hold uncertainty here.
set_clock_uncertainty -hold 9 [get_pins u_part_*/clk]
