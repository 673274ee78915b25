set paths_file $::env(REPORTS_DIR)/3_place_paths.txt

estimate_parasitics -placement

# cell mix and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [string match SDF* $name] || [string match DFF* $name] } {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set slvt_share [expr { 100.0 * $slvt / max($cells, 1) }]
puts "place summary: cells $cells, flops $flops, SLVT [format %.1f $slvt_share] %"
puts [format "place summary: cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f %%" \
  $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts "place summary: worst setup slack by path group at the slow corner"
report_checks -path_delay max -scenes slow -format slack_only -digits 1
puts "place summary: total negative setup slack, worst corner of each endpoint"
report_tns -max -digits 1

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths_file
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1 >> $paths_file

# repair may swap cells to SLVT, so the limit of the specification is checked again
if { $slvt_share > $::env(TCE_SLVT_MAX_PCT) } {
  error [format "SLVT cells are %.1f%% of the placed design, over the limit of %s%%" \
    $slvt_share $::env(TCE_SLVT_MAX_PCT)]
}
