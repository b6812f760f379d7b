# READY FEEDTHROUGH
# mbist_en reaches wr_ready and rq_ready through the ready gate in the same cycle, with 70 ps from pin to pin,
# and every port that switches needs a buffer. The port buffer of mbist_en also drives its register and the
# ready flops' hold, so the two ready gates get a buffer of their own on the pin's net, each ready gate drives
# its port's buffer alone, and the three buffers on the path are the fastest at their load. The router's
# timer reads this path 77 ps worse than sign-off (see layout.sdc), so no repair may change it: its buffers
# and nets are kept untouched.
set block [ord::get_db_block]
set fast_buffer BUFx6f_ASAP7_75t_L
set small_buffer BUFx2_ASAP7_75t_L

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "Net [$net getName] has no driver."
}

proc port_buffer { inst port } {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    utl::error FLW 942 "$port meets [$inst getName] ([[$inst getMaster] getName]), not a port buffer."
  }
  return $inst
}

# the port buffer of mbist_en and its net
# Timing-driven placement may have put buffers of its own between the pin and the port buffer or after it.
# They go again: every load of the pin's buffer tree moves to the port buffer's output, and the other
# buffers of the tree are removed, so that the pin drives the port buffer alone.
set enable [[$block findBTerm mbist_en] getNet]
set tree_buffers {}
set tree_loads {}
set nets [list $enable]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend tree_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend tree_loads $iterm
      }
    }
  }
  set nets $next
}
set port_buffers [lmap inst $tree_buffers { expr { [string match input* [$inst getName]] ? $inst : [continue] } }]
if { [llength $port_buffers] != 1 } {
  utl::error FLW 943 "mbist_en's buffer tree holds [llength $port_buffers] port buffers; one was expected."
}
set enable_buffer [lindex $port_buffers 0]
set buffered_enable [[$enable_buffer findITerm Y] getNet]
foreach iterm $tree_loads {
  if { [$iterm getNet] ne $buffered_enable } {
    $iterm disconnect
    $iterm connect $buffered_enable
  }
}
set input [$enable_buffer findITerm A]
if { [$input getNet] ne $enable } {
  $input disconnect
  $input connect $enable
}
set removed {}
set orphans {}
foreach inst $tree_buffers {
  if { $inst ne $enable_buffer } {
    lappend removed [$inst getName]
    lappend orphans [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
}
foreach net $orphans {
  if { [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0 } {
    utl::error FLW 947 "[$net getName] keeps pins after mbist_en's buffers were removed."
  }
  odb::dbNet_destroy $net
}
if { [llength $removed] > 0 } {
  utl::info FLW 946 "mbist_en: placement's buffers [join $removed {, }] removed; [llength $tree_loads] loads behind [$enable_buffer getName]."
}

# each ready gate moves from the port buffer's net to the pin's, and drives its port's buffer alone
set gate_pins {}
foreach port {wr_ready rq_ready} {
  set port_net [[$block findBTerm $port] getNet]
  set output_buffer [port_buffer [driver_of $port_net] $port]
  set gate_net [[$output_buffer findITerm A] getNet]
  set gate [driver_of $gate_net]
  # The acceptance takes the same ready. Where synthesis hung it on the gate's output, a copy of the gate
  # on the port buffer's net drives it, so that the gate drives the port's buffer alone.
  set others [lmap iterm [$gate_net getITerms] {
    expr { [$iterm isInputSignal] && [$iterm getInst] ne $output_buffer ? $iterm : [continue] } }]
  if { [llength $others] > 0 } {
    set copy [odb::dbInst_create $block [$gate getMaster] ${port}_acceptance_gate]
    set copy_net [odb::dbNet_create $block ${port}_acceptance]
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      } elseif { [$iterm getNet] ne "NULL" } {
        # its inputs and supplies
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$gate getLocation] gate_x gate_y
    $copy setLocation $gate_x $gate_y
    $copy setPlacementStatus PLACED
    utl::info FLW 948 "$port: [llength $others] acceptance loads of [$gate getName] behind its copy [$copy getName]."
  }
  set moved 0
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq $buffered_enable } {
      $iterm disconnect
      $iterm connect $enable
      lappend gate_pins [$gate getName]/[[$iterm getMTerm] getName]
      incr moved
    }
  }
  if { $moved != 1 } {
    utl::error FLW 944 "The gate [$gate getName] before $port takes mbist_en $moved times; once was expected."
  }
  replace_cell [get_cells [$output_buffer getName]] $fast_buffer
  set_dont_touch [get_cells [$output_buffer getName]]
  set_dont_touch [get_nets [list [$port_net getName] [$gate_net getName]]]
}

# The port buffer's loads are off the path, so it takes the smallest input of the pin's two loads.
replace_cell [get_cells [$enable_buffer getName]] $small_buffer

# the ready gates' own buffer, beside the port buffer
lassign [$enable_buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set ready_buffer [insert_buffer -buffer_cell $fast_buffer -load_pins $gate_pins -buffer_name ready_enable_buffer \
  -net_name ready_enable -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]
# insert_buffer may add a number to the names that it is given
set ready_name [get_full_name $ready_buffer]
set ready_net [[[$block findInst $ready_name] findITerm Y] getNet]
set_dont_touch [get_cells [list $ready_name [$enable_buffer getName]]]
set_dont_touch [get_nets [list [$ready_net getName] [$enable getName]]]
utl::info FLW 945 "mbist_en: ready gates [join $gate_pins {, }] behind $ready_name, the rest behind [$enable_buffer getName]."
