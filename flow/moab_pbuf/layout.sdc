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
# views read every input of the eight copies within 0.7 ps of flat timing (run t06, make view-timing-check).
# The partitions' pins drift further from global route to sign-off than the top's own captures: 99% of those
# within 65 ps lost at most 13.2 ps in run r2 (11.2 ps in r3), 2.2 ps beyond the repair's 11 ps. Captures at
# the partitions' clk pins take 3 ps more hold uncertainty here, for the larger of the two.
set_clock_uncertainty -hold 11 [get_pins u_part_*/clk]
