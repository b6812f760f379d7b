export DESIGN_NAME     = pbuf_partition
export DESIGN_NICKNAME = pbuf_partition
export PLATFORM        = asap7

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
export WORK_HOME ?= $(PROJECT_DIR)/build/pbuf_partition

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/pbuf_partition/synth.v
export SDC_FILE            ?= $(DESIGN_DIR)/constraints.sdc

# LIBRARIES
export CORNER          = WC
export ASAP7_USE_VT   ?= RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# Repair sees the slow and the fast corner together. The SRAMs have one typical view, used at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Three bump pitches each way. The core is inset by four rows, on the placement and M1 grids.
export DIE_AREA            = 0 0 150 150
export CORE_AREA           = 1.08 1.08 148.92 148.92
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/post_global_place.tcl
export PLACE_DENSITY                 = 0.60

# CLOCK TREE
# The tree is built on LVT buffers with its skew bounded, so that the port registers stay near the mean
# arrival that the budgets count from. Timing is repaired only after the hook has read the constraints
# again on the built tree.
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 25
export PRE_CTS_TCL            = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC          = $(PROJECT_DIR)/constraints/pbuf_partition/flow.sdc

# Every hold repair (tree stage, global route, routed) brings missing endpoints to its margin and pads no
# other endpoint (flow/common/hold_repair_padding.tcl).
export HOLD_REPAIR_PADDING ?= 0
# The routed repair follows and takes every endpoint that falls below its own margin, so this margin only
# sets how much of the work is done before routing. No margin at global route could cover the fall to the
# routed layout: lanes lost up to 38.4 ps there in run r4, 31.1 ps of it in the wire estimate (run t08).
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/pre_global_route.tcl
# The routed repair's hold margin, in ps (post_detail_route.tcl). From this repair's own timing to sign-off,
# the largest fall of any endpoint within 40 ps was 3.5 ps in run r4, and flat timing took at most 0.3 ps
# from the endpoints that the partition alone times in context (run t08), so 8 ps leaves over 4 ps in hand.
export ROUTED_HOLD_MARGIN   ?= 8
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_detail_route.tcl

# A clean route closes within ten rounds, so a route still open after twenty is stopped.
export DETAILED_ROUTE_END_ITERATION = 20

export NUM_CORES ?= 6
