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

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export NUM_CORES ?= 6
