proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS]

# libraries
# the first file sets the time unit (ps), so the macros, in ns, come last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_design_rules -keep_tap_names

# registers
# the RTL check at sign-off pairs registers by name, so none may be merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# modules are kept only for their names: logic is still optimized across them, and the
# flat netlist names every cell by its module path, which the floorplan's regions select by
set_keep_hierarchy -all -across
read_rtl -top [setting SYNTH_TOP] -ignore_assertions {*}[setting SYNTH_SOURCES]
link_design
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# clock gates are instantiated by hand and must survive even where the enable looks constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } {
  set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

set counts [dict create]
set total 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  if { [regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour] } {
    dict incr counts $flavour
    incr total
    set cell_area [expr { $cell_area + $area }]
    if { [string match DFF* $master] } {
      incr flops
    }
  } else {
    set macro_area [expr { $macro_area + $area }]
  }
}
set slvt [expr { [dict exists $counts SL] ? [dict get $counts SL] : 0 }]
set share [expr { $total ? 100.0 * $slvt / $total : 0.0 }]
set summary [open $out_dir/summary.txt w]
puts $summary [format "standard cells       %7d" $total]
puts $summary [format "flip-flops           %7d" $flops]
puts $summary [format "standard-cell area   %9.1f um2" $cell_area]
puts $summary [format "macro area (Liberty) %9.1f um2" $macro_area]
dict for { flavour count } $counts {
  puts $summary [format "flavour %-4s         %7d cells %5.1f %%" $flavour $count [expr { 100.0 * $count / $total }]]
}
# ideal clocks and wires by fan-out alone, so this is only a coarse check
puts $summary [format "worst slack (ideal)  %9.1f ps" [worst_slack -max]]
close $summary

# the vt limit of the specification is checked here so that a netlist over it never reaches layout
if { $share > [setting SYNTH_SLVT_MAX_PCT] } {
  error [format "SLVT cells are %.1f%% of the netlist, over the limit of %s%%" \
    $share $::env(SYNTH_SLVT_MAX_PCT)]
}

write_netlist -flat -paths $out_dir/tce.v
