# Slack in ps, from the timer's own unit; empty where no path is timed
proc picoseconds { value } {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.3f [expr { [sta::time_ui_sta $value] * 1e12 }]]
}

# The worst setup and hold slack over the pins, each empty where no path is timed
proc pin_slacks { pins } {
  set worst {}
  foreach side {max min} {
    set slacks {}
    foreach pin $pins {
      set slack [picoseconds [get_property $pin slack_$side]]
      if {$slack ne ""} {
        lappend slacks $slack
      }
    }
    lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  }
  return $worst
}

if {[catch {
  # DESIGN
  # SESSION view reads the copies through the view that the top's sign-off session of the mode and corner
  # read, and SESSION flat through their netlists. Both take the port reference from the top's own registers.
  foreach name {SESSION TOP_RUN MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "the setting $name is missing"
    }
  }
  set session $::env(SESSION)
  set ::env(PARTITION_VIEW) ""
  if {$session eq "view"} {
    set signoff_session $::env(TOP_RUN)/timing/$::env(MODE)/$::env(CORNER)/sta.tcl
    if {![file readable $signoff_session]} {
      error "cannot read $signoff_session"
    }
    set stream [open $signoff_session]
    set text [read $stream]
    close $stream
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
      error "$signoff_session names no libraries"
    }
    set views [lsearch -all -inline -glob $libraries */pbuf_partition_*.lib]
    if {[llength $views] != 1} {
      error "$signoff_session names [llength $views] views of the partition"
    }
    set ::env(PARTITION_VIEW) [lindex $views 0]
  } elseif {$session ne "flat"} {
    error "the session is $session, not view or flat"
  }
  source [file join [file dirname [info script]] flat_design.tcl]
  puts "$session session of $mode $corner[expr {$view eq "" ? "" : ", the copies through $view"}]"

  # PARTITION INPUTS
  # Through the view, the slack is taken at the copy's own pin. Flat, it is the worst over the leaf pins that
  # the port's net drives inside the copy, which is the input buffer in most cases. Both tables are renamed
  # into place at the end, so that a session that stopped leaves none.
  set table [open $work/pins.tsv.part w]
  puts $table "session\tmode\tcorner\tcopy\tpin\tclock\tloads\tload_cells\tload_pins\tsetup_ps\thold_ps"
  set count 0
  foreach copy $copies {
    set inputs [get_pins $copy/* -filter "direction == input"]
    if {![llength $inputs]} {
      error "$copy has no input pins"
    }
    foreach input $inputs {
      set name [get_full_name $input]
      if {$session eq "view"} {
        set loads [list $input]
      } else {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
          error "no net $name inside $copy"
        }
        set loads {}
        foreach pin [get_pins -of_objects $net] {
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
          }
        }
      }
      set clock [expr {[llength $loads] && [sta::is_clock [lindex $loads 0]]}]
      set cells [lmap pin $loads { get_property [$pin instance] ref_name }]
      lassign [pin_slacks $loads] setup hold
      puts $table [join [list $session $mode $corner $copy [string range $name [string length $copy/] end] $clock \
        [llength $loads] [join $cells ,] [join [lmap pin $loads { get_full_name $pin }] ,] $setup $hold] \t]
      incr count
    }
  }
  close $table

  # PORT REFERENCE
  # The register that the port budgets count from, with its clock arrival midway between early and late
  if {![array exists ::flat::references]} {
    error "the constraints count no port budget from a register by at_mean_arrival"
  }
  set stream [open $work/references.tsv.part w]
  puts $stream "session\tmode\tcorner\tclock\tpin\tarrival_ps"
  foreach clock [lsort [array names ::flat::references]] {
    set pin $::flat::references($clock)
    set early [picoseconds [get_property $pin arrival_min_rise]]
    set late [picoseconds [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} {
      error "no clock arrives at the reference [get_full_name $pin]"
    }
    puts $stream [format "%s\t%s\t%s\t%s\t%s\t%.3f" $session $mode $corner $clock [get_full_name $pin] \
      [expr {($early + $late) / 2}]]
  }
  close $stream
  file rename -force $work/pins.tsv.part $work/pins.tsv
  file rename -force $work/references.tsv.part $work/references.tsv
  puts "wrote $session slacks of $count input pins of [llength $copies] copies, $mode $corner"
} message]} {
  puts "cannot run: $message"
  exit 2
}
