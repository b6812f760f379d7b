# SETTINGS
# SESSION is layout (the top alone, each partition through its timing view) or flat (both levels' sign-off
# netlists and parasitics through flat_design.tcl). LEVEL pbuf_partition times the partition alone in a layout
# session. CHECKOUT is the tree whose constraints are read, MODE and CORNER pick them and the libraries, and
# WORK takes this session's files.
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "the setting $name is missing"
  }
  return $default
}

proc readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return [file normalize $file]
}

set session [setting SESSION]
if { $session ni {layout flat} } {
  error "SESSION is $session, not layout or flat"
}
set level [setting LEVEL moab_pbuf]
if { $level ni {moab_pbuf pbuf_partition} } {
  error "LEVEL is $level, not moab_pbuf or pbuf_partition"
}
if { $level ne "moab_pbuf" && $session ne "layout" } {
  error "LEVEL $level needs a layout session"
}
set checkout [readable [setting CHECKOUT]]
set mode [setting MODE]
set corner [setting CORNER]
set work [file normalize [setting WORK]]
file mkdir $work
set kit [setting FLOW_HOME]/platforms/asap7/lib/NLDM

# TASKS
set trace_buffers [expr { [setting BUFFERS 0] eq "1" }]
set assign_classes [expr { [setting ASSIGN 0] eq "1" }]
set trace_pins [expr { [setting PINS 0] eq "1" }]
set classes_file [expr { [info exists ::env(CLASSES)] && $::env(CLASSES) ne "" ? [readable $::env(CLASSES)] : "" }]
set paths_file [expr { [info exists ::env(PATHS)] && $::env(PATHS) ni {"" self} ? [readable $::env(PATHS)] : [setting PATHS -] }]
set trace_fanout [expr { [setting FANOUT 0] eq "1" }]
set trace_inputs [expr { [setting INPUTS 0] eq "1" }]
set list_endpoints [expr { $session eq "layout" || [setting ENDPOINTS 0] eq "1" }]

