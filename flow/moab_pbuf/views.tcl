# LIBRARIES
# One session holds one corner (VIEW_CORNER: SS, TT or FF), with the partition's view of that corner.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set names {
  AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
}
foreach vt {RVT LVT SLVT} {
  foreach name $names {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
  }
}
read_liberty $::env(PARTITION_VIEWS)/pbuf_partition_[string tolower $corner].lib

# LAYOUT
# The sign-off extraction of this corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(PARASITICS)

# CONSTRAINTS
# The derates are left to the chip, which applies them to the model's arcs.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/moab_pbuf/model.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name moab_pbuf_[string tolower $corner] $views/moab_pbuf_[string tolower $corner].lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/moab_pbuf.abstract.lef
}
