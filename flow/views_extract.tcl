# the libraries set the units of the platform's layer values
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# the LEF gives the cuts no resistance, and the rules file holds none either
source $::env(VIEWS_RC)
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "CUT" || [$layer getResistance] > 0 || [$layer getLowerLayer] eq "NULL" } {
    continue
  }
  if { [[$layer getLowerLayer] getResistance] > 0 } {
    error "the cut layer [$layer getName] has no resistance after [file tail $::env(VIEWS_RC)]"
  }
}

# parasitics
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
