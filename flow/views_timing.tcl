# the SRAM libraries hold a typical view only, so the macro arcs of every corner's model are estimates
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the port budgets follow the built tree, which the constraints see through this variable
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)

# sample output, to compare with the model
report_checks -to [get_ports $::env(VIEWS_SAMPLE)] -path_delay min_max
