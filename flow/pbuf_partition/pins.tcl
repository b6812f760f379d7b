source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
lassign [floorplan::die_box] die_x0 die_y0 die_x1 die_y1
set pin_length 0.4

# Track positions of a layer between low and high, leaving out those under the power straps
proc free_tracks { layer_name low high {straps {}} {strap_width 0} } {
  lassign [floorplan::track_grid $layer_name] pitch offset
  set tracks {}
  set first [expr { int(ceil(($low - $offset) / $pitch)) }]
  for {set n $first} {$offset + $n * $pitch <= $high} {incr n} {
    set position [expr { $offset + $n * $pitch }]
    set clear 1
    foreach centre $straps {
      if { abs($position - $centre) < $strap_width / 2 + $pitch } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend tracks $position
    }
  }
  return $tracks
}

# Spreads the pins evenly over the tracks, keeping their order
proc spread { pins tracks } {
  set count [llength $pins]
  if { $count > [llength $tracks] } {
    utl::error FLW 821 "$count pins do not fit on [llength $tracks] tracks."
  }
  set step [expr { $count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0 }]
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    lappend placed [lindex $pins $i] [lindex $tracks [expr { int(round($i * $step)) }]]
  }
  return $placed
}

proc bit_order { a b } {
  regexp {\[(\d+)\]} $a -> bit_a
  regexp {\[(\d+)\]} $b -> bit_b
  return [expr { $bit_a - $bit_b }]
}

# PORT GROUPS
set lane_in {}
set lane_out {}
set data {}
set scan_in {}
set scan_out {}
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  switch -regexp -- $name {
    {^pt_in\[}     { lappend lane_in $name }
    {^pt_out\[}    { lappend lane_out $name }
    {^wcmd_data\[} { lappend data $name }
    {^rret_data\[} { lappend data $name }
    {^scan_in\[}   { lappend scan_in $name }
    {^scan_out\[}  { lappend scan_out $name }
    default        { lappend control $name }
  }
}
set lane_in [lsort -command bit_order $lane_in]
set lane_out [lsort -command bit_order $lane_out]
set scan_in [lsort -command bit_order $scan_in]
set scan_out [lsort -command bit_order $scan_out]
if { [llength $lane_in] != [llength $lane_out] } {
  utl::error FLW 822 "pt_in has [llength $lane_in] bits and pt_out [llength $lane_out]."
}

# LANE PINS
# pt_in[i] on the west edge and pt_out[i] on the east edge share one M4 track, so abutting copies
# join straight across, and all of them lie in the north band, clear of the SRAM columns.
set lane_tracks [free_tracks M4 [expr { [floorplan::north_band_base] + 1.0 }] [expr { $die_y1 - 1.5 }]]
foreach {input y} [spread $lane_in $lane_tracks] output $lane_out {
  place_pin -pin_name $input -layer M4 -location [list [expr { $die_x0 + $pin_length / 2 }] $y] \
    -pin_size [list $pin_length 0.024]
  place_pin -pin_name $output -layer M4 -location [list [expr { $die_x1 - $pin_length / 2 }] $y] \
    -pin_size [list $pin_length 0.024]
}

# SPINE-SIDE PINS
# North edge, west to east: each quarter holds one scan chain's input and output around a quarter of the
# data bits, with the command, return and test ports in the middle and clk at their centre.
set pairs {}
foreach bit [lsort -command bit_order [lsearch -all -inline $data wcmd_data*]] {
  regexp {\[(\d+)\]} $bit -> index
  lappend pairs [list $bit "rret_data\[$index\]"]
}
set quarter [expr { [llength $pairs] / [llength $scan_in] }]
set control [lsort -dictionary [lsearch -all -inline -not $control clk]]
set middle [expr { [llength $control] / 2 }]
set control [linsert $control $middle clk]

set north {}
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
  if { $chain == [llength $scan_in] / 2 } {
    lappend north {*}$control
  }
  lappend north [lindex $scan_in $chain]
  foreach pair [lrange $pairs [expr { $chain * $quarter }] [expr { ($chain + 1) * $quarter - 1 }]] {
    lappend north {*}$pair
  }
  lappend north [lindex $scan_out $chain]
}

lassign [floorplan::strap_centres $die_x0 $die_x1 $floorplan::m5_strap_period] vdd vss
set north_tracks [free_tracks M5 [expr { $die_x0 + 1.5 }] [expr { $die_x1 - 1.5 }] [concat $vdd $vss] \
  $floorplan::m5_strap_width]
foreach {name x} [spread $north $north_tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x [expr { $die_y1 - $pin_length / 2 }]] \
    -pin_size [list 0.024 $pin_length]
}

# Every signal port must have its pin
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0 && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 823 "Port [$bterm getName] has no pin."
  }
}
utl::info FLW 824 "Pins placed: [llength $lane_in] lane pairs on M4, [llength $north] spine-side pins on M5."
