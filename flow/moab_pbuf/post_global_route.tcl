# HOLD BUFFER TRIM (trial t07; off unless HOLD_BUFFER_TRIM is 1)
# At global route the flow's hold repair gives buffers to many paths that meet its margin at both corners
# just before it runs: in a replay of run r4's step (make hold-repair-replay), 1,605 of the 2,379 buffers
# that it added lie only on such paths, and the 117 read-return registers that it buffered, whose paths
# hold no cell, went from 10.8 to 47.2 ps to 61.7 to 67.8 ps (runs/t07_hold_repair_replay.rst). This step
# takes out each hold buffer whose removal keeps every path through it at the margin or more at both
# corners (more on scan shift paths), highest slack first, and times the layout again after each removal.
# It adds nothing and touches no other cell.
if { [info exists ::env(HOLD_BUFFER_TRIM)] && $::env(HOLD_BUFFER_TRIM) == 1 } {
  # Slack that a removal must leave, in ps: the repair's margin and a guard for the wire that the merged
  # net gains and the slew that the driver sees. Scan shift paths keep more. From global route to sign-off,
  # hold slack into a scan input (SI) fell by up to 20.6 ps in run r4 and 21.7 ps in trial e1 of t07, nearly
  # all on chain links from the spine's gated registers, while every other endpoint within 40 ps fell by
  # 10.7 ps at most (runs/t07_hold_repair_replay.rst). A buffer whose fanout reaches a scan input keeps
  # 24 ps: the worst of those falls and a guard of 2.3 ps.
  set trim_margin [expr { $::env(HOLD_SLACK_MARGIN) + 2.0 }]
  set trim_scan_margin 24.0

  # Worst hold slack through a buffer at one corner, and the buffer's own delay on that path, in ps
  proc trim_path { buffer corner } {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $buffer/A] -corner $corner] 0]
    if { $path eq "" } {
      return ""
    }
    set in ""
    set out ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if { $name eq "$buffer/A" } {
        set in [get_property $point arrival]
      } elseif { $name eq "$buffer/Y" } {
        set out [get_property $point arrival]
      }
    }
    if { $in eq "" || $out eq "" } {
      utl::error FLW 931 "The worst $corner hold path through $buffer does not pass its pins A and Y."
    }
    return [list [get_property $path slack] [expr { $out - $in }]]
  }

  proc worst_hold { corner } {
    set path [lindex [find_timing_paths -path_delay min -corner $corner] 0]
    return [get_property $path slack]
  }

  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      lappend buffers [$inst getName]
    }
  }
  if { [llength $buffers] == 0 } {
    utl::error FLW 932 "No hold buffer is named hold<N>; the trim has nothing to read."
  }
  estimate_parasitics -global_routing
  set before_fast [worst_hold fast]
  set before_slow [worst_hold slow]

  # Highest slack first, so that of a chain the buffers with the most in hand go first.
  set ranked {}
  foreach buffer $buffers {
    set fast [trim_path $buffer fast]
    if { $fast ne "" } {
      lappend ranked [list $buffer [lindex $fast 0]]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  global_route -start_incremental
  set removed 0
  foreach entry $ranked {
    set buffer [lindex $entry 0]
    set keep 0
    set need $trim_margin
    foreach pin [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
      if { [string match */SI [get_full_name $pin]] } {
        set need $trim_scan_margin
        break
      }
    }
    foreach corner {fast slow} {
      set found [trim_path $buffer $corner]
      if { $found eq "" } {
        set keep 1
        break
      }
      lassign $found slack delay
      if { $slack - $delay < $need } {
        set keep 1
        break
      }
    }
    if { $keep } {
      continue
    }
    set inst [get_cells $buffer]
    if { [llength $inst] != 1 } {
      utl::error FLW 933 "Hold buffer $buffer is not one instance."
    }
    remove_buffers $inst
    incr removed
    estimate_parasitics -global_routing
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  set after_fast [worst_hold fast]
  set after_slow [worst_hold slow]
  utl::info FLW 934 [format "Hold buffer trim: %d of %d hold buffers removed; worst hold %.2f ps fast and %.2f ps slow before, %.2f and %.2f after." \
    $removed [llength $buffers] $before_fast $before_slow $after_fast $after_slow]
  if { $after_fast < min($before_fast, $::env(HOLD_SLACK_MARGIN)) - 0.5 || $after_slow < min($before_slow, $::env(HOLD_SLACK_MARGIN)) - 0.5 } {
    utl::error FLW 935 "The hold buffer trim left worse hold than it found."
  }
}
