# The flow reads a copy of this file from its results folder, so the constraints are sourced from the
# repository, where they find their own includes.
source $::env(DESIGN_DIR)/../../constraints/moab_pbuf/flow.sdc
