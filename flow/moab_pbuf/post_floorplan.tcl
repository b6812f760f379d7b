source [file join [file dirname [info script]] .. common scan_swap.tcl]

# SCAN FLOPS
swap_scan_flops scan_en
