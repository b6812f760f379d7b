set failures 0

proc verdict { item ok measured target } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%-4s  %-26s %-44s %s" [expr { $ok ? "pass" : "FAIL" }] $item $measured $target]
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "the flow setting $name is missing"
  }
  return [string trim $::env($name)]
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc box_microns { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_supply { object } {
  return [expr { [lsearch -exact {POWER GROUND} [$object getSigType]] >= 0 }]
}

# A buffer or inverter, through which chains and the scan enable may pass after repair
proc is_repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [is_supply $mterm] } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential] }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && ![is_supply $iterm] } {
      return $iterm
    }
  }
  return "NULL"
}

# The flow's run target gives the settings in the environment. PLACED_DB names another database than
# the placed one, and LAYOUT_DEF a final layout, which is read with the flow's LEFs.
proc check_partition { } {
  global block tech dbu
  if { [info exists ::env(LAYOUT_DEF)] } {
    set db_path $::env(LAYOUT_DEF)
    if { ![file readable $db_path] } {
      error "cannot read $db_path"
    }
    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lef [setting ADDITIONAL_LEFS] {
      read_lef $lef
    }
    read_def $db_path
  } else {
    set db_path [expr { [info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "[setting RESULTS_DIR]/3_place.odb" }]
    if { ![file readable $db_path] } {
      error "cannot read $db_path"
    }
    read_db $db_path
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  puts "Placed partition: $db_path"

  # FLOW SETTINGS
  set die_setting [setting DIE_AREA]
  verdict "die setting" [expr { [lmap v $die_setting { expr { double($v) }}] == {0.0 0.0 150.0 150.0} }] \
    "DIE_AREA = $die_setting" "0 0 150 150"
  set min_layer [setting MIN_ROUTING_LAYER]
  set max_layer [setting MAX_ROUTING_LAYER]
  verdict "routing layer setting" [expr { $max_layer == "M6" && $min_layer in {M1 M2} }] \
    "$min_layer to $max_layer" "up to M6"
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]

  # OUTLINE
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set width [expr { $die_x1 - $die_x0 }]
  set height [expr { $die_y1 - $die_y0 }]
  verdict "outline" [expr { abs($width - 150) < 1e-6 && abs($height - 150) < 1e-6 }] \
    [format "%.3f x %.3f um" $width $height] "150 x 150 um, three bump pitches"
  set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  set level_max [[$tech findLayer M6] getRoutingLevel]
  # A DEF holds no routing layer limits, so only the flow setting above covers a final layout.
  if { ![info exists ::env(LAYOUT_DEF)] } {
    verdict "routing layers in design" [expr { [lindex $levels 1] == $level_max && [lindex $levels 0] >= 1 }] \
      "levels [join $levels { to }]" "M1 to M6 (level $level_max)"
  }

  # INSTANCES
  set macros {}
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill and decap cells of a final layout count neither as cells nor in the utilization.
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    if { [$master isBlock] } {
      lappend macros $inst
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend taps $inst
    } else {
      lappend cells $inst
    }
  }
  verdict "placement" [expr { $unplaced == 0 }] "$unplaced instances unplaced" "all placed"

  # UTILIZATION
  # Utilization is cells, taps and macros over the core. 150 x 150 um must stay the outline on the 50 um
  # bump grid nearest 47%; the neighbours are taken with this layout's core margins.
  set used [expr { $cell_area + $macro_area }]
  set margin_x [expr { $width - ($core_x1 - $core_x0) }]
  set margin_y [expr { $height - ($core_y1 - $core_y0) }]
  set best ""
  set figures {}
  foreach outline {{100 150} {150 150} {200 150} {150 200}} {
    lassign $outline w h
    set percent [expr { 100 * $used / (($w - $margin_x) * ($h - $margin_y)) }]
    lappend figures [format "%dx%d %.1f%%" $w $h $percent]
    if { $best == "" || abs($percent - 47) < abs([lindex $best 1] - 47) } {
      set best [list $outline $percent]
    }
  }
  set utilization [expr { 100 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0)) }]
  verdict "utilization" [expr { [lindex $best 0] == {150 150} }] \
    [format "%.1f%% (cells %.0f, macros %.0f um2)" $utilization $cell_area $macro_area] \
    "47%, nearest of [join $figures {, }]"

  # SRAM COLUMNS
  # Columns by bank index from the instance path, each stacked from the core's south edge with its
  # pins (west edge) facing west.
  set columns [dict create]
  set bad_orient {}
  foreach inst $macros {
    if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
      error "macro [$inst getName] has no bank index"
    }
    dict lappend columns $bank $inst
    if { [$inst getOrient] ni {R0 MX} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend bad_orient "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  verdict "macro orientation" [expr { [llength $macros] > 0 && [llength $bad_orient] == 0 }] \
    "[llength $macros] SRAMs[expr { [llength $bad_orient] ? ", [join $bad_orient {, }]" : ", R0 or MX, fixed" }]" \
    "pins west, fixed"

  set column_faults {}
  set column_x {}
  dict for {bank stack} $columns {
    set boxes [lsort -real -index 1 [lmap inst $stack { box_microns [$inst getBBox] }]]
    set x [lindex $boxes 0 0]
    lappend column_x $x
    if { [llength $stack] != 3 } {
      lappend column_faults "bank $bank has [llength $stack] SRAMs"
    }
    if { [lindex $boxes 0 1] - $core_y0 > 0.048 + 1e-6 || [lindex $boxes 0 1] < $core_y0 - 1e-6 } {
      lappend column_faults "bank $bank starts at [lindex $boxes 0 1] um"
    }
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr { [lindex $boxes $i 1] - [lindex $boxes [expr { $i - 1 }] 3] }]
      if { abs([lindex $boxes $i 0] - $x) > 1e-6 || $gap < -1e-6 || $gap > 0.1 } {
        lappend column_faults "bank $bank is not one stack with gaps of at most 0.1 um"
        break
      }
    }
  }
  verdict "bank columns" [expr { [llength $column_faults] == 0 }] \
    "[dict size $columns] columns at x [join [lmap x [lsort -real $column_x] { format %.2f $x }] {, }]" \
    [expr { [llength $column_faults] ? [join $column_faults {; }] : "three SRAMs stacked from the south edge" }]

  # CHANNELS
  # A channel is the gap between a macro side and the nearest obstacle facing it (macro or core edge)
  # over a run longer than the gap. It is plain when no signal pin faces it, and then at most 10 um wide.
  # A logic channel must keep rows of at least 14 um beside its halos, or they lose their taps.
  set obstacles [lmap inst $macros { list [box_microns [$inst getBBox]] [pin_sides $inst] }]
  set plain_worst 0.0
  set logic_narrowest 1e9
  foreach entry $obstacles {
    lassign $entry box sides
    lassign $box x0 y0 x1 y1
    foreach side {east west north south} {
      switch $side {
        east  { set gap [expr { $core_x1 - $x1 }]; set run [expr { $y1 - $y0 }]; set facing_pins 0 }
        west  { set gap [expr { $x0 - $core_x0 }]; set run [expr { $y1 - $y0 }]; set facing_pins 0 }
        north { set gap [expr { $core_y1 - $y1 }]; set run [expr { $x1 - $x0 }]; set facing_pins 0 }
        south { set gap [expr { $y0 - $core_y0 }]; set run [expr { $x1 - $x0 }]; set facing_pins 0 }
      }
      foreach other $obstacles {
        lassign $other other_box other_sides
        if { $other_box == $box } {
          continue
        }
        lassign $other_box u0 v0 u1 v1
        switch $side {
          east  { set overlap [expr { min($y1, $v1) - max($y0, $v0) }]; set distance [expr { $u0 - $x1 }]; set opposite west }
          west  { set overlap [expr { min($y1, $v1) - max($y0, $v0) }]; set distance [expr { $x0 - $u1 }]; set opposite east }
          north { set overlap [expr { min($x1, $u1) - max($x0, $u0) }]; set distance [expr { $v0 - $y1 }]; set opposite south }
          south { set overlap [expr { min($x1, $u1) - max($x0, $u0) }]; set distance [expr { $y0 - $v1 }]; set opposite north }
        }
        if { $overlap > 0 && $distance >= -1e-6 && $distance < $gap } {
          set gap $distance
          set run $overlap
          set facing_pins [expr { $opposite in $other_sides }]
        }
      }
      if { $gap <= 1e-6 || $gap >= $run } {
        continue
      }
      if { $side in $sides || $facing_pins } {
        set logic_narrowest [expr { min($logic_narrowest, $gap) }]
      } else {
        set plain_worst [expr { max($plain_worst, $gap) }]
      }
    }
  }
  verdict "plain channels" [expr { $plain_worst <= 10.0 }] [format "widest %.3f um" $plain_worst] "at most 10 um"
  set rows_needed [expr { 14.0 + 2 * $halo_x }]
  verdict "logic channels" [expr { $logic_narrowest >= $rows_needed }] \
    [format "narrowest %.3f um" $logic_narrowest] [format "at least %.1f um (14 um rows and halos)" $rows_needed]

  # KEEP-OUTS
  # No standard cell inside a macro's halo, and every cell within 30 um of a tap along both its wells.
  set intrusions 0
  set halos [lmap inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]
  }]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set tap_rows [dict create]
  foreach tap $taps {
    lassign [box_microns [$tap getBBox]] x0 y0 x1 y1
    dict lappend tap_rows [expr { int(round($y0 / $row_height)) }] [expr { ($x0 + $x1) / 2 }]
  }
  set far 0
  foreach inst [concat $cells $taps] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach halo $halos {
      lassign $halo h0 v0 h1 v1
      if { $x0 < $h1 - 1e-6 && $x1 > $h0 + 1e-6 && $y0 < $v1 - 1e-6 && $y1 > $v0 + 1e-6 } {
        incr intrusions
        break
      }
    }
    set row [expr { int(round($y0 / $row_height)) }]
    set centre [expr { ($x0 + $x1) / 2 }]
    foreach neighbour [list [expr { $row - 1 }] [expr { $row + 1 }]] {
      set nearest 1e9
      foreach candidate [list $row $neighbour] {
        if { [dict exists $tap_rows $candidate] } {
          foreach x [dict get $tap_rows $candidate] {
            set nearest [expr { min($nearest, abs($x - $centre)) }]
          }
        }
      }
      if { $nearest > 30.0 } {
        incr far
        break
      }
    }
  }
  verdict "macro halos" [expr { $intrusions == 0 }] "$intrusions cells inside" \
    "none within $halo_x x $halo_y um of an SRAM"
  verdict "taps" [expr { [llength $taps] > 0 && $far == 0 }] "$far cells beyond 30 um, [llength $taps] taps" \
    "every cell within 30 um along both wells"

  # PINS
  set band_base 0.0
  foreach inst $macros {
    set band_base [expr { max($band_base, [microns [[$inst getBBox] yMax]]) }]
  }
  set lane_y [dict create]
  set pin_faults {}
  set counts [dict create west 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { [is_supply $bterm] } {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          if { [[$box getTechLayer] getName] != "M6" } {
            lappend pin_faults "$name has a supply pin on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    if { [llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1 } {
      lappend pin_faults "$name has [llength $pins] pins"
      continue
    }
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_microns $box] x0 y0 x1 y1
    if { [$pin getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend pin_faults "$name is not fixed"
    }
    if { abs($x0 - $die_x0) < 1e-6 } {
      set side west
    } elseif { abs($x1 - $die_x1) < 1e-6 } {
      set side east
    } elseif { abs($y1 - $die_y1) < 1e-6 } {
      set side north
    } else {
      set side other
    }
    if { [regexp {^pt_(in|out)\[(\d+)\]$} $name -> direction bit] } {
      set wanted [expr { $direction == "in" ? "west" : "east" }]
      if { $side != $wanted || $layer != "M4" || $y0 < $band_base + $halo_y } {
        lappend pin_faults "$name on $side $layer at y [format %.3f $y0]"
      }
      dict lappend lane_y $bit [expr { ($y0 + $y1) / 2 }]
    } elseif { $side != "north" || $layer != "M5" } {
      lappend pin_faults "$name on $side $layer"
    }
    if { $side in {west east north} } {
      dict incr counts $side
    }
    # on a track of its layer
    set grid [$block findTrackGrid [$box getTechLayer]]
    if { [[$box getTechLayer] getDirection] == "HORIZONTAL" } {
      lassign [$grid getGridPatternY 0] offset count pitch
      set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lassign [$grid getGridPatternX 0] offset count pitch
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    if { ($centre - $offset) % $pitch != 0 } {
      lappend pin_faults "$name off its track"
    }
  }
  dict for {bit ys} $lane_y {
    if { [llength $ys] != 2 || abs([lindex $ys 0] - [lindex $ys 1]) > 1e-6 } {
      lappend pin_faults "pt_in\[$bit\] and pt_out\[$bit\] differ in height"
    }
  }
  verdict "pin sides and layers" [expr { [llength $pin_faults] == 0 && [dict size $lane_y] > 0 }] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]" \
    [expr { [llength $pin_faults] ? [join [lrange $pin_faults 0 4] {; }] : "lane M4 west/east in the band, others M5 north" }]

  set high_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if { [$layer getRoutingLevel] > $level_max } {
          incr high_shapes
        }
      }
    }
  }
  verdict "supply layers" [expr { $high_shapes == 0 }] "$high_shapes shapes above M6" "grid within M1 to M6"

  # The north row is placed mirrored, so each rail's M6 pins must be their own mirror image across the
  # die's horizontal centre line, and repeat at a period that divides the 50 um bump pitch.
  set symmetry_faults {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if { $bterm == "NULL" } {
      lappend symmetry_faults "no $net_name pin"
      continue
    }
    set centres {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend centres [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    set centres [lsort -integer -unique $centres]
    set die [$block getDieArea]
    set mirrored [lsort -integer [lmap y $centres { expr { [$die yMin] + [$die yMax] - $y } }]]
    if { $centres != $mirrored } {
      lappend symmetry_faults "$net_name not symmetric"
    }
    set steps [lsort -integer -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr { $b - $a } }]]
    if { [llength $steps] != 1 || (50 * $dbu) % [lindex $steps 0] != 0 } {
      lappend symmetry_faults "$net_name pitch [lmap step $steps { microns $step }] um"
    }
  }
  verdict "supply pin pattern" [expr { [llength $symmetry_faults] == 0 }] \
    [expr { [llength $symmetry_faults] ? [join $symmetry_faults {; }] : "M6 straps mirror onto themselves" }] \
    "symmetric, period dividing 50 um"

  # SCAN
  check_chains $cells
}

