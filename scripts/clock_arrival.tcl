# Registers on port paths at both levels must arrive within 30 ps of the clock's arrival target L. Port
# budgets count from the mean arrival at the clock's registers, and that mean is taken as L.
set window_ps 30.0

# Each copy's clk pin within 15 ps of its target (runs r4 and t07 reached 13.0 ps), and a lane's capturing copy
# at most 20 ps behind the launching one, the 20 ps that the partition's pt_out holds beyond the 0 ps that its
# pt_in counts on
set pin_bound_ps 15.0
set pair_bound_ps 20.0

proc picoseconds { value } {
  return [expr { [sta::time_ui_sta $value] * 1e12 }]
}

# Latency of the rising edge at a pin, midway between early and late
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [picoseconds [expr { ($early + $late) / 2 }]]
}

# Files a register's clock pin under its level: the partition copy that holds it, else the given top group.
# Paths that end at a clock gate's enable give the gate's clock pin, which is clocked early by design and
# belongs to no register.
proc file_register { pin top_group } {
  global registers
  if {![get_property $pin is_register_clock]} {
    return
  }
  set name [get_full_name $pin]
  set group [expr { [regexp {^(u_part_\d+)/} $name -> copy] ? $copy : $top_group }]
  dict set registers $group $name $pin
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

set missed 0
if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set registers [dict create]

  # TOP PORTS
  # Captures come from timed paths, which leaves out ports held by case analysis and the bounded reset and
  # crossing paths. Launches come from the fan-in of the outputs.
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[$end is_check] && ![$end is_path_delay]} {
      file_register [[$end target_clk_path] pin] "moab_pbuf ports"
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    file_register $pin "moab_pbuf ports"
  }

  # PARTITION PINS
  # Both sides of every partition pin but the clock and the test controls, which case analysis holds
  foreach copy $copies {
    set inputs {}
    foreach pin [get_pins $copy/* -filter "direction == input"] {
      if {[regsub {^.*/} [get_full_name $pin] {}] ni {clk test_mode scan_en}} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins $copy/* -filter "direction == output"]
    foreach side [list $inputs $outputs] {
      foreach end [find_timing_paths -through $side -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_check] && ![$end is_path_delay]} {
          file_register [[$end target_clk_path] pin] "moab_pbuf spine"
        }
      }
    }
    foreach pin [get_fanin -to [concat $inputs $outputs] -startpoints_only -flat] {
      file_register $pin "moab_pbuf spine"
    }
  }
  if {![dict size $registers]} {
    error "no port register was found"
  }

  # TARGETS
  set targets [dict create]
  foreach clock [all_clocks] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {[llength $pins]} {
      dict set targets [get_name $clock] [mean [lmap pin $pins { arrival $pin }]]
    }
  }

  # GROUPS
  # Each group is split by clock and judged against that clock's target.
  set rows {}
  set details [open $work/clock_arrival_registers.txt w]
  foreach group [lsort [dict keys $registers]] {
    set by_clock [dict create]
    dict for {name pin} [dict get $registers $group] {
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      if {[llength $clocks] != 1} {
        error "$name is clocked by [expr { [llength $clocks] ? [join $clocks {, }] : {no clock} }]"
      }
      dict lappend by_clock [lindex $clocks 0] [list [arrival $pin] $name]
    }
    dict for {clock entries} $by_clock {
      set target [dict get $targets $clock]
      set times [lmap entry $entries { lindex $entry 0 }]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set worst [expr { max($latest - $target, $target - $earliest) }]
      if {$worst > $window_ps} {
        incr missed
      }
      puts [format "%-4s  %-16s %-7s %5d registers  insertion %7.1f to %7.1f ps, mean %7.1f  skew %6.1f ps  worst %6.1f ps from L %7.1f" \
        [expr { $worst <= $window_ps ? "pass" : "FAIL" }] $group $clock [llength $times] $earliest $latest \
        [mean $times] [expr { $latest - $earliest }] $worst $target]
      lappend rows [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%g\t%s" $mode $corner $group \
        $clock [llength $times] $earliest [mean $times] $latest [expr { $latest - $earliest }] $worst $target \
        $window_ps [expr { $worst <= $window_ps ? "pass" : "fail" }]]
      set ranked [lsort -real -decreasing -index 0 [lmap entry $entries {
        list [expr { abs([lindex $entry 0] - $target) }] {*}$entry
      }]]
      foreach entry [lrange $ranked 0 9] {
        lassign $entry offset time name
        puts $details [format "%s\t%s\t%.1f\t%+.1f\t%s" $group $clock $time [expr { $time - $target }] $name]
      }
    }
  }
  close $details

  # PARTITION CLOCK PINS
  # The top's tree must reach each copy's clk pin at L less the partition's own insertion delay, measured
  # here from the pin to the copy's port registers. The pin's arrival is taken at the first cell inside it.
  set pin_rows {}
  set pin_arrivals [dict create]
  set target [dict get $targets clk]
  foreach copy $copies {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $copy/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      error "the clk net of $copy reaches no cell"
    }
    if {![dict exists $registers $copy]} {
      error "no port register was found in $copy"
    }
    set pin_arrival [tcl::mathfunc::min {*}[lmap pin $loads { arrival $pin }]]
    set insertion [expr { [mean [lmap pin [dict values [dict get $registers $copy]] { arrival $pin }]] - $pin_arrival }]
    set offset [expr { $pin_arrival - ($target - $insertion) }]
    if {abs($offset) > $window_ps} {
      incr missed
    }
    puts [format "%-4s  %-16s clk pin %7.1f ps  partition insertion %7.1f ps  pin target %7.1f ps  off by %+6.1f ps" \
      [expr { abs($offset) <= $window_ps ? "pass" : "FAIL" }] $copy $pin_arrival $insertion \
      [expr { $target - $insertion }] $offset]
    set bound_met [expr { abs($offset) <= $pin_bound_ps }]
    if {!$bound_met} {
      incr missed
    }
    puts [format "%-4s  %-16s pin bound  off by %+6.1f ps  within %g ps" [expr { $bound_met ? "pass" : "FAIL" }] $copy \
      $offset $pin_bound_ps]
    lappend pin_rows [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%+.1f\t%g\t%s\t%g\t%s" $mode $corner $copy $pin_arrival \
      $insertion [expr { $target - $insertion }] $offset $window_ps [expr { abs($offset) <= $window_ps ? "pass" : "fail" }] \
      $pin_bound_ps [expr { $bound_met ? "pass" : "fail" }]]
    dict set pin_arrivals $copy $pin_arrival
  }

  # LANES
  # A lane is a top net that joins one copy's output straight to another copy's input. Its hold is budgeted
  # inside the partition, and a capturing copy clocked later than the launching one uses up that budget. The
  # bound is one-sided because an early capture costs only setup, of which the lane keeps 130 ps spare.
  set lanes [dict create]
  foreach copy $copies {
    foreach pin [get_pins $copy/* -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[regexp {^(u_part_\d+)/[^/]+$} [get_full_name $load] -> other] && $other ne $copy} {
            dict incr lanes [list $copy $other]
          }
        }
      }
    }
  }
  if {![dict size $lanes]} {
    error "no copy drives another copy's input straight"
  }
  set pair_rows {}
  foreach pair [lsort -dictionary [dict keys $lanes]] {
    lassign $pair upstream downstream
    set difference [expr { [dict get $pin_arrivals $downstream] - [dict get $pin_arrivals $upstream] }]
    set bound_met [expr { $difference <= $pair_bound_ps }]
    if {!$bound_met} {
      incr missed
    }
    puts [format "%-4s  %-16s %4d lanes from %-9s clk pin later by %+6.1f ps  at most %g ps" \
      [expr { $bound_met ? "pass" : "FAIL" }] $downstream [dict get $lanes $pair] $upstream $difference $pair_bound_ps]
    lappend pair_rows [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%+.1f\t%g\t%s" $mode $corner $upstream $downstream \
      [dict get $lanes $pair] [dict get $pin_arrivals $upstream] [dict get $pin_arrivals $downstream] $difference \
      $pair_bound_ps [expr { $bound_met ? "pass" : "fail" }]]
  }

  # REPORTS
  set figures [open $work/clock_arrival.tsv w]
  puts $figures "mode\tcorner\tgroup\tclock\tregisters\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\tworst_from_target_ps\ttarget_ps\tlimit_ps\tverdict"
  puts $figures [join $rows \n]
  close $figures
  set figures [open $work/partition_clock_pins.tsv w]
  puts $figures "mode\tcorner\tcopy\tpin_arrival_ps\tinsertion_ps\tpin_target_ps\toffset_ps\tlimit_ps\tverdict\tbound_ps\tbound_verdict"
  puts $figures [join $pin_rows \n]
  close $figures
  set figures [open $work/partition_clock_pairs.tsv w]
  puts $figures "mode\tcorner\tupstream\tdownstream\tlanes\tupstream_pin_ps\tdownstream_pin_ps\tdifference_ps\tlimit_ps\tverdict"
  puts $figures [join $pair_rows \n]
  close $figures
} message]} {
  puts "cannot run: $message"
  exit 2
}
exit [expr { $missed ? 1 : 0 }]
