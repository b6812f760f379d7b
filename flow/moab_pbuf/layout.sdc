# The flow reads a copy of this file from its results folder, so the constraints are sourced from the
# repository, where they find their own includes.
source $::env(DESIGN_DIR)/../../constraints/moab_pbuf/flow.sdc

# SCAN ENABLE
# scan_en is left free so that the shift paths get hold repair, but it only changes between shift and
# capture under the 10 ns shift clock. Its paths are bounded to that period, to the register domain too,
# so that repair does not chase them at 1 GHz, which no mode asks for.
set_max_delay 10000 -from [get_ports scan_en]

# RESET BYPASS
# The flow's constraints hold test_mode at 0, which hides the paths from rst_n and reg_rst_n through the
# reset bypass to the registers' synchronous resets. scan_shift times those paths against the resets' 1.0 ns
# bound, so layout frees test_mode. Its own paths switch only between modes and no mode times them, so they
# are bounded to the 10 ns shift period with no hold check.
unset_case_analysis [get_ports test_mode]
set_max_delay 10000 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# MBIST ENABLE TO THE READIES
# mbist_en reaches wr_ready and rq_ready through the ready gate, a path between two ports whose delays count
# from one reference register. The router's timer takes that register's late arrival at the input and its
# early arrival at the output, 77 ps apart at SS, with no reconvergence credit. It then asks the path for
# 85 ps of hold, where sign-off asks for the 8 ps of uncertainty, and a hold buffer there breaks the path's
# 70 ps of setup. The repairs leave its hold to sign-off, which times it in func at every corner.
set_false_path -hold -from [get_ports mbist_en] -to [get_ports {wr_ready rq_ready}]

# WRITE-GATED COMMAND REGISTERS
# Hold slack on paths launched from a spine's write-gated command registers and captured outside that gate's
# branch falls the most from global route to sign-off, mostly on scan links: 20.9 ps (run t08, trial i),
# 20.6 ps (run r4) and 21.7 ps (run t07, trial e1), against at most 16.0 ps for every other kind of path. The
# estimate reads those gated branches late (run t08). These paths keep 6 ps beyond the repair's margin. A
# minimum delay adds to the hold requirement and keeps the clock arrivals, and the paths inside a gate's own
# branch are set back to the plain check. The exceptions are set once the tree is built, on the scan flops,
# and the stages' written constraints carry them on.
if { [info exists ::clock_tree_built] } {
  foreach spine {0 1 2 3} {
    set write_gated [get_cells -filter "ref_name =~ SDF*" "u_spine_$spine.wcmd_* u_spine_$spine.east_wcmd_target*"]
    if { [llength $write_gated] < 280 } {
      error "u_spine_$spine has [llength $write_gated] write-gated scan flops"
    }
    set_min_delay 6 -from $write_gated
    set_min_delay 0 -from $write_gated -to $write_gated
  }
}
