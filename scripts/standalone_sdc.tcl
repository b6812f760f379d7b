# A level's constraints for one mode and corner as plain numbers. The mode's SDC is read on the routed layout
# with its sign-off parasitics, and every port delay that counts from a reference register's clock arrival is
# written against the clock port instead, with that arrival added in. With STANDALONE set, the session reads
# that file in place of the mode's SDC, and the slack of every port must come out as it did.
foreach name {LEVEL MODE CORNER LAYOUT PARASITICS SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is missing"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set names {
  AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
}
foreach vt {RVT LVT SLVT} {
  foreach name $names {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
  }
}
foreach library [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
  read_liberty $library
}

# LAYOUT
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)

proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}

proc write_slacks { file slacks } {
  set stream [open $file w]
  puts $stream "port\tslack_max_rise\tslack_max_fall\tslack_min_rise\tslack_min_fall"
  dict for {port values} $slacks {
    puts $stream [join [concat [list $port] [dict values $values]] \t]
  }
  close $stream
}

# {count change port}: the largest change of any port's slack against a table of write_slacks
proc slack_change { file slacks } {
  set expected [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set expected [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  if {[dict size $slacks] != [dict size $expected]} {
    error "[dict size $slacks] ports against [dict size $expected] in $file"
  }
  set worst 0.0
  set where ""
  dict for {port values} $slacks {
    if {![dict exists $expected $port]} {
      error "$port is not in $file"
    }
    foreach now [dict values $values] before [dict get $expected $port] {
      set timed [expr { [string is double -strict $now] && abs($now) < 1e20 }]
      if {$timed != ([string is double -strict $before] && abs($before) < 1e20)} {
        error "$port: slack $now against $before"
      }
      if {$timed && abs($now - $before) > abs($worst)} {
        set worst [expr { $now - $before }]
        set where $port
      }
    }
  }
  return [list [dict size $slacks] $worst $where]
}

# STANDALONE CHECK
# Both sides are timed without the credit for the clock path that a port's register shares with the
# reference register, since only that credit can differ.
if {[info exists ::env(STANDALONE)]} {
  set text [read [set stream [open $::env(STANDALONE)]]]
  close $stream
  foreach word {source proc at_mean_arrival mean_clock_arrival reference_pin expr clk_period} {
    if {[regexp "\\m$word\\M" $text]} {
      error "$::env(STANDALONE) still holds '$word'"
    }
  }
  read_sdc $::env(STANDALONE)
  set ::sta_crpr_enabled 0
  lassign [slack_change $::env(SLACKS) [port_slacks]] count worst where
  set ::sta_crpr_enabled 1
  lassign [slack_change $::env(SLACKS).crpr [port_slacks]] count credit credit_where
  # Slacks are compared to a hundredth of a picosecond, as the file's four digits allow.
  set verdict [expr { abs($worst) <= 0.01 ? "pass" : "FAIL" }]
  puts [format "%s  standalone sdc %s %s %s: %d ports, largest slack change %+.4f ps%s" $verdict $level \
    $::env(MODE) $corner $count $worst [expr { $where eq "" ? "" : " ($where)" }]]
  puts [format "      with the common clock path credit, which a number can't carry: %+.2f ps%s" $credit \
    [expr { $credit_where eq "" ? "" : " ($credit_where)" }]]
  exit [expr { $verdict eq "pass" ? 0 : 1 }]
}

# CONSTRAINTS
# The layout is final, so port budgets count from the built tree's mean arrival.
foreach name {OUT PROJECT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is missing"
  }
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set ::sta_crpr_enabled 0
write_slacks $::env(SLACKS) [port_slacks]
set ::sta_crpr_enabled 1
write_slacks $::env(SLACKS).crpr [port_slacks]

# NUMBERS
# An input delay adds the reference pin's arrival on its own side, late for -max and early for -min. An
# output delay is a required time, which the capture side takes from the other side.
set written $::env(OUT).written
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set out [open $::env(OUT) w]
set replaced 0
set output_arrivals [dict create]
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
      command kind value middle pin rest]} {
    set side [expr { [regexp {(^| )-min( |$)} $middle] ? "min" : "max" }]
    if {![regexp {(^| )-(min|max)( |$)} $middle]} {
      error "a port delay names neither -min nor -max: $line"
    }
    if {$kind eq "output"} {
      set side [expr { $side eq "max" ? "min" : "max" }]
    }
    set edge [expr { [regexp {(^| )-clock_fall( |$)} $middle] ? "fall" : "rise" }]
    set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "no clock arrives at the reference pin $pin"
    }
    set value [expr { $kind eq "input" ? $value + $arrival : $value - $arrival }]
    if {$kind eq "output" && $side eq "min" && [regexp {\[get_ports \{([^\}]+)\}\]} $rest -> port]} {
      dict set output_arrivals $port $arrival
    }
    puts $out "$command [format %.4f $value] $middle $rest"
    incr replaced
  } elseif {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  } else {
    puts $out $line
  }
}

# BOUNDS THAT IGNORE CLOCK LATENCY
# Such a bound from an input to an output port takes the output's delay without the reference pin's arrival,
# which the number above now holds. Each of those paths gets the bound less that arrival, from and to its own
# ports, which takes precedence over the bound from the input alone.
set bounded 0
foreach command [split [string map [list "\\\n" ""] [join $lines \n]] \n] {
  if {![regexp {^set_max_delay } $command] || ![regexp {(^| )-ignore_clock_latency( |$)} $command]} {
    continue
  }
  if {[regexp {(^| )-(to|through|rise_to|fall_to|rise_from|fall_from)( |$)} $command]} {
    continue
  }
  if {![regexp {\s(\S+)\s*$} $command -> bound] || ![string is double -strict $bound]} {
    error "a bound that ignores clock latency has no value: $command"
  }
  foreach {match input} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
    foreach end [get_fanout -from [get_ports $input] -endpoints_only -flat] {
      set port [get_full_name $end]
      if {[dict exists $output_arrivals $port]} {
        puts $out [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
          $input $port [expr { $bound - [dict get $output_arrivals $port] }]]
        incr bounded
      }
    }
  }
}
close $out
file delete $written
puts "wrote $::env(OUT): $replaced port delays counted from the clock ports, $bounded bounds to outputs"
