export DESIGN_NAME     = moab_pbuf
export DESIGN_NICKNAME = moab_pbuf
export PLATFORM        = asap7

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
export WORK_HOME ?= $(PROJECT_DIR)/build/moab_pbuf

# INPUTS
# The partition comes as its abstract, its GDS and one timing view a corner.
PARTITION_VIEWS    ?= $(PROJECT_DIR)/build/pbuf_partition/views
PARTITION_LEF      ?= $(PARTITION_VIEWS)/pbuf_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/pbuf_partition_ss.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/pbuf_partition_ff.lib
PARTITION_GDS      ?= $(PROJECT_DIR)/build/pbuf_partition/results/asap7/pbuf_partition/base/6_final.gds
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/synth/moab_pbuf/synth.v
export SDC_FILE               = $(DESIGN_DIR)/layout.sdc
export LAYOUT_SDC             = $(DESIGN_DIR)/layout.sdc
export ADDITIONAL_LEFS        = $(PARTITION_LEF)
export ADDITIONAL_LIBS        = $(PARTITION_LIB_SLOW)
export ADDITIONAL_GDS         = $(PARTITION_GDS)
export LAYER_PARASITICS_FILE  = $(DESIGN_DIR)/layer_rc.tcl

# LIBRARIES
# Slow corner and the thresholds of synthesis, the first giving the flops. The platform sets the cells
# that no step may use, so the list is overridden here to keep out the flops that have no scan twin.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
    DFFL* DHL* DLL*

# CORNERS
# Repair sees the slow and the fast corner together, each with the partition's view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)

# FLOORPLAN
# Four 150 um columns between 20 um margins, and two 150 um rows around a 157 um spine. The height is a
# whole number of rows at which the mirrored north row, flush with the top edge, has its M4 pins on the
# top's tracks.
export DIE_AREA            = 0 0 640.008 456.84
export CORE_AREA           = 0 0 640.008 456.84
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
# The logic fills under 4 % of the free area. A lower density and padding spread the allocator, whose
# cluster otherwise crowds the global routes.
export POST_GLOBAL_PLACE_SKIP_IO_TCL      = $(DESIGN_DIR)/post_global_place_skip_io.tcl
# The path from mbist_en through the ready gate to wr_ready and rq_ready is built by hand (post_global_place.tcl).
export POST_GLOBAL_PLACE_TCL              = $(DESIGN_DIR)/post_global_place.tcl
export PLACE_DENSITY                      = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4

# CLOCK TREE
# LVT buffers with the skew bounded. The tree builder leads each partition's clock pin by the latest register
# in its view, and the hook takes the pin back to the arrival target less the partition's mean insertion
# delay, with a lead for routing. Timing is repaired only after the hook has read the constraints again on the
# built tree.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 25
export PRE_CTS_TCL            = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The partition's mean register clock arrival at the slow corner, in ps, as its view session logged it
export PARTITION_CLOCK_INSERTION ?= $(shell sed -n 's/.*SS: mean register clock arrival \([0-9.]*\) ps.*/\1/p' \
    $(PARTITION_VIEWS)/views_SS.log 2>/dev/null)
# Without padding every repaired endpoint ends at the margin, so the margin must cover the fall of hold slack
# from global route to sign-off. On the first unpadded layout (run t08, trial a) the largest fall of any
# endpoint within 40 ps was 15.4 ps, on a write data input, with 14.0 ps on a scan link and 10.3 ps at a
# partition's pin, which no longer takes a margin of its own. The largest falls depend on where the tree puts
# the clock gates: 20.9 ps in trial i, and 20.6 ps on scan links in run r4. Run t08 lists that tail as open.
export HOLD_SLACK_MARGIN      = 16
# Both hold repairs (tree stage, global route) bring missing endpoints to the margin and pad no other
# endpoint (flow/common/hold_repair_padding.tcl).
export HOLD_REPAIR_PADDING   ?= 0
export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/pre_global_route.tcl
# Trial t07: after global route, take out the hold buffers that the repair gave to paths which keep the
# margin without them (post_global_route.tcl). Off in release 1.2.
export HOLD_BUFFER_TRIM      ?= 0
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/post_global_route.tcl

# ROUTING
# Signals route on M2 to M7, over the partitions on M7 alone; the supply grid goes up to M9.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_detail_route.tcl

export NUM_CORES ?= 4
