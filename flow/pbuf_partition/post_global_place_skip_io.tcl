source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# FIRST PLACEMENT
# Every pin is fixed, so the flow skips its placement without ports; the chains need one to follow.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN CHAINS
set chains {}
foreach name [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]] {
  if { [regexp {^scan_in\[(\d+)\]$} $name -> chain] } {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}
scan::stitch_chains [scan::flops_on_clock clk] $chains
