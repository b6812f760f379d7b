# The flow reads a copy of this file from its results folder, so the constraints are sourced from the
# repository, where they find their own includes.
source $::env(DESIGN_DIR)/../../constraints/moab_pbuf/flow.sdc

# SCAN ENABLE
# scan_en is left free so that the shift paths get hold repair, but it only changes between shift and
# capture under the 10 ns shift clock. Its paths are bounded to that period, to the register domain too,
# so that repair does not chase them at 1 GHz, which no mode asks for.
set_max_delay 10000 -from [get_ports scan_en]

# MBIST HOLD
# mbist_en is left free as well, so that hold repair sees the MBIST paths beside traffic's. Without the
# repair's padding nothing else would give those paths their hold. Its paths are bounded like scan_en's.
unset_case_analysis [get_ports mbist_en]
set_max_delay 10000 -from [get_ports mbist_en]
