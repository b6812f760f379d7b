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

# The reg_clk flops take their own enable, timed against reg_clk, so that neither enable crosses into the
# other clock's registers.
set register_flops [scan::flops_on_clock reg_clk]
set register_port [[ord::get_db_block] findBTerm scan_reg_en]
if { $register_port == "NULL" } {
  utl::error FLW 717 "Scan enable port scan_reg_en is missing."
}
# The port drives nothing in the RTL, so synthesis may leave it without a net.
set register_enable [$register_port getNet]
if { $register_enable == "NULL" } {
  set register_enable [odb::dbNet_create [ord::get_db_block] scan_reg_en]
  $register_port connect $register_enable
}
foreach flop $register_flops {
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect $register_enable
}
utl::info FLW 716 "Scan: [llength $register_flops] reg_clk flops enabled by scan_reg_en."
scan::stitch_chains $register_flops {{scan_in[35] scan_out[35]}}
