# LIBRARIES, LAYOUT AND CONSTRAINTS
# One session holds one corner (VIEW_CORNER: SS, TT or FF). The model is written from both levels' netlists and
# sign-off parasitics, read flat as flat timing reads them. Through the partition's views, the wire behind
# each partition input would count only as a pin load driven by an ideal ramp, which made the lanes' hold
# up to 12 ps optimistic at SS. The derates stay, as sign-off applies them: the model takes them into its
# setup and hold arcs, and the chip's own derates apply to its delay arcs, which come out without them.
set corner $::env(VIEW_CORNER)
set ::env(CORNER) $corner
set ::env(MODE) func
set ::env(SDC) $::env(PROJECT_DIR)/constraints/moab_pbuf/model.sdc
source $::env(PROJECT_DIR)/scripts/flat_design.tcl
set_clock_latency -source 0 [all_clocks]

# Every gate input is timed as switching alone, as sign-off and the model check time it. With inputs joined,
# the writer took the two inputs by which wr_valid reaches one AO32 as one switch where flat timing did not,
# and the hold arc came out 5.1 ps above flat timing in run r5.
source $::env(PROJECT_DIR)/flow/common/layout_commands.tcl
::layout::time_inputs_alone

# VIEW
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name moab_pbuf_[string tolower $corner] $views/moab_pbuf_[string tolower $corner].lib
# the cell and net derates of the constraints
source $::env(PROJECT_DIR)/flow/common/clock_tree_derate.tcl
derate_clock_tree_paths $views/moab_pbuf_[string tolower $corner].lib 0.95 1.05
