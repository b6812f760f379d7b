# SETTINGS
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]

proc picoseconds { value } {
  return [expr { $value * 1e12 }]
}

# ARC CLASSES
# Ports by base name, first match wins. The partition's commands and reset come from the top's requests, its
# refill slots feed the free list that gives the cell address, and its read return carries the read data. The
# partition has no register port. The clock pin class holds the clock tree paths alone.
set class_patterns {
  moab_pbuf {
    "clock pin" {clk reg_clk}
    address {wr_addr wr_addr_valid}
    request {wr_* rq_* rst_n}
    "read data" {rd_*}
    lanes {pt_in pt_out}
    "register port" {reg_*}
    "scan and test" {scan_* test_mode mbist_*}
  }
  pbuf_partition {
    "clock pin" {clk}
    address {refill_*}
    request {wcmd_* rcmd_* rst_n}
    "read data" {rret_*}
    lanes {pt_in pt_out}
    "scan and test" {scan_* test_mode mbist_*}
  }
}

proc arc_class { type port } {
  global class_patterns level
  regsub {\[\d+\]$} $port {} base
  dict for {class patterns} [dict get $class_patterns $level] {
    foreach pattern $patterns {
      if {[string match $pattern $base] && (($class eq "clock pin") == ($type eq "clock_tree"))} {
        return $class
      }
    }
  }
  error "the $type arc of $port belongs to no class of $level"
}

# Optimism in ps, positive where the model would give the chip more slack than flat timing. A setup or hold
# constraint and a late delay (clock to output or combinational, used for setup at the far end) are
# optimistic when the model's value is smaller, an early delay (used for hold) when it is larger. The clock
# tree paths count the same way, so a model is optimistic when it narrows the spread between the earliest
# and the latest register clock arrival that the chip balances against.
proc optimism { type side model flat } {
  if {$type in {setup hold} || $side eq "late"} {
    return [expr { $flat - $model }]
  }
  return [expr { $model - $flat }]
}

# LIBERTY MODEL
# {name {variables indices}} of the table templates
proc read_templates { lines } {
  set templates [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> name]} {
      dict set templates $name {}
    } elseif {$name ne "" && [regexp {^\s*variable_(\d) : (\S+);} $line -> axis variable]} {
      dict set templates $name variable_$axis $variable
    } elseif {$name ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> axis values]} {
      dict set templates $name index_$axis [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  return $templates
}

# The value of a table by linear interpolation along each axis, at zero slew and at the given load
proc interpolate { axis values at } {
  set last [expr { [llength $axis] - 1 }]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $last - 1 && [lindex $axis [expr {$low + 1}]] < $at} {
    incr low
  }
  set x0 [lindex $axis $low]
  set x1 [lindex $axis [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr { $y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0) }]
}

proc table_value { template rows load } {
  global templates
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $templates $template]} {
    error "the model names the unknown table template $template"
  }
  set points {}
  foreach axis {1 2} {
    if {![dict exists $templates $template variable_$axis]} {
      continue
    }
    set variable [dict get $templates $template variable_$axis]
    switch -- $variable {
      related_pin_transition - constrained_pin_transition - input_net_transition { lappend points 0.0 }
      total_output_net_capacitance { lappend points $load }
      default { error "template $template has the axis $variable, which the check does not read" }
    }
    lappend axes [dict get $templates $template index_$axis]
  }
  if {[llength $points] == 1} {
    return [interpolate [lindex $axes 0] [lindex $rows 0] [lindex $points 0]]
  }
  set column [lmap row $rows { interpolate [lindex $axes 1] $row [lindex $points 1] }]
  return [interpolate [lindex $axes 0] $column [lindex $points 0]]
}

