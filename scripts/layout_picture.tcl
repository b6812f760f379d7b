# Draws a layout from its DEF into a PNG: openroad -exit scripts/layout_picture.tcl with DEF, LEFS and PICTURE
# in the environment (QT_QPA_PLATFORM=offscreen). The supply grid is left out unless SHOW_SUPPLY is set.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set options {}
if { ![info exists ::env(SHOW_SUPPLY)] } {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15 }]
save_image -resolution $resolution {*}$options $::env(PICTURE)
