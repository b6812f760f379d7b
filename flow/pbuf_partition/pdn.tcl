source [file join [file dirname [info script]] floorplan.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set period $floorplan::strap_period
set m5_period $floorplan::m5_strap_period
set m5_width $floorplan::m5_strap_width
set sram_m5_width $floorplan::m5_sram_strap_width
set m6_width $floorplan::m6_strap_width

# Offset of the first VDD strap from a grid's edge, which pdngen measures to the strap's centre line.
# VDD centres lie at (k + 1/2) times the period from the die origin.
proc first_strap_offset { grid_edge width period } {
  set centre [expr { (floor($grid_edge / $period) + 0.5) * $period }]
  while { $centre - $width < $grid_edge } {
    set centre [expr { $centre + $period }]
  }
  return [expr { $centre - $grid_edge }]
}

# CORE GRID
# M6 carries the block's supply pins, where the top's M7 straps cross it.
lassign [floorplan::core_box] core_x0 core_y0
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_period -starts_with POWER \
  -spacing [expr { $m5_period / 2 - $m5_width }] \
  -offset [first_strap_offset $core_x0 $m5_width $m5_period]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $period -starts_with POWER \
  -spacing [expr { $period / 2 - $m6_width }] -offset [first_strap_offset $core_y0 $m6_width $period]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAMs' supply pins run on M4 across each macro. M5 straps over the macros join them to the M6
# straps; one grid per bank column keeps them on the core's M5 pattern, since pdngen measures a macro
# grid's offset from each macro's own edge.
set columns [floorplan::column_x]
dict for {bank stack} [floorplan::bank_macros] {
  set names [lmap inst $stack { string cat ^ [regsub -all {[][\\.$^*+?(){}|]} [$inst getName] {\\&}] $ }]
  define_pdn_grid -name sram_$bank -voltage_domains CORE -macro -instances $names \
    -halo [list $floorplan::halo_x $floorplan::halo_y $floorplan::halo_x $floorplan::halo_y]
  add_pdn_stripe -grid sram_$bank -layer M5 -width $sram_m5_width -pitch $m5_period -starts_with POWER \
    -spacing [expr { $m5_period / 2 - $sram_m5_width }] \
    -offset [first_strap_offset [dict get $columns $bank] $sram_m5_width $m5_period]
  add_pdn_connect -grid sram_$bank -layers {M4 M5}
  add_pdn_connect -grid sram_$bank -layers {M5 M6}
}