# {type port related edge side} -> ps, where type is setup, hold, clock_to_output, combinational or
# clock_tree, related is the related pin (the port itself for a clock tree path), edge the transition at the
# port or, for a clock tree path, at the registers, and side late or early.
proc read_model { file } {
  global templates
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set templates [read_templates $lines]
  set arcs [dict create]
  set pin ""
  set capacitance 0.0
  set group ""
  set cells 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
      incr cells
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set group [dict create related $pin type "" early 0]
    } elseif {$group ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {$group ne "" && [regexp {^\s*timing_type : (\S+);} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && [regexp {^\s*sdf_cond : } $line]} {
      dict set group early 1
    } elseif {$group ne "" && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> table template]} {
      set rows {}
      set reading $table
    } elseif {[info exists reading] && [regexp {^\s*values\((.*)$} $line -> text]} {
      set rows_text $text
    } elseif {[info exists rows_text]} {
      append rows_text $line
    }
    if {[info exists rows_text] && [regexp {\);\s*$} $rows_text]} {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $rows_text] { split [string trim $row \"] , }]
      unset rows_text
      set edge [expr { [string match *rise* $reading] ? "rise" : "fall" }]
      set related [dict get $group related]
      set side [expr { [dict get $group early] ? "early" : "late" }]
      set type [dict get $group type]
      switch -- $type {
        setup_rising { set key [list setup $pin $related $edge late] }
        hold_rising { set key [list hold $pin $related $edge early] }
        rising_edge { set key [list clock_to_output $pin $related $edge $side] }
        combinational { set key [list combinational $pin $related $edge $side] }
        min_clock_tree_path { set key [list clock_tree $pin $pin $edge early] }
        max_clock_tree_path { set key [list clock_tree $pin $pin $edge late] }
        min_pulse_width - minimum_period {
          # The chip checks these against its own clock, and no port path bears on them.
          set key ""
        }
        default { error "$file has a $type arc at $pin, which the check does not read" }
      }
      if {$key ne ""} {
        if {[string match *_constraint $reading]} {
          set value [table_value $template $rows 0.0]
        } else {
          set value [table_value $template $rows $capacitance]
        }
        # Arcs of both senses between two pins merge, as the flat timer's worst path does.
        if {[dict exists $arcs $key]} {
          set value [expr { [lindex $key 4] eq "early" ? min($value, [dict get $arcs $key]) : max($value, [dict get $arcs $key]) }]
        }
        dict set arcs $key $value
      }
      unset reading
    }
  }
  if {$cells != 1} {
    error "$file holds $cells cells, not one"
  }
  if {![dict size $arcs]} {
    error "$file holds no port arc"
  }
  return $arcs
}

# SIGN-OFF RUN
# The files that the run's session of the mode and corner timed: the netlist written beside its database, its
# parasitics and libraries, and the constraints as the timer held them, with the units they were written in.
proc signoff_session { run } {
  global mode
  set folder $run/timing/$mode/$::env(CORNER)
  set script $folder/sta.tcl
  if {![file readable $script]} {
    error "cannot read $script, so $run holds no $mode session at $::env(CORNER)"
  }
  set stream [open $script]
  set text [read $stream]
  close $stream
  set session [dict create constraints $folder/effective.sdc]
  foreach {name pattern} {
    database {\nset ::so::odb "([^"]+)"\n}
    parasitics {\nset ::so::spef "([^"]+)"\n}
    libraries {\nset ::so::libs \[list ([^\n]*)\]\n}
    units {\n\s*set_cmd_units ([^\n]+)\n}
  } {
    if {![regexp $pattern $text -> value]} {
      error "$script names no $name"
    }
    dict set session $name $value
  }
  dict set session netlist [file rootname [dict get $session database]].v
  foreach file [concat [dict get $session libraries] [dict get $session netlist] \
      [dict get $session parasitics] [dict get $session constraints]] {
    if {![file readable $file]} {
      error "cannot read $file, which $script timed"
    }
  }

  # The derates on every cell, which the next level applies to the model's delay arcs as well
  set stream [open [dict get $session constraints]]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_timing_derate ((?:-[a-z_]+ )*)-(early|late) ([0-9.]+)$} $line -> flags side value]} {
      continue
    }
    if {[llength [lsearch -all -inline -not -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]]} {
      error "cannot read the derate '$line' of [dict get $session constraints]"
    }
    if {![llength $flags] || "-cell_delay" in $flags} {
      dict set session derate $side $value
    }
  }
  close $stream
  if {![dict exists $session derate early] || ![dict exists $session derate late]} {
    error "[dict get $session constraints] sets no early and late derate on every cell"
  }
  return $session
}