# Sides of a macro that hold signal pins
proc pin_sides { inst } {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [is_supply $iterm] } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] && "west" ni $sides } { lappend sides west }
    if { [$pin xMax] == [$box xMax] && "east" ni $sides } { lappend sides east }
    if { [$pin yMin] == [$box yMin] && "south" ni $sides } { lappend sides south }
    if { [$pin yMax] == [$box yMax] && "north" ni $sides } { lappend sides north }
  }
  return $sides
}

# Follows a scan net to the next scan flop's SI pin or to a scan output, through repeaters.
# Returns {flop inverting} or {port name inverting}.
proc next_in_chain { net } {
  set inverting 0
  set seen 0
  while { 1 } {
    if { [incr seen] > 64 } {
      error "scan net [$net getName] runs through too many repeaters"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]] } {
        return [list port [$bterm getName] $inverting]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "SI" } {
        return [list flop [$iterm getInst] $inverting]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] == "INPUT" && [is_repeater $inst] && [output_iterm $inst] != "NULL" } {
        set output [[output_iterm $inst] getNet]
        if { $output != "NULL" && [has_scan_load $output] } {
          set next $output
          if { [string match INV* [[$inst getMaster] getName]] } {
            set inverting [expr { !$inverting }]
          }
          break
        }
      }
    }
    if { $next == "" } {
      return [list none [$net getName] $inverting]
    }
    set net $next
  }
}