proc picoseconds { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc ui_picoseconds { value } {
  return [expr { [sta::time_ui_sta $value] * 1e12 }]
}

proc name { object } {
  return [get_full_name $object]
}

proc table { file header rows } {
  set stream [open $file w]
  puts $stream [join $header \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

proc read_table { file } {
  set stream [open $file]
  set header [split [gets $stream] \t]
  set rows {}
  while { [gets $stream line] >= 0 } {
    set values [split $line \t]
    if { [llength $values] != [llength $header] } {
      error "$file: a row of [llength $values] fields under a header of [llength $header]: $line"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $stream
  return $rows
}

# REFERENCE PINS
# Port budgets count from one register of each clock, which the sign-off helper picks from the arrivals of
# the session that sources it. The router, a flat design and the OpenSTA of sign-off each pick another one,
# so REFERENCE_SDC names a written SDC whose -reference_pin of each clock is used in place of the pick. The
# helper defines its procs whenever an SDC sources it, so the pick is replaced right after each such source.
proc reference_pins { file } {
  set pins [dict create]
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} \
        $line -> direction clock pin] } {
      if { [dict exists $pins $clock] && [dict get $pins $clock] ne $pin } {
        error "$file names two reference pins for $clock"
      }
      dict set pins $clock $pin
    }
  }
  close $stream
  if { ![dict size $pins] } {
    error "$file names no reference pin"
  }
  return $pins
}

proc source_constraints { sdc } {
  set ::clock_tree_built 1
  if { [info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne "" } {
    set ::reference_pins [reference_pins [readable $::env(REFERENCE_SDC)]]
    puts "reference pins from $::env(REFERENCE_SDC): $::reference_pins"
    rename ::source ::plain_source
    proc ::source { args } {
      set result [uplevel 1 [list ::plain_source {*}$args]]
      if { [llength [info commands ::at_mean_arrival]] } {
        proc ::at_mean_arrival { clock } {
          if { ![dict exists $::reference_pins $clock] } {
            error "no reference pin for $clock"
          }
          return [list -clock $clock -reference_pin [get_pins [dict get $::reference_pins $clock]]]
        }
      }
      return $result
    }
    set status [catch { uplevel #0 [list source $sdc] } message options]
    rename ::source {}
    rename ::plain_source ::source
    if { $status } {
      return -options $options $message
    }
  } else {
    uplevel #0 [list source $sdc]
  }
}

# LIBRARIES
# signoff: the kit's cells as sign-off reads them, the clock gate's SEQ libraries without the when condition
# of its GCLK arcs, and the SRAMs. layout: the files of the flow's fast or slow corner as they are.
proc read_cell_libraries { kit corner set work } {
  foreach vt {R L SL} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    set sequential $kit/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    if { $set eq "signoff" } {
      set source [open $sequential]
      set sequential $work/asap7sc7p5t_SEQ_${vt}VT_${corner}.lib
      set copy [open $sequential w]
      set dropped 0
      while { [gets $source line] >= 0 } {
        if { [string trim $line] eq {when : "(ENA) + (!ENA * SE)";} } {
          incr dropped
          continue
        }
        puts $copy $line
      }
      close $source
      close $copy
      if { $dropped == 0 } {
        error "the clock gates of the $vt $corner library have no conditional arc to take out"
      }
    }
    read_liberty $sequential
  }
  if { $set eq "signoff" } {
    read_liberty $kit/fakeram_256x64.lib
    read_liberty $kit/fakeram7_128x64.lib
  }
}

# PARTITIONS
proc partition_copies {} {
  set copies [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == pbuf_partition"] { name $cell }]]
  if { $copies ne {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7} } {
    error "the partition copies are [expr {[llength $copies] ? [join $copies {, }] : {missing}}], not u_part_0 to u_part_7"
  }
  return $copies
}

# u_part_N/port[bit] -> u_part_N port
proc partition_pin { pin } {
  if { [regexp {^(u_part_[0-7])/([A-Za-z_]+)(\[[0-9]+\])?$} $pin -> copy port] } {
    return [list $copy $port]
  }
  return {}
}

# copy of a leaf or partition pin
proc copy_of { pin } {
  if { [regexp {^(u_part_[0-7])/} $pin -> copy] } {
    return $copy
  }
  return ""
}

# CLASSES
# A path's class follows from where it starts and ends. In a layout session a partition's pins are the
# start and end points of the paths that leave or enter it. Scan and test come first, so that a shift path
# in the register domain counts as scan, and a path that no rule names stops the session.
set scan_ports {scan_in scan_out scan_en scan_reg_en test_mode mbist_en mbist_done mbist_fail}
set scan_partition_pins {scan_in scan_out scan_en test_mode mbist_en mbist_done mbist_fail}

proc port_base { pin } {
  regsub {\[[0-9]+\]$} $pin {} base
  return $base
}

proc end_kind { pin } {
  if { $::level eq "pbuf_partition" } {
    return [partition_end $pin]
  }
  if { [llength [partition_pin $pin]] } {
    return partition
  }
  if { [string first / $pin] < 0 } {
    return port
  }
  return register
}

proc classify { start end launch capture } {
  set start_partition [partition_pin $start]
  set end_partition [partition_pin $end]
  set start_port [expr { [string first / $start] < 0 ? [port_base $start] : "" }]
  set end_port [expr { [string first / $end] < 0 ? [port_base $end] : "" }]
  set end_cell_pin [expr { [end_kind $end] eq "register" ? [lindex [split $end /] end] : "" }]

  if { $end_cell_pin in {SI SE} || $start_port in $::scan_ports || $end_port in $::scan_ports
       || [lindex $start_partition 1] in $::scan_partition_pins || [lindex $end_partition 1] in $::scan_partition_pins } {
    return scan_test
  }
  if { "reg_clk" in [list $launch $capture] } {
    return register_port
  }
  if { [lindex $start_partition 1] eq "pt_out" } {
    return lanes_out
  }
  switch -glob -- [lindex $end_partition 1] {
    pt_in { return lanes }
    wcmd_* { return write }
    rcmd_* { return read_request }
    rst_n { return partition_reset }
  }
  if { [string match rret_* [lindex $start_partition 1]] || [string match refill_* [lindex $start_partition 1]] } {
    return read_return
  }
  if { $launch eq "clk" && $capture eq "clk" && ![llength $start_partition] && ![llength $end_partition] } {
    return spine
  }
  error "no class for the path from $start ($launch) to $end ($capture)"
}

# In the partition alone the classes follow the port that starts the path, then where it ends. The lanes come
# first, so that a lane into an SRAM counts as a lane.
set partition_scan_ports {scan_in scan_out scan_en test_mode mbist_en mbist_done mbist_fail}
set sram_cells {}

proc partition_end { pin } {
  if { [string first / $pin] < 0 } {
    return [expr { [port_base $pin] in $::partition_scan_ports ? "scan" : "output" }]
  }
  set cell_pin [lindex [split $pin /] end]
  if { [file dirname $pin] in $::sram_cells } {
    return sram
  }
  if { $cell_pin in {SI SE} } {
    return scan
  }
  if { $cell_pin eq "ENA" } {
    return clock_gate
  }
  return register
}

proc classify_partition { start end launch capture } {
  set start_port [expr { [string first / $start] < 0 ? [port_base $start] : "" }]
  set end_kind [partition_end $end]
  if { $end_kind eq "scan" || $start_port in $::partition_scan_ports } {
    return scan_test
  }
  switch -glob -- $start_port {
    pt_in { return lanes }
    wcmd_* { return write }
    rcmd_* { return read_request }
    rst_n { return reset }
    "" {}
    default { error "no class for the path from $start ($launch) to $end ($capture)" }
  }
  switch -- $end_kind {
    sram { return sram_inputs }
    output { return outputs }
    register - clock_gate {
      if { $launch eq "clk" && $capture eq "clk" } {
        return internal
      }
    }
  }
  error "no class for the path from $start ($launch) to $end ($capture)"
}

proc path_class { start end launch capture } {
  if { $::level eq "pbuf_partition" } {
    return [classify_partition $start $end $launch $capture]
  }
  return [classify $start $end $launch $capture]
}

# kind of endpoint, for fanouts of several kinds
proc end_group { pin } {
  if { $::level eq "pbuf_partition" } {
    return [partition_end $pin]
  }
  set partition [partition_pin $pin]
  if { [llength $partition] } {
    set port [lindex $partition 1]
    if { $port in $::scan_partition_pins } {
      return scan
    }
    regsub {_.*$} $port {} family
    return $family
  }
  if { [string first / $pin] < 0 } {
    return [expr { [port_base $pin] in $::scan_ports ? "scan" : "output" }]
  }
  return [expr { [lindex [split $pin /] end] in {SI SE} ? "scan" : "register" }]
}

# PATHS
proc worst_hold { args } {
  return [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
}

proc path_pins { path_end } {
  return [lmap point [get_property $path_end points] { name [$point pin] }]
}

proc hold_buffer { pin } {
  return [regexp {^hold[0-9]+/} $pin]
}

# Arguments that find the same path again in a layout or a flat session: the start register or port, the
# partition pins that it crosses, its first hold buffer and, at the top, its endpoint. The buffer is left out
# where it drives a partition pin, because two -through lists on one net find no path.
proc path_query { path_end } {
  set start [name [get_property $path_end startpoint]]
  set end [name [get_property $path_end endpoint]]
  set partition_nets {}
  foreach pin [list $start $end] {
    if { [llength [partition_pin $pin]] } {
      lappend partition_nets [name [get_nets -of_objects [get_pins $pin]]]
    }
  }
  set query {}
  if { [llength [partition_pin $start]] } {
    lappend query -through $start
  } elseif { [string first / $start] < 0 } {
    lappend query -from $start
  } else {
    lappend query -from_cell [file dirname $start]
  }
  foreach pin [path_pins $path_end] {
    if { [hold_buffer $pin] } {
      set output [file dirname $pin]/Y
      if { [name [get_nets -of_objects [get_pins $output]]] ni $partition_nets } {
        lappend query -through $output
      }
      break
    }
  }
  if { [llength [partition_pin $end]] } {
    lappend query -through $end
  } else {
    lappend query -to $end
  }
  return $query
}

proc find_query { query } {
  set args {}
  foreach { key value } $query {
    switch -- $key {
      -from { lappend args -from [get_ports $value] }
      -from_cell { lappend args -from [get_cells $value] }
      -through { lappend args -through [get_pins $value] }
      -to { lappend args -to [expr { [string first / $value] < 0 ? [get_ports $value] : [get_pins $value] }] }
      default { error "unknown query key $key" }
    }
  }
  set path_end [worst_hold {*}$args]
  if { $path_end eq "" || [$path_end is_unconstrained] } {
    error "no hold path for $query"
  }
  return $path_end
}

proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return -
  }
  return [get_name $clock]
}

proc pin_arrival { pin side } {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    error "no $side rise arrival at $pin"
  }
  return [ui_picoseconds $value]
}

# One path as the timer reports it, in ps, taken in full before any arrival is asked for, since that can start
# a search that frees the path, and with each list of the path's objects asked for once. capture is the
# clock arrival at the capturing pin, late. The launching pin is the reference register of an input port's
# budget, or else the last clock pin before the data path starts. Where a copy's netlist is read, its clock
# enters at the first of its own pins on the clock path.
proc path_record { path_end } {
  set points [lmap point [get_property $path_end points] { list [name [$point pin]] [picoseconds [$point arrival]] }]
  set data [lmap point $points { lindex $point 0 }]
  set start [name [get_property $path_end startpoint]]
  set end [name [get_property $path_end endpoint]]
  set launch_path {}
  set launch_pin ""
  foreach pin [[$path_end path] pins] {
    set pin_name [name $pin]
    if { $pin_name ni $data } {
      lappend launch_path $pin_name
      if { $launch_pin eq "" && [sta::is_clock $pin] } {
        set launch_pin $pin_name
      }
    }
  }
  if { [string first / $start] < 0 } {
    set clock [clock_name [get_property $path_end startpoint_clock]]
    if { ![dict exists $::session_references $clock] } {
      error "no reference pin for the budget of $start on $clock"
    }
    set launch_pin [dict get $::session_references $clock]
  }
  if { $launch_pin eq "" } {
    error "no launching clock pin on the path to $end"
  }
  set capture_path [$path_end target_clk_path]
  set capture_pin [name [$capture_path pin]]
  set capture_pins [lmap pin [$capture_path pins] { name $pin }]
  return [dict create startpoint $start endpoint $end launch_pin $launch_pin capture_pin $capture_pin \
    launch_entry [copy_entry $launch_pin $launch_path] capture_entry [copy_entry $capture_pin $capture_pins] \
    slack [picoseconds [$path_end slack]] capture [picoseconds [$path_end target_clk_delay]] \
    check [picoseconds [$path_end margin]] required [picoseconds [$path_end data_required_time]] \
    arrival [picoseconds [$path_end data_arrival_time]] points $points]
}

# The first pin of the clock path, from the source on, that lies in the copy of the clock pin, or {} where
# the clock pin is a copy's own clk pin or at the top. The path lists its pins from the end backwards.
proc copy_entry { clock_pin clock_path } {
  set copy [copy_of $clock_pin]
  if { $copy eq "" || $clock_pin eq "$copy/clk" } {
    return {}
  }
  set entry ""
  foreach pin $clock_path {
    if { [copy_of $pin] eq $copy } {
      set entry $pin
    }
  }
  if { $entry eq "" } {
    error "the clock path to $clock_pin never enters $copy"
  }
  return $entry
}

# The clock arrivals at the launching pin, early, and where the clock enters a copy, added to a record in
# the timer's present state
proc path_arrivals { record } {
  set launch [pin_arrival [dict get $record launch_pin] min]
  dict set record launch $launch
  dict set record launch_top $launch
  dict set record capture_top [dict get $record capture]
  if { [dict get $record launch_entry] ne "" } {
    dict set record launch_top [pin_arrival [dict get $record launch_entry] min]
  }
  if { [dict get $record capture_entry] ne "" } {
    dict set record capture_top [pin_arrival [dict get $record capture_entry] max]
  }
  return $record
}

# The figures of one path from its records with and without CRPR. uncertainty is what remains of the
# required time besides the capture clock, CRPR and the check.
proc path_figures { record plain } {
  dict with record {}
  set crpr [expr { $required - [dict get $plain required] }]
  set uncertainty [expr { $required - $capture - $crpr - $check }]

  # hold buffers on the path
  set buffers 0
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    lassign $point pin at
    if { [hold_buffer $pin] && [string match */Y $pin] && $previous ne "" } {
      incr buffers
      set buffer_delay [expr { $buffer_delay + $at - $previous }]
    }
    set previous $at
  }

  # data path inside the capturing copy
  set inside_data 0.0
  set copy [copy_of $capture_pin]
  if { $copy ne "" && $capture_pin ne "$copy/clk" } {
    foreach point $points {
      lassign $point pin at
      if { [copy_of $pin] eq $copy } {
        set inside_data [expr { $arrival - $at }]
        break
      }
    }
  }
  return [list $slack $launch $capture $crpr $check $uncertainty $arrival $launch_pin $capture_pin \
    $launch_top $capture_top $inside_data $buffers $buffer_delay [lindex $points 0 1]]
}
set figure_header {slack_ps launch_ps capture_ps crpr_ps check_ps uncertainty_ps arrival_ps launch_pin capture_pin
  launch_top_ps capture_top_ps inside_data_ps hold_buffers hold_buffer_delay_ps start_ps}

proc format_row { values } {
  return [lmap value $values { expr { [string is double -strict $value] && ![string is integer -strict $value] ?
    [format %.3f $value] : $value } }]
}

# DESIGN
set t0 [clock seconds]
if { $session eq "flat" } {
  # flat_design.tcl sources the file that SDC names, here one that reads the mode's constraints with the
  # reference pins of REFERENCE_SDC.
  set sdc [expr { [info exists ::env(SDC)] && $::env(SDC) ne "" ? [readable $::env(SDC)] : "$checkout/constraints/moab_pbuf/$mode.sdc" }]
  set stream [open $work/constraints.sdc w]
  puts $stream [list source_constraints $sdc]
  close $stream
  set ::env(SDC) $work/constraints.sdc
  set ::env(WORK) $work
  source [file join [file dirname [info script]] flat_design.tcl]
  cd $work
} else {
  read_cell_libraries $kit $corner [setting LIBRARIES signoff] $work
  if { $level eq "moab_pbuf" } {
    read_liberty [readable [setting VIEW]]
  } elseif { [setting LIBRARIES signoff] ne "signoff" } {
    read_liberty $kit/fakeram_256x64.lib
    read_liberty $kit/fakeram7_128x64.lib
  }

  if { [info exists ::env(DATABASE)] && $::env(DATABASE) ne "" } {
    read_db [readable $::env(DATABASE)]
  } else {
    read_verilog [readable [setting NETLIST]]
    link_design $level
  }

  # PARASITICS
  # A SPEF is read before the constraints, whose port budgets read arrivals, and again after them, as
  # sign-off does, because the timer keeps each net's reduced model once an arrival has been asked for.
  # global_route and placement stand for the estimate from the database's routes or placement, and extract
  # for the extraction of its routed wires with the rules of EXTRACT_RULES.
  set parasitics [setting PARASITICS]
  if { $parasitics eq "extract" } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [readable [setting EXTRACT_RULES]]
    write_spef $work/extracted.spef
    set parasitics $work/extracted.spef
  }
  if { $parasitics ni {global_route placement} } {
    set parasitics [readable $parasitics]
    read_spef $parasitics
  }

  # CONSTRAINTS
  set sdc [expr { [info exists ::env(SDC)] && $::env(SDC) ne "" ? [readable $::env(SDC)] : "$checkout/constraints/$level/$mode.sdc" }]
  cd $checkout
  set status [catch { source_constraints $sdc } message options]
  cd $work
  if { $status } {
    return -options $options $message
  }
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }

  if { $parasitics in {global_route placement} } {
    set ::env(PLATFORM_DIR) [file dirname [file dirname $kit]]
    source [readable [setting LAYER_RC]]
    estimate_parasitics -[expr { $parasitics eq "global_route" ? "global_routing" : "placement" }]
  } else {
    read_spef $parasitics

    # Drivers with no load and tie cells need no parasitics.
    report_parasitic_annotation -report_unannotated > $work/unannotated_drivers.txt
    set stream [open $work/unannotated_drivers.txt]
    set bare {}
    foreach line [split [read $stream] \n] {
      if { [regexp {^\s+(\S+)$} $line -> driver_name] } {
        set driver [get_pins $driver_name]
        if { [llength [get_pins -of_objects [get_nets -of_objects $driver]]] > 1
             && ![string match TIE* [get_property [$driver instance] ref_name]] } {
          lappend bare $driver_name
        }
      }
    }
    close $stream
    if { [llength $bare] } {
      error "[llength $bare] loaded drivers have no parasitics, such as [join [lrange $bare 0 2] {, }]"
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set copies [expr { $level eq "moab_pbuf" ? [partition_copies] : {} }]
if { $level eq "pbuf_partition" } {
  set sram_cells [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { name $cell }]
  if { ![llength $sram_cells] } {
    error "the partition holds no SRAM"
  }
}
puts "design, parasitics and constraints read in [expr { [clock seconds] - $t0 }] s"
write_sdc -no_timestamp -digits 6 $work/effective.sdc
set session_references [reference_pins $work/effective.sdc]

# PORT BUDGETS
# Sign-off's timer counts an output's hold budget from the early clock arrival at the reference pin, without
# CRPR. The router counts it from the late arrival less CRPR, which leaves the slack of an output short by the
# late-early spread of the reference's clock path below its branch from the launching register, so every
# slack here is given as sign-off reads it.
set reference_early [dict create]
dict for { clock pin } $session_references {
  dict set reference_early $pin [pin_arrival $pin min]
}

proc hold_slack { path_end } {
  set slack [picoseconds [$path_end slack]]
  if { ![$path_end is_output_delay] } {
    return $slack
  }
  set clock_path [$path_end target_clk_path]
  set reference [expr { $clock_path in {"" NULL} ? "" : [name [$clock_path pin]] }]
  if { ![dict exists $::reference_early $reference] } {
    if { [string first / $reference] >= 0 } {
      error "the output delay of [name [get_property $path_end endpoint]] counts from $reference, not from a reference pin of the session"
    }
    return $slack
  }
  set spread [expr { [picoseconds [$path_end target_clk_delay]] - [dict get $::reference_early $reference] }]
  if { abs($spread) < 0.01 } {
    return $slack
  }
  return [expr { $slack + $spread + [picoseconds [$path_end check_crpr]] }]
}

set worst [worst_slack -min]
if { abs($worst) > 1e20 } {
  error "no hold path is timed"
}
puts [format "worst hold %.3f ps" [ui_picoseconds $worst]]

# ENDPOINTS
# A flat session lists its endpoints with ENDPOINTS=1, without classes. Those inside a copy take the kind that
# the partition alone gives them, so that both can be paired.
proc flat_kind { pin } {
  set copy [copy_of $pin]
  if { $copy eq "" } {
    return top
  }
  set inside [string range $pin [string length $copy/] end]
  if { [file dirname $pin] in $::flat_sram_cells } {
    return sram
  }
  switch -- [lindex [split $inside /] end] {
    SI - SE { return scan }
    ENA { return clock_gate }
  }
  return register
}

if { $list_endpoints } {
  if { $session eq "flat" } {
    set flat_sram_cells [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { name $cell }]
  }
  set rows {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set start [name [get_property $path_end startpoint]]
    set end [name [get_property $path_end endpoint]]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    if { $session eq "flat" } {
      set kind [flat_kind $end]
      set class -
    } elseif { $level eq "pbuf_partition" } {
      # An endpoint that no class names is listed as such. Only the hold buffers' paths must have a class.
      set kind [end_kind $end]
      if { [catch { path_class $start $end $launch $capture } class] } {
        set class none
      }
    } else {
      set kind [end_kind $end]
      set class [path_class $start $end $launch $capture]
    }
    lappend rows [list $end $kind $start $launch $capture [format %.3f [hold_slack $path_end]] $class]
  }
  table $work/endpoints.tsv {endpoint kind startpoint launch_clock capture_clock slack_ps class} $rows
  puts "[llength $rows] hold endpoints"
}

# HOLD BUFFERS
# The hold repair names its buffers hold<N>. Each one's fanout is followed to its endpoints, and the worst
# hold path through it gives its class. In the session that assigns the classes (ASSIGN=1) every buffer must
# lie on a timed hold path.
if { $trace_buffers } {
  if { $session ne "layout" } {
    error "BUFFERS needs a layout session"
  }
  set buffers [lsort -dictionary [lmap cell [get_cells -quiet hold*] { name $cell }]]
  set buffers [lsearch -all -inline -regexp $buffers {^hold[0-9]+$}]
  if { ![llength $buffers] } {
    error "the layout holds no hold buffers"
  }
  set buffer_rows {}
  set fanout_rows {}
  foreach buffer $buffers {
    set cell [get_property [get_cells $buffer] ref_name]
    set library_cell [get_lib_cells -quiet */$cell]
    if { ![llength $library_cell] || ![get_property [lindex $library_cell 0] is_buffer] } {
      error "$buffer is a $cell, not a buffer"
    }
    set output [get_pins $buffer/Y]
    # Case analysis can cut the fanout, so only the session that assigns the classes needs it whole.
    set ends [lmap pin [get_fanout -from $output -endpoints_only -flat] { name $pin }]
    if { ![llength $ends] && $assign_classes } {
      error "$buffer reaches no endpoint"
    }
    set groups [lsort -unique [lmap pin $ends { end_group $pin }]]
    set path_end [worst_hold -through $output]
    if { $path_end eq "" || [$path_end is_unconstrained] } {
      if { $assign_classes } {
        error "$buffer lies on no timed hold path"
      }
      lappend buffer_rows [list $buffer $cell [llength $ends] [join $groups ,] - - - - - none -]
      continue
    }
    set start [name [get_property $path_end startpoint]]
    set end [name [get_property $path_end endpoint]]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    lappend buffer_rows [list $buffer $cell [llength $ends] [join $groups ,] $start $end $launch $capture \
      [format %.3f [hold_slack $path_end]] [path_class $start $end $launch $capture] [path_query $path_end]]
    foreach end $ends {
      lappend fanout_rows [list $buffer $end]
    }
  }
  if { $trace_fanout } {
    table $work/fanout.tsv {buffer endpoint} $fanout_rows
  }
  table $work/buffers.tsv {buffer cell fanout_endpoints fanout_groups startpoint endpoint launch_clock capture_clock
    slack_ps class query} $buffer_rows
  puts "[llength $buffer_rows] hold buffers traced"
}

# PARTITION PINS
# In the partition alone its ports stand for the pins of a copy.
proc copy_pins { copy } {
  if { $copy eq "" } {
    return [get_ports *]
  }
  return [get_pins $copy/*]
}

if { $trace_pins } {
  set rows {}
  set untimed 0
  foreach copy [expr { [llength $copies] ? $copies : {{}} }] {
    foreach pin [copy_pins $copy] {
      set pin_name [name $pin]
      if { [lindex [partition_pin $pin_name] 1] eq "clk" } {
        continue
      }
      set direction [get_property $pin direction]
      if { $direction ni {input output} } {
        continue
      }
      set path_end [worst_hold -through $pin]
      if { $path_end eq "" || [$path_end is_unconstrained] } {
        incr untimed
        continue
      }
      lappend rows [list $pin_name $direction [format %.3f [hold_slack $path_end]] \
        [name [get_property $path_end startpoint]] [name [get_property $path_end endpoint]]]
    }
  }
  table $work/pins.tsv {pin direction slack_ps startpoint endpoint} $rows
  puts "[llength $rows] partition pins timed, $untimed on no hold path"
}

# INPUT ARRIVALS
# The early arrival at each input of the partition, at the first cell pin inside it on the worst hold path
# through the input, counted from the early clock arrival at the register that the partition's port budgets
# count from. In a flat session that register is taken in each copy, from the reference pin that
# PARTITION_REFERENCE_SDC names.
proc inside_arrival { path_end copy } {
  set points [get_property $path_end points]
  if { $copy eq "" } {
    set point [lindex $points 1]
  } else {
    set point ""
    foreach candidate $points {
      if { [copy_of [name [$candidate pin]]] eq $copy } {
        set point $candidate
        break
      }
    }
  }
  if { $point eq "" } {
    return {}
  }
  return [list [name [$point pin]] [picoseconds [$point arrival]]]
}

if { $trace_inputs } {
  if { $session eq "flat" } {
    set partition_references [reference_pins [readable [setting PARTITION_REFERENCE_SDC]]]
  } else {
    set partition_references $session_references
  }
  if { ![dict exists $partition_references clk] } {
    error "no reference pin of clk for the partition's budgets"
  }
  set rows {}
  foreach copy [expr { [llength $copies] ? $copies : {{}} }] {
    set reference [expr { $copy eq "" ? "" : "$copy/" }][dict get $partition_references clk]
    set reference_arrival [pin_arrival $reference min]
    foreach pin [copy_pins $copy] {
      set pin_name [name $pin]
      regsub {^u_part_[0-7]/} $pin_name {} port
      if { [get_property $pin direction] ne "input" || [port_base $port] eq "clk" } {
        continue
      }
      set path_end [worst_hold -through $pin]
      if { $path_end eq "" || [$path_end is_unconstrained] } {
        continue
      }
      set found [inside_arrival $path_end $copy]
      if { ![llength $found] } {
        error "the hold path through $pin never enters the partition"
      }
      lassign $found first arrival
      lappend rows [list $pin_name [expr { $copy eq "" ? "-" : $copy }] [port_base $port] $first [format %.3f $arrival] \
        $reference [format %.3f $reference_arrival] [format %.3f [expr { $arrival - $reference_arrival }]] \
        [format %.3f [hold_slack $path_end]]]
    }
  }
  table $work/inputs.tsv {pin copy port first_pin arrival_ps reference_pin reference_arrival_ps offset_ps slack_ps} $rows
  puts "[llength $rows] input arrivals"
}
# REPRESENTATIVE PATHS
# With CLASSES, the buffers' classes from the session that assigned them, each class is represented by the
# worst path through one of its buffers that is of the class here too. PATHS gives those paths to find again.
set representatives {}
if { $classes_file ne "" } {
  if { !$trace_buffers } {
    error "CLASSES needs BUFFERS=1"
  }
  set assigned [dict create]
  foreach row [read_table $classes_file] {
    dict set assigned [dict get $row buffer] [dict get $row class]
  }
  if { [dict size $assigned] != [llength $buffer_rows] } {
    error "$classes_file classes [dict size $assigned] buffers, and this layout holds [llength $buffer_rows]"
  }
  set worst_of [dict create]
  foreach row $buffer_rows {
    lassign $row buffer cell fanout groups start end launch capture slack class query
    if { ![dict exists $assigned $buffer] } {
      error "$classes_file has no class for $buffer"
    }
    set own [dict get $assigned $buffer]
    if { $class ne $own } {
      continue
    }
    if { ![dict exists $worst_of $own] || $slack < [lindex [dict get $worst_of $own] 1] } {
      dict set worst_of $own [list $buffer $slack $query]
    }
  }
  dict for { class found } $worst_of {
    lappend representatives [list $class [lindex $found 0] [lindex $found 2]]
  }
}
# A buffers.tsv as PATHS gives every buffer's path, less those on no timed path. PATHS=self takes this
# session's own buffers.
if { $paths_file eq "self" } {
  if { !$trace_buffers } {
    error "PATHS=self needs BUFFERS=1"
  }
  foreach row $buffer_rows {
    lassign $row buffer cell fanout groups start end launch capture slack class query
    if { $class ne "none" } {
      lappend representatives [list $class $buffer $query]
    }
  }
} elseif { $paths_file ne "-" } {
  foreach row [read_table $paths_file] {
    if { [dict get $row class] eq "none" } {
      continue
    }
    lappend representatives [list [dict get $row class] [dict get $row buffer] [dict get $row query]]
  }
  if { ![llength $representatives] } {
    error "$paths_file gives no path"
  }
}
if { [llength $representatives] } {
  # Each path is found four times: as timed, without CRPR, and both again with every derate taken off.
  set passes {}
  foreach { derated crpr } {1 1 1 0 0 1 0 0} {
    if { !$derated } {
      unset_timing_derate
    }
    set ::sta_crpr_enabled $crpr
    set records {}
    foreach representative $representatives {
      set query [lindex $representative 2]
      if { [catch { path_record [find_query $query] } record] } {
        error "the path of [lindex $representative 1] ($query): $record"
      }
      lappend records $record
    }
    lappend passes [lmap record $records { path_arrivals $record }]
  }
  set ::sta_crpr_enabled 1

  set rows {}
  foreach representative $representatives timed [lindex $passes 0] plain [lindex $passes 1] \
      underated [lindex $passes 2] underated_plain [lindex $passes 3] {
    lassign $representative class buffer query
    foreach key {startpoint endpoint} {
      if { [dict get $underated $key] ne [dict get $timed $key] } {
        error "without derates the worst path of $query has the $key [dict get $underated $key]"
      }
    }
    lassign [path_figures $underated $underated_plain] slack launch capture crpr
    lappend rows [concat [list $class $buffer [dict get $timed startpoint] [dict get $timed endpoint]] \
      [format_row [path_figures $timed $plain]] [format_row [list $slack $launch $capture $crpr]] [list $query]]
  }
  table $work/paths.tsv [concat {class buffer startpoint endpoint} $figure_header \
    {underated_slack_ps underated_launch_ps underated_capture_ps underated_crpr_ps query}] $rows
  puts "[llength $rows] representative paths"
}

puts "done in [expr { [clock seconds] - $t0 }] s"
