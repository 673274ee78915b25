read_db $::env(EQ_LAYOUT_ODB)
set block [ord::get_db_block]

# the scan outputs are not in the reference, so the copy for the check loses them
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# the spare cells drive nothing and stay out of the compare, with their tie nets
set spare_nets {}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 0
    lappend spare_nets $net
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}

set taps {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if { [$master getType] eq "CORE_WELLTAP" } {
    lappend taps [$master getName]
  }
}
write_verilog -remove_cells $taps $::env(EQ_NETLIST)
