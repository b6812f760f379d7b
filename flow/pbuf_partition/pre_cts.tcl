# CLOCK WIRES
# The tree runs on M4 to M6, so it is estimated on M5 rather than by the platform's mean clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, timed apart from the registers that drive
# them. Their clock pins leave the clock net here and join the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 841 "SRAM [$inst getName] has no clock net."
  }
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 842 "[dict size $::sram_clock_nets] SRAM clock pins taken off the clock net."
