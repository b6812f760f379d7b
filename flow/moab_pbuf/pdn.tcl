set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN
# Every strap layer repeats at 10 um, which divides both the 50 um bump pitch and the 150 um column pitch.
# Vertical straps are placed from the west edge of u_part_0, horizontal ones from the spine centre line,
# so that all eight copies, mirrored or not, see the same straps.
set period 10.0
set south [[$block findInst u_part_0] getBBox]
set north [[$block findInst u_part_4] getBBox]
set column_origin [expr { double([$south xMin]) / $dbu }]
set spine_centre [expr { ([$south yMax] + [$north yMin]) / 2.0 / $dbu }]

# Offset (the first strap's centre line) and first net of a strap pair whose VDD centres lie at
# reference + k * period and whose VSS centres lie half a period away.
proc strap_pair { reference width period } {
  set vdd [expr { fmod($reference, $period) }]
  set vss [expr { fmod($vdd + $period / 2, $period) }]
  foreach pair [lsort -real -index 0 [list [list $vdd POWER] [list $vss GROUND]]] {
    lassign $pair centre net
    if { $centre >= $width / 2 } {
      return [list $centre $net]
    }
  }
}

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

set m7_width 0.544
lassign [strap_pair [expr { $column_origin + 2.5 }] $m7_width $period] offset first
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $period \
  -spacing [expr { $period / 2 - $m7_width }] -offset $offset -starts_with $first

set m8_width 1.6
lassign [strap_pair $spine_centre $m8_width $period] offset first
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $period \
  -spacing [expr { $period / 2 - $m8_width }] -offset $offset -starts_with $first

set m9_width 1.6
lassign [strap_pair [expr { $column_origin + 2.5 }] $m9_width $period] offset first
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $period \
  -spacing [expr { $period / 2 - $m9_width }] -offset $offset -starts_with $first

# Vias above M6 are spread to the cut spacing of the rule deck, which is wider than the LEF's.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The copies' M6 straps meet the M7 straps that cross them.
define_pdn_grid -name partition -macro -cells pbuf_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
