source [file join [file dirname [info script]] .. common hold_repair_padding.tcl]
