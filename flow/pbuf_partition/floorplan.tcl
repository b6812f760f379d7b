namespace eval floorplan {
  # BANK COLUMNS
  # Each bank's three SRAMs stand in one column, pins west, from the south edge of the core up.
  variable sram_masters {fakeram_256x64 fakeram7_128x64}
  variable halo_x $::env(MACRO_ROWS_HALO_X)
  variable halo_y $::env(MACRO_ROWS_HALO_Y)

  # An SRAM's lowest pin lies 0.048 um above its edge, closer than the wide-metal spacing to the M4
  # obstruction of the SRAM below it, so stacked SRAMs stand two M4 pitches apart.
  variable stack_gap 0.096

  # POWER STRAPS
  # The M6 straps repeat every 5 um and the M5 straps every 2.5 um, both dividing the 50 um bump pitch.
  # On either layer VDD centres lie at (k + 1/2) periods and VSS centres at whole periods from the die
  # origin, so on the 150 um outline each pattern is its own mirror image about the die's centre lines
  # and a mirrored copy sees the same straps. At a 5 um M5 period, rows that end at an SRAM halo ran up
  # to 3.6 um of rail to their nearest via, and a clock buffer there dropped 0.8% of the supply.
  variable strap_period 5.0
  variable m5_strap_period 2.5
  variable m5_strap_width 0.12
  # Over the SRAMs the M5 straps are wider than the M6 straps, so that each crossing holds enough cuts
  # for the SRAM current, which the narrow straps carried through too few vias.
  variable m5_sram_strap_width 0.312
  variable m6_strap_width 0.288

  proc microns { value } {
    return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  }

  proc die_box { } {
    set die [[ord::get_db_block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  }

  proc core_box { } {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  }

  # Rounds a length in microns up or down to a multiple of step
  proc snap_up { value step } {
    return [expr { ceil($value / $step - 1e-9) * $step }]
  }

  proc snap_down { value step } {
    return [expr { floor($value / $step + 1e-9) * $step }]
  }

  # Track pitch and offset of a routing layer in microns, across its preferred direction
  proc track_grid { layer_name } {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { [$layer getDirection] == "HORIZONTAL" } {
      lassign [$grid getGridPatternY 0] offset count pitch
    } else {
      lassign [$grid getGridPatternX 0] offset count pitch
    }
    return [list [microns $pitch] [microns [expr { $offset % $pitch }]]]
  }

  # SRAMs by bank index, each list ordered south to north: data SRAMs by name, then the link SRAM.
  # The database keeps the netlist's escaped brackets in the instance path.
  proc bank_macros { } {
    variable sram_masters
    set banks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if { [lsearch -exact $sram_masters $master] < 0 } {
        continue
      }
      if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
        utl::error FLW 801 "SRAM [$inst getName] has no bank index in its instance path."
      }
      dict lappend banks $bank $inst
    }
    if { [dict size $banks] == 0 } {
      utl::error FLW 802 "No SRAM of [join $sram_masters {, }] found."
    }
    set ordered [dict create]
    foreach bank [lsort -integer [dict keys $banks]] {
      set stack {}
      foreach master $sram_masters {
        foreach inst [lsort -command compare_names [dict get $banks $bank]] {
          if { [[$inst getMaster] getName] == $master } {
            lappend stack $inst
          }
        }
      }
      dict set ordered $bank $stack
    }
    return $ordered
  }

  proc compare_names { a b } {
    return [string compare [$a getName] [$b getName]]
  }

  proc macro_width { inst } {
    return [microns [[$inst getMaster] getWidth]]
  }

  proc stack_height { stack } {
    variable stack_gap
    set height [expr { ([llength $stack] - 1) * $stack_gap }]
    foreach inst $stack {
      set height [expr { $height + [microns [[$inst getMaster] getHeight]] }]
    }
    return $height
  }

  # The logic channels share the core width left over by the columns evenly, one west of each column,
  # so the easternmost column ends at the core's east edge.
  proc channel_width { } {
    set banks [bank_macros]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set columns 0.0
    dict for {bank stack} $banks {
      set columns [expr { $columns + [macro_width [lindex $stack 0]] }]
    }
    return [expr { ($core_x1 - $core_x0 - $columns) / [dict size $banks] }]
  }

  # West edge of each bank column, on the placement site grid
  proc column_x { } {
    set banks [bank_macros]
    set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
    set channel [channel_width]
    lassign [core_box] x
    set positions [dict create]
    dict for {bank stack} $banks {
      set x [expr { $x + $channel }]
      dict set positions $bank [snap_down $x $site]
      set x [expr { $x + [macro_width [lindex $stack 0]] }]
    }
    return $positions
  }

  # South edge of the columns: the first multiple of the M4 pitch in the core, which puts the SRAMs'
  # pins (0.288 um apart from 0.060 um above the macro origin) on M4 tracks.
  proc stack_base { } {
    lassign [track_grid M4] pitch
    lassign [core_box] core_x0 core_y0
    return [snap_up $core_y0 $pitch]
  }

  # Lowest point of the north band, above the tallest column and its halo
  proc north_band_base { } {
    variable halo_y
    set tallest 0.0
    dict for {bank stack} [bank_macros] {
      set tallest [expr { max($tallest, [stack_height $stack]) }]
    }
    return [expr { [stack_base] + $tallest + $halo_y }]
  }

  # Centre lines of the power straps of one layer across the die, {VDD} and {VSS}
  proc strap_centres { low high period } {
    set vdd {}
    set vss {}
    for {set k 0} {$k * $period < $high} {incr k} {
      set power [expr { ($k + 0.5) * $period }]
      set ground [expr { ($k + 1) * $period }]
      if { $power > $low && $power < $high } {
        lappend vdd $power
      }
      if { $ground > $low && $ground < $high } {
        lappend vss $ground
      }
    }
    return [list $vdd $vss]
  }
}
