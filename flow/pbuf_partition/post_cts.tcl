# SRAM CLOCK PINS
# An SRAM's clock pin loads as much as 40 register clock pins, so each SRAM gets a buffer of its own,
# placed beside the pin and driven from the net one level above the leaf buffer nearest to the pin.
# The SRAMs are then clocked 40 to 60 ps before the registers at the slow corner, which spares about a
# thousand hold buffers at their inputs for setup slack that their paths have. Branches behind clock
# gates are left out.
proc is_register { master } {
  return [expr { [$master isSequential] && ![string match ICG* [$master getName]] }]
}

# Nets of the tree that drive register clock pins alone
proc leaf_nets { root } {
  set pending [list $root]
  set seen [dict create]
  set leaves {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [is_register $master] } {
        incr registers
      } elseif { [$master isBlock] || [string match ICG* [$master getName]] } {
        incr others
      } else {
        incr others
        foreach term [[$iterm getInst] getITerms] {
          if { [$term getIoType] == "OUTPUT" && [$term getNet] != "NULL" } {
            lappend pending [$term getNet]
          }
        }
      }
    }
    if { $registers > 0 && $others == 0 && [llength [$net getBTerms]] == 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves [dict create]
set index 0
dict for {name clock} $::sram_clock_nets {
  if { ![dict exists $leaves $clock] } {
    dict set leaves $clock [leaf_nets [$block findNet $clock]]
  }
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best "NULL"
  set best_distance 0
  foreach net [dict get $leaves $clock] {
    lassign [[driver $net] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 843 "No leaf net of $clock for SRAM $name."
  }
  set leaf_buffer [driver $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  set branch_buffer [driver $parent]
  if { $branch_buffer != "NULL" && [$branch_buffer findITerm A] != "NULL" } {
    set parent [[$branch_buffer findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { $x - 3 * $dbu - [$buffer_master getWidth] }] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 844 [format "SRAM %s clocked by %s from %s, beside leaf %s %.1f um away." $name \
    [$buffer getName] [$parent getName] [$leaf_buffer getName] [expr { $best_distance / double($dbu) }]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS
source [file join [file dirname [info script]] tree_constraints.tcl]

# TIMING REPAIR
source [file join [file dirname [info script]] .. common hold_repair_padding.tcl]
source [file join [file dirname [info script]] .. common layout_commands.tcl]
# The SRAM buffers load the branch nets that drive them, so the tree is evened out again first.
estimate_parasitics -placement
layout::repair_clock_tree
repair_timing_helper
detailed_placement
check_placement -verbose