# Sign-off's constraints without port delays, drivers and loads, which the model leaves to the chip, and
# without case analysis, since one model serves every mode. Derates and exceptions stay as sign-off set them.
proc model_constraints { session file } {
  set stream [open $file w]
  puts $stream "set held {set_case_analysis set_input_delay set_output_delay set_load set_driving_cell set_input_transition}"
  puts $stream {foreach command $held { rename $command held_$command; proc $command args {} }}
  puts $stream {set session_units [concat {*}[lmap quantity {time capacitance resistance} {
    list -$quantity [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity] }]]}
  puts $stream "set_cmd_units [dict get $session units]"
  puts $stream "source [file normalize [dict get $session constraints]]"
  puts $stream {set_cmd_units {*}$session_units}
  puts $stream {foreach command $held { rename $command {}; rename held_$command $command }}
  close $stream
}

# FLAT FIGURES
# The worst over the paths that the timer returns: setup as arrival less the capture clock's required time
# (the setup time, less its insertion delay), hold the other way round. Ends at output ports belong to the
# combinational class.
# The early clock arrival at the register of an end pin
proc capture_clock { pin } {
  set clocks [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] register clock pins"
  }
  set early [get_property [lindex $clocks 0] arrival_min_rise]
  if {![string is double -strict $early] || abs($early) > 1e20} {
    error "no clock arrives at [get_full_name [lindex $clocks 0]]"
  }
  return $early
}

proc input_checks { port clock } {
  global flat
  foreach edge {rise fall} {
    foreach {class side} {setup max hold min} {
      set worst ""
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      # A bound that ignores clock latency orders its ends by slack, not by the capture clock that the model
      # subtracts, so every end of such a bound is read.
      if {[llength [lsearch -all -inline -not [lmap end $ends { $end is_path_delay }] 0]]} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1]
      }
      foreach end $ends {
        if {[get_property [get_property $end endpoint] is_port]} {
          continue
        }
        set arrival [get_property $end arrival]
        if {[$end is_path_delay]} {
          # A bound that ignores clock latency (the resets) is a plain setup check to the model.
          set value [expr { $arrival - [capture_clock [get_property $end endpoint]] + [picoseconds [$end margin]] }]
        } else {
          set edge_time [picoseconds [$end target_clk_time]]
          set required [get_property $end required]
          set value [expr { $class eq "setup" ? $arrival - $required + $edge_time : $required - $arrival - $edge_time }]
        }
        set worst [expr { $worst eq "" ? $value : max($worst, $value) }]
      }
      if {$worst ne ""} {
        dict set flat [list $class [get_full_name $port] $clock $edge [expr { $class eq "setup" ? "late" : "early" }]] $worst
      }
    }
  }
}

