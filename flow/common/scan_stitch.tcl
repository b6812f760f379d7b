namespace eval scan {
  # First stage of a synchronizer (register meta or meta_n of the wrappers): no chain ends on it
  variable sync_first_stage {(^|\.)meta(_n)?([\\$\[]|$)}
  # Width of the stripes in which a chain runs back and forth
  variable stripe_width 3.0
}

proc scan::is_scan_flop { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" }]
}

proc scan::is_signal { iterm } {
  return [expr { [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0 }]
}

# REGISTERS OF A CLOCK
# Follows the clock from its port through buffers, inverters and clock gates to the scan flops' clock pins.
proc scan::flops_on_clock { clock_port } {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock_port]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 711 "Clock port $clock_port is missing or unconnected."
  }
  set pending [list [$port getNet]]
  set seen [dict create]
  set flops {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" || ![is_signal $iterm] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_scan_flop $inst] } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          lappend flops $inst
        }
        continue
      }
      if { [$master isBlock] || [regexp {^(DFF|DHL|DLL)} [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [is_signal $output] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $flops
}

proc scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan::port_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Die edge that a port's pin lies on
proc scan::port_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  lassign [port_centre $bterm] x y
  set distances [list \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    east [expr { [$die xMax] - $x }] west [expr { $x - [$die xMin] }]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# CHAIN ORDER
# The flops are cut into equal slabs along the edge that holds the scan ports, one slab per chain in the
# order of the chains' input pins. Within its slab a chain runs in an even number of stripes, away from
# the edge and back, so that it starts next to its input pin and ends next to its output pin.
proc scan::order_chains { flops chains } {
  variable stripe_width
  variable sync_first_stage
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set side [port_side [lindex $chains 0 0]]
  set along [expr { $side in {north south} ? 0 : 1 }]
  set across [expr { 1 - $along }]
  set outward [expr { $side in {north east} ? "-decreasing" : "-increasing" }]
  set inward [expr { $outward == "-decreasing" ? "-increasing" : "-decreasing" }]

  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[centre $flop]]
  }
  set placed [lsort -integer -index [expr { 1 + $along }] $placed]
  set chains [lsort -integer -index 2 [lmap chain $chains {
    list {*}$chain [lindex [port_centre [lindex $chain 0]] $along] [lindex [port_centre [lindex $chain 1]] $along]
  }]]

  set count [llength $chains]
  set total [llength $placed]
  set orders {}
  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] in_term out_term in_position out_position
    set slab [lrange $placed [expr { $c * $total / $count }] [expr { ($c + 1) * $total / $count - 1 }]]
    set low [lindex $slab 0 [expr { 1 + $along }]]
    set high [lindex $slab end [expr { 1 + $along }]]
    set stripes [expr { max(2, 2 * int(round(($high - $low) / (2.0 * $stripe_width * $dbu)))) }]
    set width [expr { max(1.0, double($high - $low + 1) / $stripes) }]

    set buckets [lrepeat $stripes {}]
    foreach entry $slab {
      set stripe [expr { min($stripes - 1, int(([lindex $entry [expr { 1 + $along }]] - $low) / $width)) }]
      if { $in_position > $out_position } {
        set stripe [expr { $stripes - 1 - $stripe }]
      }
      lset buckets $stripe [concat [lindex $buckets $stripe] [list $entry]]
    }

    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set direction [expr { $stripe % 2 == 0 ? $outward : $inward }]
      foreach entry [lsort -integer $direction -index [expr { 1 + $across }] [lindex $buckets $stripe]] {
        lappend order [lindex $entry 0]
      }
    }

    # A synchronizer's first stage at the end of the chain changes places with the nearest other flop
    for {set j [expr { [llength $order] - 1 }]} {$j >= 0} {incr j -1} {
      if { ![regexp $sync_first_stage [[lindex $order $j] getName]] } {
        break
      }
    }
    if { $j < 0 } {
      utl::error FLW 712 "Chain [$in_term getName] holds only synchronizer first stages."
    }
    if { $j != [llength $order] - 1 } {
      set last [lindex $order end]
      lset order end [lindex $order $j]
      lset order $j $last
    }
    lappend orders [list $in_term $out_term $order]
  }
  return $orders
}

# DEAD LOGIC
# Removes the cells that drove a net which no longer has a load, such as the tie cell of a scan output.
proc scan::remove_dead_logic { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { ![is_signal $iterm] || [$iterm getNet] == "NULL" } {
          continue
        }
        if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != $net } {
          set used 1
        } elseif { [$iterm getIoType] == "INPUT" } {
          lappend inputs [$iterm getNet]
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
      }
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# STITCHING
# chains: a list of {input_port output_port}. Each SI joins the QN net of the flop before it, and the
# SDFH flops have only QN, so every flop inverts the shifted data.
proc scan::stitch_chains { flops chains } {
  set block [ord::get_db_block]
  set terms {}
  foreach chain $chains {
    set pair {}
    foreach name $chain {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        utl::error FLW 713 "Scan port $name is missing."
      }
      lappend pair $bterm
    }
    lappend terms $pair
  }
  foreach flop $flops {
    if { [[$flop findITerm SI] getNet] != "NULL" } {
      utl::error FLW 714 "Scan flop [$flop getName] is already on a chain."
    }
  }

  foreach chain [order_chains $flops $terms] {
    lassign $chain in_term out_term order
    set net [$in_term getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    set index 0
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[regsub -all {\W+} [$in_term getName] _]chain_$index"]
        $output connect $net
      }
      incr index
    }
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if { $old != "NULL" } {
      remove_dead_logic $old
    }
    utl::info FLW 715 [format "Scan chain %s to %s: %d flops, from %s to %s." [$in_term getName] \
      [$out_term getName] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
