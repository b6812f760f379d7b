# Slack in ps, from the timer's own unit
proc picoseconds { value } {
  return [expr { [sta::time_ui_sta $value] * 1e12 }]
}

set missed 0
if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  # SLACK
  set rows {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
      error "no $check path is timed"
    }
    set worst [picoseconds $worst]
    set total [picoseconds [total_negative_slack -$side]]
    set failing [sta::endpoint_violation_count $side]
    if {$worst < 0} {
      incr missed
    }
    puts [format "%-4s  flat %-5s %-10s %-2s  WNS %9.1f ps  TNS %11.1f ps  %d endpoints failing" \
      [expr { $worst < 0 ? "FAIL" : "pass" }] $check $mode $corner $worst $total $failing]
    lappend rows [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%s" $mode $corner $check $worst $total $failing \
      [expr { $worst < 0 ? "fail" : "pass" }]]
  }

  # REPORTS
  # Figures for the summary, and the worst endpoints and paths for the runs record
  set figures [open $work/flat_timing.tsv w]
  puts $figures "mode\tcorner\tcheck\twns_ps\ttns_ps\tfailing_endpoints\tverdict"
  puts $figures [join $rows \n]
  close $figures
  report_checks -path_delay max -group_path_count 20 -format end > $work/setup_endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end > $work/hold_endpoints.txt
  report_checks -path_delay max -format full_clock -fields {slew capacitance fanout} > $work/setup_path.txt
  report_checks -path_delay min -format full_clock -fields {slew capacitance fanout} > $work/hold_path.txt
} message]} {
  puts "cannot run: $message"
  exit 2
}
exit [expr { $missed ? 1 : 0 }]
