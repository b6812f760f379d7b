# Settings come as NAME=VALUE words after the script's name, or from SYNTH_NAME in the environment.
proc setting {name args} {
    foreach word $::argv {
        if {[string match $name=* $word]} { return [string range $word [string length $name=] end] }
    }
    if {[info exists ::env(SYNTH_$name)]} { return $::env(SYNTH_$name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "synth.tcl: $name is not set (give $name=VALUE or SYNTH_$name)"
}

set top [setting TOP]
set out [file normalize [setting OUT]]
set sdc [setting SDC]
file mkdir $out/eq
set_thread_count [setting THREADS 4]

# LIBRARIES
# The first Liberty file sets the units, so the cells come before the SRAMs, whose views are in ns. Only the
# first threshold's sequential library is given, so flops and clock gates take that threshold.
read_liberty {*}[setting LIBS]

# DFFHQx4 has no scan twin, and every plain flop must become SDFHx1 in the layout.
set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}]
set_tie_cells -high [setting TIE_HIGH {TIEHIx1_ASAP7_75t_R H}] -low [setting TIE_LOW {TIELOx1_ASAP7_75t_R L}]

# DESIGN
set blackboxes {}
foreach module [setting BLACKBOX {}] { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}[setting RTL]

# Registers keep their names, their number and the polarity of the RTL, so that the checks that pair
# registers between RTL, netlist and layout find every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [setting SDC_DIR /opt/signoff] $sdc

# Port delays count from the mean clock arrival at the registers, not from the clock pin, so the clocks
# reach the registers with no latency here.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates kept"

# The reset bypass muxes stay as instantiated, so that the raw reset reaches no register while test_mode is 0.
set bypass [get_cells -hierarchical *u_bypass_*]
if {[llength $bypass]} { set_dont_touch $bypass }
puts "synth.tcl: [llength $bypass] reset bypass cells kept"

# SYNTHESIS
# Layout loses time to wires, the tree and legalization that the estimate leaves out, so synthesis aims
# paths between registers a little shorter than the constraints ask.
set_layout_estimate -figures [list derate [setting MARGIN 0.05]]
synthesize -effort [setting EFFORT medium] -stages $out/eq/stages -removed $out/removed.txt

# RESULTS
write_netlist $out/eq/synth.v
file copy -force $out/eq/synth.v $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/eq/ref.found $out/eq/ref.v
file mkdir $out/sdc
foreach file [glob -directory [file dirname $sdc] *.sdc] { file copy -force $file $out/sdc }

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 -group_path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 5 -group_path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/usage.txt

# EQUIVALENCE JOB
set clocks [setting CLOCKS clk]
set template [open [file join [file dirname [info script]] eqcheck.yaml]]
set job [string map [list \
    @TOP@ $top \
    @LIBS@ [join [setting LIBS] {, }] \
    @CLOCKS@ [join $clocks {, }] \
    @CONTROL_RULE@ [expr {[llength $clocks] > 1 ? "off" : "on"}] \
    @GOLDEN_X@ [setting GOLDEN_X free] \
    @THREADS@ [setting THREADS 4]] [read $template]]
close $template
set file [open $out/eqcheck.yaml w]
puts -nonewline $file $job
close $file

# CELL COUNT
# Standard cells by kind and threshold; the SLVT share is held to 35% of all standard cells.
array set count {cells 0 buffers 0 ties 0 inverters 0 registers 0 gates 0 macros 0 R 0 L 0 SL 0}
set file [open $out/usage.txt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell] || $cell eq "cells"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        incr count(macros) $number
        continue
    }
    incr count(cells) $number
    incr count($flavour) $number
    switch -glob $cell {
        BUF* - HB* { incr count(buffers) $number }
        TIE* { incr count(ties) $number }
        INV* { incr count(inverters) $number }
        DFF* - SDF* { incr count(registers) $number }
        ICG* { incr count(gates) $number }
    }
}
close $file

set file [open $out/cells.txt w]
puts $file [format "%-28s %s" level $top]
puts $file [format "%-28s %d" "standard cells" $count(cells)]
puts $file [format "%-28s %d" "without buffers and ties" [expr {$count(cells) - $count(buffers) - $count(ties)}]]
puts $file [format "%-28s %d" registers $count(registers)]
puts $file [format "%-28s %d" "clock gates" $count(gates)]
puts $file [format "%-28s %d" inverters $count(inverters)]
puts $file [format "%-28s %d" buffers $count(buffers)]
puts $file [format "%-28s %d" macros $count(macros)]
foreach {flavour name} {R RVT L LVT SL SLVT} {
    puts $file [format "%-28s %d (%.1f%%)" $name $count($flavour) [expr {100.0 * $count($flavour) / max(1, $count(cells))}]]
}
close $file
