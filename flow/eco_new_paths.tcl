foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)

# the port budgets follow the built tree, which the constraints see through this variable
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(ECO_TIMING_SPARES)]
set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file
set cells [get_cells -quiet $names]
if { [llength $names] == 0 || [llength $cells] != [llength $names] } {
  error "[llength $names] cells of the change listed, [llength $cells] found"
}

# every path through a cell of the change, and into its flops, worst one per endpoint
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set data {}
foreach pin [all_registers -data_pins] {
  if { [get_full_name [get_property $pin instance]] in $names } {
    lappend data $pin
  }
}
set out [open $::env(ECO_TIMING_OUT) w]
foreach check {max min} {
  set ends [concat [find_timing_paths -through $outputs -path_delay $check -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to $data -path_delay $check -group_path_count 100000 -endpoint_path_count 1]]
  foreach end $ends {
    puts $out [list $check [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
}
puts $out done
close $out
