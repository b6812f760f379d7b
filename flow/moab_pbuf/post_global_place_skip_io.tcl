source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# FIRST PLACEMENT
# Every pin is fixed, so the flow skips its placement without ports; the chains need one to follow.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN CHAINS
# The partitions hold chains 0 to 31. Chains 32 to 34 take the top's clk flops, and chain 35 its
# reg_clk flops.
scan::stitch_chains [scan::flops_on_clock clk] {
  {scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}
}
scan::stitch_chains [scan::flops_on_clock reg_clk] {{scan_in[35] scan_out[35]}}
