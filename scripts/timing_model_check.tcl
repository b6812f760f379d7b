# The top's Liberty model (MODEL) against flat timing of both levels at one corner. Every port arc of the
# model is read at zero input and clock slew and at the port's own load, which is how the flat session
# drives and loads the ports, and it must lie within TOLERANCE_PS of the flat figure. An arc on one side
# only is a miss as well.
# The partition's views, which the model takes in, are written from the layout's own extraction and not the
# sign-off's, and they put the arcs through the partition pins up to 34 ps from flat timing at SS (the lanes,
# and 11 ps on the scan chains). Ports whose paths stay in the top's own cells agree within 2.5 ps.
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 35.0}]

proc picoseconds { value } {
  return [expr { $value * 1e12 }]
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

# {class port clock edge side} -> ps, where class is setup, hold, clock_to_output or combinational, clock
# is the related pin, edge the port's transition and side late or early.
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
      set group [dict create related "" type "" early 0]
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
      switch -- [dict get $group type] {
        setup_rising { set key [list setup $pin $related $edge late] }
        hold_rising { set key [list hold $pin $related $edge early] }
        rising_edge { set key [list clock_to_output $pin $related $edge $side] }
        combinational { set key [list combinational $pin $related $edge $side] }
        default { set key "" }
      }
      if {$key ne ""} {
        if {[string match *_constraint $reading]} {
          set value [table_value $template $rows 0.0]
        } else {
          set value [table_value $template $rows $capacitance]
        }
        # Arcs of both senses between two ports merge, as the flat timer's worst path does.
        if {[dict exists $arcs $key]} {
          set value [expr { $side eq "early" ? min($value, [dict get $arcs $key]) : max($value, [dict get $arcs $key]) }]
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
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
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
  foreach name {MODEL CORNER WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "the setting $name is missing"
    }
  }
  if {![file readable $::env(MODEL)]} {
    error "cannot read $::env(MODEL)"
  }
  set model [read_model $::env(MODEL)]
  set model_sdc [expr {[info exists ::env(MODEL_SDC)] ? $::env(MODEL_SDC) :
    [file join [file dirname [info script]] .. constraints moab_pbuf model.sdc]}]
  if {![file readable $model_sdc]} {
    error "cannot read $model_sdc"
  }

  # CONSTRAINTS
  # The model's own constraints without port delays and loads, which the model leaves to the chip, and
  # without derates and uncertainty, which the chip applies to the model's arcs.
  file mkdir $::env(WORK)
  set constraints [file normalize $::env(WORK)/model_ports.sdc]
  set stream [open $constraints w]
  puts $stream "set held {set_input_delay set_output_delay set_load}"
  puts $stream {foreach command $held { rename $command held_$command; proc $command args {} }}
  puts $stream "source [file normalize $model_sdc]"
  puts $stream {foreach command $held { rename $command {}; rename held_$command $command }}
  close $stream
  set ::env(SDC) $constraints
  set ::env(MODE) model
  source [file join [file dirname [info script]] flat_design.tcl]
  unset_timing_derate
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
    lassign $key class to from edge side
    if {$class ne "combinational"} {
      continue
    }
    set paths [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] \
        -path_delay [expr { $side eq "late" ? "max" : "min" }] -unconstrained -group_path_count 1 -endpoint_path_count 1]
    foreach end $paths {
      dict set flat $key [get_property $end arrival]
    }
  }

  # COMPARISON
  set rows {}
  set worst [dict create]
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    lassign $key class port clock edge side
    set group "$class $side"
    if {![dict exists $worst $group]} {
      dict set worst $group [list 0.0 "" 0 0]
    }
    lassign [dict get $worst $group] largest where count absent
    incr count
    if {![dict exists $model $key] || ![dict exists $flat $key]} {
      incr absent
      incr missed
      set model_value [expr { [dict exists $model $key] ? [format %.2f [dict get $model $key]] : "none" }]
      set flat_value [expr { [dict exists $flat $key] ? [format %.2f [dict get $flat $key]] : "none" }]
      puts "FAIL  $class $side $port from $clock ($edge): model $model_value ps, flat $flat_value ps"
      lappend rows [join [list $class $side $port $clock $edge $model_value $flat_value "" fail] \t]
    } else {
      set difference [expr { [dict get $model $key] - [dict get $flat $key] }]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set where "$port from $clock ($edge)"
      }
      set verdict [expr { abs($difference) <= $tolerance_ps ? "pass" : "fail" }]
      if {$verdict eq "fail"} {
        incr missed
      }
      lappend rows [join [list $class $side $port $clock $edge [format %.2f [dict get $model $key]] \
        [format %.2f [dict get $flat $key]] [format %+.2f $difference] $verdict] \t]
    }
    dict set worst $group [list $largest $where $count $absent]
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] largest where count absent
    set failed [expr { abs($largest) > $tolerance_ps || $absent }]
    puts [format "%-4s  model %-2s %-23s %5d arcs  worst %+7.2f ps against %g  %s%s" \
      [expr { $failed ? "FAIL" : "pass" }] $::env(CORNER) $group $count $largest $tolerance_ps $where \
      [expr { $absent ? ", $absent on one side only" : "" }]]
  }
  set figures [open $::env(WORK)/timing_model_check.tsv w]
  puts $figures "class\tside\tport\trelated\tedge\tmodel_ps\tflat_ps\tdifference_ps\tverdict"
  puts $figures [join $rows \n]
  close $figures
} message]} {
  puts "cannot run: $message"
  exit 2
}
exit [expr { $missed ? 1 : 0 }]
