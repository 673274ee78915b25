read_db $::env(EQ_LAYOUT_ODB)
set block [ord::get_db_block]

# the scan outputs are not in the reference, so the copy for the check loses them
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

set taps {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if { [$master getType] eq "CORE_WELLTAP" } {
    lappend taps [$master getName]
  }
}
write_verilog -remove_cells $taps $::env(EQ_NETLIST)
