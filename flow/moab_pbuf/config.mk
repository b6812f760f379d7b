export DESIGN_NAME     = moab_pbuf
export DESIGN_NICKNAME = moab_pbuf
export PLATFORM        = asap7

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
export WORK_HOME ?= $(PROJECT_DIR)/build/moab_pbuf

# INPUTS
# The partition comes as its abstract, and is timed once PARTITION_LIB names its Liberty view.
PARTITION_LEF ?= $(PROJECT_DIR)/build/pbuf_partition/results/asap7/pbuf_partition/base/pbuf_partition.lef
PARTITION_LIB ?=
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/synth/moab_pbuf/synth.v
export SDC_FILE               = $(DESIGN_DIR)/layout.sdc
export ADDITIONAL_LEFS        = $(PARTITION_LEF)
export ADDITIONAL_LIBS        = $(PARTITION_LIB)
export LAYER_PARASITICS_FILE  = $(DESIGN_DIR)/layer_rc.tcl

# LIBRARIES
# Slow corner and the thresholds of synthesis, the first giving the flops. The platform sets the cells
# that no step may use, so the list is overridden here to keep out the flops that have no scan twin.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
    DFFL* DHL* DLL*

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/post_global_place_skip_io.tcl
export PLACE_DENSITY                 = 0.60

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES ?= 4