# A net that reaches an SI pin or a scan output, directly or through repeaters
proc has_scan_load { net {depth 0} } {
  if { $depth > 64 } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[} [$bterm getName]] } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SI" } {
      return 1
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] && [output_iterm $inst] != "NULL" && [[output_iterm $inst] getNet] != "NULL" } {
      if { [has_scan_load [[output_iterm $inst] getNet] [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# The port that drives a net, through repeaters
proc driving_port { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![is_repeater $driver] } {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] == "INPUT" && ![is_supply $iterm] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc check_chains { cells } {
  global block
  set sync_first_stage {(^|\.)meta(_n)?([\\$\[]|$)}
  set scan_flops [dict create]
  set plain {}
  set enable_faults 0
  foreach inst $cells {
    set master [$inst getMaster]
    if { [$master findMTerm SI] != "NULL" } {
      dict set scan_flops [$inst getName] 0
      set enable [[$inst findITerm SE] getNet]
      if { $enable == "NULL" || [driving_port $enable] != "scan_en" } {
        incr enable_faults
      }
    } elseif { [regexp {^DFFHQN} [$master getName]] } {
      lappend plain [$inst getName]
    }
  }
  verdict "scan flops" [expr { [dict size $scan_flops] > 0 && [llength $plain] == 0 }] \
    "[dict size $scan_flops] scan, [llength $plain] plain DFFHQN" "every plain flop swapped"
  verdict "scan enable" [expr { $enable_faults == 0 }] "$enable_faults flops off scan_en" "every SE from scan_en"

  set lengths {}
  set faults {}
  set inversions {}
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if { ![regexp {^scan_in\[(\d+)\]$} $bterm -> chain] } {
      continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set inverting 0
    set last ""
    while { 1 } {
      if { $net == "NULL" } {
        lappend faults "chain $chain breaks after [expr { $last == "" ? $bterm : [$last getName] }]"
        break
      }
      lassign [next_in_chain $net] kind object repeat_inverting
      set inverting [expr { $inverting ^ $repeat_inverting }]
      if { $kind == "port" } {
        if { $object != "scan_out\[$chain\]" } {
          lappend faults "chain $chain ends on $object"
        }
        break
      }
      if { $kind == "none" } {
        lappend faults "chain $chain breaks at net $object"
        break
      }
      set name [$object getName]
      if { [dict get $scan_flops $name] } {
        lappend faults "chain $chain meets $name twice"
        break
      }
      dict set scan_flops $name 1
      incr length
      set inverting [expr { !$inverting }]
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    if { $last != "" && [regexp $sync_first_stage [$last getName]] } {
      lappend faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    lappend inversions [expr { $inverting ? "inverting" : "non-inverting" }]
  }
  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  if { $missed > 0 } {
    lappend faults "$missed scan flops on no chain"
  }
  set count [llength $lengths]
  set shortest [expr { $count ? [tcl::mathfunc::min {*}$lengths] : 0 }]
  set longest [expr { $count ? [tcl::mathfunc::max {*}$lengths] : 0 }]
  verdict "scan chains" \
    [expr { $count == 4 && [llength $faults] == 0 && $shortest > 0 && $longest <= 1.2 * $shortest }] \
    "$count chains of [join $lengths {, }] ([join [lsort -unique $inversions] {, }])" \
    [expr { [llength $faults] ? [join [lrange $faults 0 3] {; }] : "four, within 20% of each other" }]
}

# EXIT
# 1 for a missed target, 2 for anything that could not be read
if { [catch { check_partition } message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
if { $failures > 0 } {
  puts "Items missed: $failures"
  exit 1
}
puts "All items pass"
exit 0
