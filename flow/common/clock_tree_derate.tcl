# The timing model takes the derates into its setup and hold arcs but writes its clock tree paths without
# them, while sign-off and flat timing derate the clock tree like any other path. Each written view is
# rewritten so that the latest register's path carries the late derate and the earliest's the early one.
proc derate_clock_tree_paths { path early late } {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source

  set factor ""
  set scaled 0
  set output {}
  foreach line $lines {
    if { [regexp {^\s*timing\(\)\s*\{} $line] } {
      set factor ""
    } elseif { [regexp {^\s*timing_type\s*:\s*max_clock_tree_path\s*;} $line] } {
      set factor $late
    } elseif { [regexp {^\s*timing_type\s*:\s*min_clock_tree_path\s*;} $line] } {
      set factor $early
    } elseif { $factor != "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] } {
      set values [lmap value [split $numbers ,] { format %.6g [expr { $value * $factor }] }]
      set line "$head[join $values ,]$tail"
      incr scaled
    } elseif { $factor != "" && [regexp {values\(} $line] } {
      utl::error FLW 863 "$path: a clock tree path table spans several lines: $line"
    }
    lappend output $line
  }
  if { $scaled == 0 } {
    utl::error FLW 861 "$path has no clock tree path to derate."
  }

  set target [open $path w]
  puts -nonewline $target [join $output "\n"]
  close $target
  utl::info FLW 862 "$path: $scaled clock tree path tables derated by $early and $late."
}
