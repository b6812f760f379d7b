# LIBRARIES
# One session holds one corner (VIEW_CORNER: SS, TT or FF), so that each view gets its own clock-to-output.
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
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# LAYOUT
# The parasitics are those that the partition's sign-off extracted for this corner, so that the views time the
# partition as sign-off and flat timing do.
set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
read_spef $::env(SIGNOFF_PARASITICS)/$corner.spef

# CONSTRAINTS
# All three modes share one view, so the constraints are read without case analysis. The input drivers
# are left to the top, since the model would count the driver of the clock port into every arc. The
# derates stay: the model takes them into its setup and hold arcs, which the top never derates, while its
# delay arcs come out without them and take the top's derates like any cell.
set ::clock_tree_built 1
set clk_period 1000
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
source $::env(PROJECT_DIR)/constraints/pbuf_partition/common.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name pbuf_partition_[string tolower $corner] \
  $views/pbuf_partition_[string tolower $corner].lib
# the cell and net derates of the constraints
source $::env(PROJECT_DIR)/flow/common/clock_tree_derate.tcl
derate_clock_tree_paths $views/pbuf_partition_[string tolower $corner].lib 0.95 1.05
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/pbuf_partition.lef
}

# CLOCK INSERTION
# The top's tree delivers clk to the partition's pin early by this mean register arrival.
set found [::clock_arrival::sinks clk]
set arrivals [dict get $found [lindex [dict keys $found] 0]]
utl::info FLW 851 [format "%s: mean register clock arrival %.1f ps over %d registers." $corner \
  [::clock_arrival::mean $arrivals] [dict size $arrivals]]
