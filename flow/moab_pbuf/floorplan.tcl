set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Track pitch and offset of a layer in database units, across its preferred direction
proc track_grid { layer_name } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] offset count pitch
  } else {
    lassign [$grid getGridPatternX 0] offset count pitch
  }
  return [list $pitch [expr { $offset % $pitch }]]
}

# PARTITION COPIES
set partitions [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "pbuf_partition" } {
    continue
  }
  if { ![regexp {^u_part_([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 901 "Partition instance [$inst getName] is not one of u_part_0 to u_part_7."
  }
  dict set partitions $index $inst
}
if { [dict size $partitions] != 8 } {
  utl::error FLW 902 "Found [dict size $partitions] copies of pbuf_partition, expected eight."
}

set master [[dict get $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# The west margin is snapped to the M5 pitch so that spine-side pins stay on their tracks. The north row
# is flush with the die's north edge, which the configuration sets so that the mirrored M4 pins fall on
# the top's tracks.
set m5_pitch [lindex [track_grid M5] 0]
set margin [expr { (([$die dx] - 4 * $width) / 2 / $m5_pitch) * $m5_pitch }]
set row_y [list [$die yMin] [expr { [$die yMax] - $height }]]
set spine [expr { [lindex $row_y 1] - [lindex $row_y 0] - $height }]
if { $spine <= 0 } {
  utl::error FLW 903 "The die is too low for two rows of partitions."
}

dict for {index inst} $partitions {
  set row [expr { $index / 4 }]
  set column [expr { $index % 4 }]
  set x [expr { [$die xMin] + $margin + $column * $width }]
  set y [lindex $row_y $row]
  set orientation [expr { $row == 0 ? "R0" : "MX" }]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

utl::info FLW 904 [format "Partitions placed: margin %.3f um, spine %.3f um." \
  [microns $margin] [microns $spine]]

# Every signal pin of every copy must land on a track of its layer
foreach layer_name {M4 M5} {
  set grids($layer_name) [track_grid $layer_name]
}
set off_track 0
dict for {index inst} $partitions {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0 } {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    if { ![info exists grids($layer_name)] } {
      continue
    }
    lassign $grids($layer_name) pitch offset
    set bbox [$iterm getBBox]
    if { [[$tech findLayer $layer_name] getDirection] == "HORIZONTAL" } {
      set centre [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    } else {
      set centre [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
    }
    if { ($centre - $offset) % $pitch != 0 } {
      incr off_track
      if { $off_track <= 5 } {
        utl::warn FLW 905 "Pin [$inst getName]/[$mterm getName] on $layer_name is off its track."
      }
    }
  }
}
if { $off_track > 0 } {
  utl::error FLW 906 "$off_track partition pins are off the top's tracks; check the die height and margin."
}

# PASS-THROUGH PINS
# Each lane port faces the partition pin that it feeds, so the lane runs straight across the margin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^pt_(in|out)\[} $name] } {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "pbuf_partition" } {
      set target $iterm
    }
  }
  if { $target == "" } {
    utl::error FLW 907 "Port $name reaches no partition pin."
  }
  set bbox [$target getBBox]
  set y [microns [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]
  set x [expr { [string match pt_in* $name] ? [microns [$die xMin]] : [microns [$die xMax]] }]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
  set placed [$bterm getBBox]
  if { [$placed yMin] + [$placed yMax] != [$bbox yMin] + [$bbox yMax] } {
    utl::error FLW 908 "Port $name could not be placed in line with [[$target getInst] getName]."
  }
  set lane($name) 1
}

# OTHER PINS
# Ports other than the lanes sit in the spine band: all on the west edge but the read data.
set spine_low [expr { [microns [expr { [lindex $row_y 0] + $height }]] + 2 }]
set spine_high [expr { [microns [lindex $row_y 1]] - 2 }]
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 || [info exists lane($name)] } {
    continue
  }
  if { [string match rd_* $name] } {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east_ports -region right:$spine_low-$spine_high
place_pins -hor_layers M4 -ver_layers M5

# Later steps must not move the pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
