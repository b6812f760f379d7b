# LAYOUT COMMANDS
# The router's own commands come from a file in tools/ (LAYOUT_COMMANDS_TCL), under the names layout::*, so
# that the flow's scripts name none of them.
if { [info commands ::layout::repair_routed_timing] eq "" } {
  if { ![info exists ::env(LAYOUT_COMMANDS_TCL)] || ![file readable $::env(LAYOUT_COMMANDS_TCL)] } {
    utl::error FLW 873 "LAYOUT_COMMANDS_TCL names no readable file of the router's commands."
  }
  source $::env(LAYOUT_COMMANDS_TCL)
}
