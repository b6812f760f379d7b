set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN
# Every strap layer repeats at a period that divides both the 50 um bump pitch and the 150 um column pitch.
# Vertical straps are placed from the west edge of u_part_0, horizontal ones from the spine centre line,
# so that all eight copies, mirrored or not, see the same straps.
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

# M7 over the partitions
# Sign-off loads a partition at the centre of each of its M6 pins, and a 0.288 um pin drops 1.3 ohm a
# micron, so one VDD and one VSS strap flank that centre line in every copy, 0.116 um apart. Same-rail
# straps repeat at 10 um.
set m7_width 0.544
set m7_period 10.0
set m7_power 74.649
set m7_ground 75.309
set pins [[[[$block findInst u_part_0] getMaster] findMTerm VDD] getBBox]
set centre_line [expr { ([$pins xMin] + [$pins xMax]) / 2.0 / $dbu }]
if { abs($centre_line - ($m7_power + $m7_ground) / 2) > 0.005 } {
  utl::error FLW 931 [format "The M7 pair is not centred on the partition's pins at %.3f um." $centre_line]
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_period \
  -spacing [expr { $m7_ground - $m7_power - $m7_width }] \
  -offset [expr { fmod($column_origin + $m7_power, $m7_period) }] -starts_with POWER

# M8 and M9 mesh
# Both rails alternate every 2.5 um. At 1.4 um the straps keep the 1 um spacing of long wide wires, and
# M9 keeps a quarter period between a bump's centre and the nearest strap of its own rail.
set m8_width 1.4
set m8_period 5.0
lassign [strap_pair $spine_centre $m8_width $m8_period] offset first
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_period \
  -spacing [expr { $m8_period / 2 - $m8_width }] -offset $offset -starts_with $first

set m9_width 1.4
set m9_period 5.0
lassign [strap_pair [expr { $column_origin + 0.75 * $m9_period }] $m9_width $m9_period] offset first
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_period \
  -spacing [expr { $m9_period / 2 - $m9_width }] -offset $offset -starts_with $first

# Vias above M6 are spread to the cut spacing of the rule deck, which is wider than the LEF's.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The copies' M6 straps meet the M7 straps that cross them.
define_pdn_grid -name partition -macro -cells pbuf_partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
