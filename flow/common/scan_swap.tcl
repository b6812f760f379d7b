# Replaces every plain DFFHQN flop by the SDFH flop of the same drive and threshold voltage, with its scan
# enable on the given port. Both have an inverting output, so the function stays. The scan input stays
# open until the chains are stitched after the first global placement.
proc swap_scan_flops { scan_enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $scan_enable_port]
  if { $enable_term == "NULL" || [$enable_term getNet] == "NULL" } {
    utl::error FLW 701 "Scan enable port $scan_enable_port is missing or unconnected."
  }
  set scan_enable [$enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $scan_master == "NULL" } {
      utl::error FLW 702 "No scan flop SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]."
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Registers without a scan twin (asynchronous reset) stay as they are and never join a chain
  set plain 0
  foreach inst [$block getInsts] {
    if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
      incr plain
    }
  }
  utl::info FLW 703 "Scan: $swapped flops swapped, $plain registers and latches without a scan input left."
  return $swapped
}
