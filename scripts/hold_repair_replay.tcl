# A hook for a replay of the top's global-route step (make hold-repair-replay), given as the step's
# PRE_GLOBAL_ROUTE_TCL. It wraps the flow's timing repair so that the hold slack of every endpoint is written
# before the repair and after it, at both corners, with the hold buffers on the worst fast-corner path. The
# repair itself runs unchanged, so the replay's database equals the layout's own (the step's log prints its
# checksum).
#
# REPLAY_DIR takes slack_before.tsv and slack_after.tsv. With REPLAY_SPLIT=1 the repair runs as two calls
# instead, setup then hold, with slack_between.tsv written between them; that database is no longer the
# layout's own, but it shows what the hold repair alone found and did.

# The level's own hook of the step, if it has one, runs first.
if { [info exists ::env(REPLAY_PRE_HOOK)] && $::env(REPLAY_PRE_HOOK) ne "" } {
  source $::env(REPLAY_PRE_HOOK)
}

# Register data pins, the partitions' inputs and the output ports, each once: the register pins may hold
# the partitions' inputs already.
proc ::replay_endpoints {} {
  set found [dict create]
  foreach pin [concat [all_registers -data_pins] [get_pins -quiet u_part_*/*] [all_outputs]] {
    if { [get_property $pin direction] ne "input" && [get_property $pin direction] ne "output" } {
      continue
    }
    if { [string match u_part_*/* [get_full_name $pin]] &&
         ([get_property $pin direction] ne "input" || [get_property $pin is_clock]) } {
      continue
    }
    dict set found [get_full_name $pin] $pin
  }
  return [dict values $found]
}

proc ::replay_dump { tag } {
  set file $::env(REPLAY_DIR)/slack_$tag.tsv
  set out [open $file w]
  puts $out "endpoint\tfast_slack_ps\tslow_slack_ps\thold_buffers\tstartpoint"
  set count 0
  foreach pin [::replay_endpoints] {
    set fast [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
    set slow [lindex [find_timing_paths -path_delay min -to $pin -corner slow] 0]
    if { $fast eq "" || $slow eq "" } {
      continue
    }
    set buffers {}
    foreach point [get_property $fast points] {
      set name [get_full_name [get_property $point pin]]
      if { [regexp {^(hold[0-9]+)/} $name -> buffer] } {
        lappend buffers $buffer
      }
    }
    set buffers [lsort -unique $buffers]
    puts $out [format "%s\t%.3f\t%.3f\t%s\t%s" [get_full_name $pin] [get_property $fast slack] \
      [get_property $slow slack] [expr { [llength $buffers] ? [join $buffers ,] : "-" }] \
      [get_full_name [get_property $fast startpoint]]]
    incr count
  }
  close $out
  if { $count == 0 } {
    utl::error FLW 991 "replay: no timed hold endpoint for $file"
  }
  utl::info FLW 990 "replay: $count endpoints in $file"
}

# REPLAY_WRAP names a hook that changes the repair itself (make hold-repair-replay REPLAY_PADDING=0); it wraps
# the flow's helper before this script does.
if { [info exists ::env(REPLAY_WRAP)] && $::env(REPLAY_WRAP) ne "" } {
  source $::env(REPLAY_WRAP)
}

if { [info commands ::replay_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::replay_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::replay_dump before
    if { [info exists ::env(REPLAY_SPLIT)] && $::env(REPLAY_SPLIT) == 1 } {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
      ::replay_dump between
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    } else {
      ::replay_repair_timing_helper {*}$args
    }
    ::replay_dump after
  }
}
