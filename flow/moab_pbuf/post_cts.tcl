# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists once the tree is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder leads each partition's clk pin by the latest register in its view (max_clock_tree_path),
# which is some 45 ps more than the partition's mean register arrival at the slow corner. The partition's
# flops would then run that much ahead of the top's. Buffers in front of each pin take it back to the
# arrival target less the partition's mean insertion delay, at the slow corner. Routing moves every pin 0 to
# 19 ps later against the target than this step's placement estimate (run t03; 4 to 19 ps in run r8), so each
# pin is aimed 10 ps ahead of its target, the middle of that range. Each buffer is tried in four sizes, whose
# delays differ by a few ps, and kept in the one that lands nearest the aim, only if it lands nearer than
# the pin stood without it.
source [file join [file dirname [info script]] .. common layout_commands.tcl]
proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 911 "No rising clk edge reaches [get_full_name $pin]."
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc delay_pin { pin cell name location } {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name \
    -location $location]
  [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  return $buffer
}

set insertion $::env(PARTITION_CLOCK_INSERTION)
if { ![string is double -strict $insertion] || $insertion <= 0 } {
  utl::error FLW 912 "PARTITION_CLOCK_INSERTION is '$insertion'; the partition's views must state its mean insertion delay."
}
set target [mean_clock_arrival clk slow]
set routing_lead 10
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "pbuf_partition" } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set first [slow_arrival $pin]
  for { set count 0 } { $count < 6 } { incr count } {
    set aim [expr { $target - $insertion - $routing_lead }]
    set best ""
    set best_gap [expr { abs($aim - [slow_arrival $pin]) }]
    foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      layout::begin_trial
      delay_pin $pin $cell clkdelay_${name}_$count $location
      set left [expr { abs($aim - [slow_arrival $pin]) }]
      layout::undo_trial
      if { $left < $best_gap } {
        set best $cell
        set best_gap $left
      }
    }
    if { $best == "" } {
      break
    }
    set_dont_touch [delay_pin $pin $best clkdelay_${name}_$count $location]
  }
  utl::info FLW 913 [format "%s: clk pin %.1f ps, %.1f ps after %d buffers, target %.1f ps less insertion %.1f ps and lead %.1f ps." \
    $name $first [slow_arrival $pin] $count $target $insertion $routing_lead]
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
source [file join [file dirname [info script]] .. common hold_repair_padding.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
