# READY FEEDTHROUGH
# mbist_en reaches wr_ready and rq_ready through the ready gate in the same cycle, with 70 ps from pin to pin,
# and every port that switches needs a buffer. The port buffer of mbist_en also drives its register and the
# acceptance, so the two ready gates get a buffer of their own on the pin's net, and all three buffers on the
# path are the fastest at their load. The router's timer reads this path 77 ps worse than sign-off (see
# layout.sdc), so no repair may change it: its buffers and nets are kept untouched.
set block [ord::get_db_block]
set fast_buffer BUFx6f_ASAP7_75t_L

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
set enable [[$block findBTerm mbist_en] getNet]
set enable_loads [lmap iterm [$enable getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
if { [llength $enable_loads] != 1 } {
  utl::error FLW 943 "mbist_en has [llength $enable_loads] loads; the port buffer alone was expected."
}
set enable_buffer [port_buffer [[lindex $enable_loads 0] getInst] mbist_en]
set buffered_enable [[$enable_buffer findITerm Y] getNet]

# each ready gate moves from the port buffer's net to the pin's
set gate_pins {}
foreach port {wr_ready rq_ready} {
  set port_net [[$block findBTerm $port] getNet]
  set output_buffer [port_buffer [driver_of $port_net] $port]
  set gate_net [[$output_buffer findITerm A] getNet]
  set gate [driver_of $gate_net]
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

# the ready gates' own buffer, beside the port buffer
lassign [$enable_buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set ready_buffer [insert_buffer -buffer_cell $fast_buffer -load_pins $gate_pins -buffer_name ready_enable_buffer \
  -net_name ready_enable -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]
set_dont_touch [get_cells [list ready_enable_buffer [$enable_buffer getName]]]
set_dont_touch [get_nets [list ready_enable [$enable getName]]]
utl::info FLW 945 "mbist_en: ready gates [join $gate_pins {, }] behind ready_enable_buffer, the rest behind [$enable_buffer getName]."
