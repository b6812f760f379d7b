# INPUTS
# TOP_RUN and PARTITION_RUN are the folders of each level's sign-off run, which hold layout/final.v and
# parasitics/CORNER.spef. WORK takes this session's own files. SDC replaces the mode's constraints, for a
# test design. PARTITION_VIEW names a Liberty view of the partition, through which the copies are then read
# as sign-off reads them, in place of PARTITION_RUN.
set view [expr {[info exists ::env(PARTITION_VIEW)] ? $::env(PARTITION_VIEW) : ""}]
foreach name [list TOP_RUN {*}[expr {$view eq "" ? "PARTITION_RUN" : ""}] MODE CORNER WORK] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set top_netlist $::env(TOP_RUN)/layout/final.v
set top_spef $::env(TOP_RUN)/parasitics/$corner.spef
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/moab_pbuf/$mode.sdc"}]
set partition_files [list $view]
if {$view eq ""} {
  set partition_netlist $::env(PARTITION_RUN)/layout/final.v
  set partition_spef $::env(PARTITION_RUN)/parasitics/$corner.spef
  set partition_files [list $partition_netlist $partition_spef]
}
foreach file [list $top_netlist $top_spef {*}$partition_files $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $work

# LIBRARIES
# Every threshold of the kit's cells at the corner, and the SRAMs' typical views.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz

  # The clock gate's GCLK arcs carry a when condition. Where case analysis holds SE at 1 (scan shift),
  # OpenSTA then passes no clock edge through the gate and leaves its registers untimed, so a copy of the
  # library without that condition is read.
  set source [open $kit/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  set copy [open $work/asap7sc7p5t_SEQ_${vt}VT_${corner}.lib w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$dropped == 0} {
    error "the clock gates of the $vt $corner library have no conditional arc to take out"
  }
  read_liberty $work/asap7sc7p5t_SEQ_${vt}VT_${corner}.lib
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_128x64.lib
if {$view ne ""} {
  read_liberty $view
}

# NETLISTS
if {$view eq ""} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design moab_pbuf

set copies [lmap cell [get_cells -hierarchical -filter "ref_name == pbuf_partition"] { get_full_name $cell }]
set copies [lsort -dictionary $copies]
if {$copies ne {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}} {
  error "the partition copies are [expr {[llength $copies] ? [join $copies {, }] : {missing}}], not u_part_0 to u_part_7"
}
foreach copy $copies {
  set hierarchical [get_property [get_cells $copy] is_hierarchical]
  if {$view eq "" && !$hierarchical} {
    error "$copy is a leaf cell, so the partition is not timed flat"
  }
  if {$view ne "" && $hierarchical} {
    error "$copy is not read through the view $view"
  }
}

# Fill, decap and tap cells have no timing view and stay black boxes.
set missing {}
set checked [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[dict exists $checked $master]} {
    continue
  }
  dict set checked $master 1
  if {[sta::find_liberty_cell $master] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  error "no timing view for [join [lrange $missing 0 9] {, }]"
}

# PARASITICS
# The top's file first, then the partition's once for each copy under its instance path.
read_spef $top_spef
if {$view eq ""} {
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

# A file from another layout leaves many drivers bare. Drivers with no load and tie cells need no parasitics.
report_parasitic_annotation -report_unannotated > $work/unannotated_drivers.txt
set stream [open $work/unannotated_drivers.txt]
set bare {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins $name]
    set pins [get_pins -of_objects [get_nets -of_objects $driver]]
    if {[llength $pins] > 1 && ![string match TIE* [get_property [$driver instance] ref_name]]} {
      lappend bare $name
    }
  }
}
close $stream
if {[llength $bare]} {
  error "[llength $bare] loaded drivers have no parasitics, such as [join [lrange $bare 0 2] {, }]"
}

# PORT REFERENCE
# Sign-off reads the copies as macros, so the helper takes the mean arrival and the reference register of the
# port budgets from the top's own registers alone. The helper is read once here with the copies' registers
# taken out of its list, and the constraints are kept from reading it again, which would put them back.
namespace eval ::flat {}
set ::flat::copies $copies
set ::flat::helper [file normalize /opt/signoff/sdc.tcl]
source $::flat::helper

proc ::flat::top_registers { pins } {
  set inside "^([join $::flat::copies |])/"
  dict filter $pins script {pin time} { expr {![regexp $inside [get_full_name $pin]]} }
}

# OpenSTA and OpenROAD take the helper's second branch, and the router its first. The helper's procs stay
# in their own namespace, where they find each other.
if {[llength [info commands ::clock_arrival::latencies]]} {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { {skip {}} } {
    dict map {clock pins} [all_latencies $skip] { ::flat::top_registers $pins }
  }
} elseif {[llength [info commands ::clock_arrival::sinks]]} {
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks { clock } {
    dict map {corner pins} [all_sinks $clock] { ::flat::top_registers $pins }
  }
} else {
  error "$::flat::helper lists the registers in neither of the procs known here"
}

rename ::at_mean_arrival ::flat::helper_at_mean_arrival
proc ::at_mean_arrival { clock } {
  set words [::flat::helper_at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no register of the top is clocked by $clock, so its port budgets have no reference"
  }
  set ::flat::references($clock) [lindex $words $at+1]
  puts "port reference $clock [get_full_name [lindex $words $at+1]]"
  return $words
}

# CONSTRAINTS
# The layout is final, so port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
rename ::source ::flat::source
proc ::source { args } {
  if {[file normalize [lindex $args end]] ne $::flat::helper} {
    uplevel 1 [list ::flat::source {*}$args]
  }
}
try {
  source $sdc
} finally {
  rename ::source {}
  rename ::flat::source ::source
}
set_propagated_clock [all_clocks]
