foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# the base database's layer values, so that unchanged nets extract as in release 1.2
source $::env(ECO_LAYER_RC)
write_db $::env(ECO_ODB)

# the netlist leaves out cells without signal pins (fill, decap, taps), as the flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NET)
puts "eco_database: [llength [[ord::get_db_block] getInsts]] cells, [llength $physical] masters left out of the netlist"
