source [file join [file dirname [info script]] floorplan.tcl]

# SRAM COLUMNS
# R0 keeps every SRAM's pins on its west edge, facing the logic channel of its column.
set base [floorplan::stack_base]
set columns [floorplan::column_x]
dict for {bank stack} [floorplan::bank_macros] {
  set x [dict get $columns $bank]
  set y $base
  foreach inst $stack {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr { $y + [floorplan::microns [[$inst getMaster] getHeight]] + $floorplan::stack_gap }]
  }
}

utl::info FLW 811 [format "SRAM columns placed: logic channels %.3f um, north band from %.3f um." \
  [floorplan::channel_width] [floorplan::north_band_base]]
