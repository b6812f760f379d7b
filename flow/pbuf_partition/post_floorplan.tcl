source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] floorplan.tcl]

# SCAN FLOPS
swap_scan_flops scan_en

# BANK CHANNELS
# Global placement pulls every bank's logic towards the middle of the die, where the write data and read
# return nets of all four banks meet, and leaves the outer channels empty, so the SRAM pins are reached
# across the macros. For global placement, each bank's registers and the gates within four levels of them
# that no other bank reaches first are fenced into the channel that the bank's SRAM pins face. The fences
# are removed after global placement, because fenced rows are closed to later repair and clock buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
set band_base [floorplan::north_band_base]

proc is_gate { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "CORE" && ![$master isSequential] && [$master findMTerm CLK] == "NULL" }]
}

# Bank of each instance, spreading level by level from the bank's registers over nets of up to 24 pins
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if { [regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank] && ![[$inst getMaster] isBlock] } {
    dict set owner $inst $bank
    lappend frontier $inst
  }
}
for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
  set reached [dict create]
  foreach inst $frontier {
    set bank [dict get $owner $inst]
    if { $bank == "shared" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set gate [$other getInst]
        if { ![dict exists $owner $gate] && [is_gate $gate] } {
          dict lappend reached $gate $bank
        }
      }
    }
  }
  set frontier [dict keys $reached]
  dict for {gate banks} $reached {
    set banks [lsort -unique $banks]
    dict set owner $gate [expr { [llength $banks] == 1 ? $banks : "shared" }]
  }
}

set columns [floorplan::column_x]
set channel_x0 $core_x0
set fences [dict create]
dict for {bank stack} [floorplan::bank_macros] {
  set column [dict get $columns $bank]
  set fence [odb::dbRegion_create $block bank_$bank]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence {*}[lmap value [list $channel_x0 $core_y0 \
    [expr { $column - $floorplan::halo_x }] $band_base] { expr { int(round($value * $dbu)) } }]
  dict set fences $bank $fence
  set channel_x0 [expr { $column + [floorplan::macro_width [lindex $stack 0]] + $floorplan::halo_x }]
}
set counts [dict create]
dict for {inst bank} $owner {
  if { $bank != "shared" } {
    [dict get $fences $bank] addInst $inst
    dict incr counts $bank
  }
}
utl::info FLW 832 "Bank fences for global placement hold [join [dict values $counts] {, }] cells."