set missed 0
if {[catch {
  foreach name {LEVEL MODEL CORNER WORK PARTITION_RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "the setting $name is missing"
    }
  }
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  if {![dict exists $class_patterns $level]} {
    error "LEVEL is $level, not one of [join [dict keys $class_patterns] {, }]"
  }
  if {![file readable $::env(MODEL)]} {
    error "cannot read $::env(MODEL)"
  }
  set model [read_model $::env(MODEL)]
  file mkdir $::env(WORK)
  set constraints [file normalize $::env(WORK)/model_ports.sdc]

  # FLAT SESSION
  # Each level is timed from the files that its own sign-off session of the mode and corner timed. The top
  # reads both levels' netlists and parasitics as the flat design does, so those must be the same files.
  set partition [signoff_session $::env(PARTITION_RUN)]
  if {$level eq "moab_pbuf"} {
    if {![info exists ::env(TOP_RUN)] || $::env(TOP_RUN) eq ""} {
      error "the setting TOP_RUN is missing"
    }
    set top [signoff_session $::env(TOP_RUN)]
    foreach {run session} [list $::env(TOP_RUN) $top $::env(PARTITION_RUN) $partition] {
      foreach {name file} [list netlist $run/layout/final.v parasitics $run/parasitics/$corner.spef] {
        if {[file normalize [dict get $session $name]] ne [file normalize $file]} {
          error "sign-off timed [dict get $session $name], where the flat design reads $file"
        }
      }
    }
    model_constraints $top $constraints
    set derate [dict get $top derate]
    set ::env(SDC) $constraints
    set ::env(MODE) $mode
    source [file join [file dirname [info script]] flat_design.tcl]
  } else {
    foreach library [dict get $partition libraries] {
      read_liberty $library
    }
    read_verilog [dict get $partition netlist]
    link_design $level
    read_spef [dict get $partition parasitics]
    report_parasitic_annotation -report_unannotated > $::env(WORK)/unannotated_drivers.txt
    set stream [open $::env(WORK)/unannotated_drivers.txt]
    set bare {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        set driver [get_pins $name]
        if {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] > 1
            && ![string match TIE* [get_property [$driver instance] ref_name]]} {
          lappend bare $name
        }
      }
    }
    close $stream
    if {[llength $bare]} {
      error "[llength $bare] loaded drivers have no parasitics, such as [join [lrange $bare 0 2] {, }]"
    }
    model_constraints $partition $constraints
    set derate [dict get $partition derate]
    set ::clock_tree_built 1
    source $constraints
    set_propagated_clock [all_clocks]
  }

  # CONSTRAINTS
  # Port paths are timed from ideal edges at the ports and without uncertainty, as the model counts them,
  # and with sign-off's derates. Every gate input switches alone, as in sign-off's timer.
  source [file join [file dirname [info script]] .. flow common layout_commands.tcl]
  ::layout::time_inputs_alone
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {![llength $clocks]} {
    error "the constraints define no clock"
  }
  # Each clock is timed alone from the ports, as the model counts it.
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set flat [dict create]

  # CLOCK TREE
  # The earliest and latest register clock arrival of each clock, by its edge at the registers
  foreach clock $clocks {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
    set edge ""
    set sections 0
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from edge]} {
        incr sections
      } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
        if {$edge eq "" || ![string is double -strict $early] || ![string is double -strict $late]} {
          error "cannot read the latency line '$line' of $clock"
        }
        foreach side {early late} value [list $early $late] {
          set key [list clock_tree $clock $clock $edge $side]
          if {[dict exists $flat $key]} {
            set value [expr { $side eq "early" ? min($value, [dict get $flat $key]) : max($value, [dict get $flat $key]) }]
          }
          dict set flat $key $value
        }
        set edge ""
      }
    }
    if {!$sections || $edge ne ""} {
      error "report_clock_latency gives no whole latency for $clock"
    }
  }

  # INPUT CHECKS
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      input_checks $port $clock
    }
    unset_input_delay -clock $clock $inputs
  }

  # CLOCK TO OUTPUT
  foreach clock $clocks {
    set_output_delay 0 -clock $clock -add_delay $outputs
  }
  foreach clock $clocks {
    foreach {side path} {late max early min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $outputs -path_delay $path \
            -group_path_count 1000000 -endpoint_path_count 1] {
          set port [get_full_name [get_property $end endpoint]]
          dict set flat [list clock_to_output $port $clock $edge $side] [get_property $end arrival]
        }
      }
    }
  }

  # COMBINATIONAL
  # The ports of the model's arcs, from inputs at time 0 of the first clock. A hold exception from the
  # inputs (the resets') would hide their early paths.
  set_input_delay 0 -clock [lindex $clocks 0] $inputs
  unset_path_exceptions -hold -from $inputs
  dict for {key value} $model {
    lassign $key type to from edge side
    if {$type ne "combinational"} {
      continue
    }
    set paths [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] \
        -path_delay [expr { $side eq "late" ? "max" : "min" }] -unconstrained -group_path_count 1 -endpoint_path_count 1]
    foreach end $paths {
      dict set flat $key [get_property $end arrival]
    }
  }

  # COMPARISON
  # Per class: arcs, arcs on one side only, arcs beyond the tolerance, and the most optimistic and the most
  # pessimistic arc as {optimism name model flat}.
  set summary [dict create]
  foreach class [dict keys [dict get $class_patterns $level]] {
    dict set summary $class [dict create arcs 0 absent 0 over 0 optimistic {} pessimistic {}]
  }
  set rows {}
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign $key type port related edge side
    set class [arc_class $type $port]
    set name "$type $side $port from $related ($edge)"
    dict with summary $class {
      incr arcs
    }
    if {![dict exists $model $key] || ![dict exists $flat $key]} {
      dict with summary $class {
        incr absent
      }
      set model_value [expr { [dict exists $model $key] ? [format %.2f [dict get $model $key]] : "none" }]
      set flat_value [expr { [dict exists $flat $key] ? [format %.2f [dict get $flat $key]] : "none" }]
      puts "one side only  $class: $name, model $model_value, flat $flat_value (ps)"
      lappend rows [join [list $class $type $side $port $related $edge $model_value "" $flat_value "" "" fail] \t]
      continue
    }
    # The model writer puts the derates into the setup and hold arcs alone. The chip's timer derates the
    # delay arcs of a macro as those of any cell, but takes its clock tree paths as written, so the delay
    # arcs are compared as derated by sign-off's cell derate and the rest as written.
    set written [dict get $model $key]
    set model_value $written
    if {$type in {clock_to_output combinational}} {
      set model_value [expr { $written * [dict get $derate $side] }]
    }
    set flat_value [dict get $flat $key]
    set difference [expr { $model_value - $flat_value }]
    set gain [optimism $type $side $model_value $flat_value]
    set verdict [expr { abs($difference) <= $tolerance_ps ? "pass" : "fail" }]
    if {$verdict eq "fail"} {
      dict with summary $class {
        incr over
      }
    }
    set arc [list $gain $name $model_value $flat_value]
    dict with summary $class {
      if {$gain > 0 && ($optimistic eq "" || $gain > [lindex $optimistic 0])} {
        set optimistic $arc
      }
      if {$gain < 0 && ($pessimistic eq "" || $gain < [lindex $pessimistic 0])} {
        set pessimistic $arc
      }
    }
    lappend rows [join [list $class $type $side $port $related $edge [format %.2f $written] [format %.2f $model_value] \
      [format %.2f $flat_value] [format %+.2f $difference] [format %+.2f $gain] $verdict] \t]
  }

  # REPORT
  set table {}
  set failed_classes 0
  dict for {class figures} $summary {
    dict with figures {
      set failed [expr { $arcs == 0 || $absent > 0 || $over > 0 }]
      incr missed [expr { $absent + $over + ($arcs == 0) }]
      incr failed_classes $failed
      set notes [list "$arcs arcs"]
      if {$arcs == 0} {
        lappend notes "none to compare"
      }
      if {$absent} {
        lappend notes "$absent on one side only"
      }
      if {$over} {
        lappend notes "$over beyond [format %g $tolerance_ps] ps"
      }
      puts [format "%-4s  model %s %s %-13s %s" [expr { $failed ? "FAIL" : "pass" }] $level $corner $class [join $notes {, }]]
      set row [list $level $corner $class $arcs $absent $over]
      foreach sense {optimistic pessimistic} {
        set arc [set $sense]
        if {$arc eq ""} {
          puts [format "      %-11s  none" $sense]
          lappend row none "" "" ""
          continue
        }
        lassign $arc gain name model_value flat_value
        set difference [expr { $model_value - $flat_value }]
        puts [format "      %-11s  %s  model %.2f ps, flat %.2f ps, difference %+.2f ps" $sense $name $model_value \
          $flat_value $difference]
        lappend row $name [format %.2f $model_value] [format %.2f $flat_value] [format %+.2f $difference]
      }
      lappend row $tolerance_ps [expr { $failed ? "fail" : "pass" }]
      lappend table [join $row \t]
    }
  }
  set classes [dict size $summary]
  puts [format "%-4s  model %s %s: %d of %d classes within %g ps" [expr { $failed_classes ? "FAIL" : "pass" }] $level \
    $corner [expr { $classes - $failed_classes }] $classes $tolerance_ps]

  set figures [open $::env(WORK)/timing_model_classes.tsv w]
  puts $figures [join {level corner class arcs one_side_only beyond_tolerance optimistic_arc optimistic_model_ps
    optimistic_flat_ps optimistic_difference_ps pessimistic_arc pessimistic_model_ps pessimistic_flat_ps
    pessimistic_difference_ps tolerance_ps verdict} \t]
  puts $figures [join $table \n]
  close $figures
  set figures [open $::env(WORK)/timing_model_arcs.tsv w]
  puts $figures "class\ttype\tside\tport\trelated\tedge\twritten_ps\tmodel_ps\tflat_ps\tdifference_ps\toptimism_ps\tverdict"
  puts $figures [join $rows \n]
  close $figures
} message]} {
  puts "cannot run: $message"
  exit 2
}
exit [expr { $missed ? 1 : 0 }]
