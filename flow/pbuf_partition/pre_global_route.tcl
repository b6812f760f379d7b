# ROUTING RESERVE
# The SRAM pin walls leave a few gcells at the top corners of the columns one or two tracks over the
# platform's adjustment of 0.25, though the tracks are free. The router keeps less in reserve, and less
# again on the vertical layers, where M5 also carries a supply strap every 1.25 um.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.05

source [file join [file dirname [info script]] .. common hold_repair_padding.tcl]
