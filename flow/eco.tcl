source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

load_design 5_3_fillcell.odb 5_1_grt.sdc
load_modes

# the file is read once for every scene: read by corner it reached the functional scenes alone,
# and the shift scenes, timed without wires, showed 900 hold misses that were not there
proc extracted_timing { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc failing_scenes { } {
  set failing {}
  foreach mode [modes_in_session] {
    foreach corner { slow fast } {
      set scene [scene_name $mode $corner]
      if { [sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0 } {
        lappend failing $scene
      }
    }
  }
  return $failing
}

# timing of the routed design
# the database is written only after an edit: extraction drops the router's patches, which a
# new detailed route puts back
extracted_timing $::env(RESULTS_DIR)/5_4_eco_before.spef
stage_report routed
set failing [failing_scenes]
if { ![llength $failing] } {
  puts "eco: every scene meets setup and hold, the routed design stands"
  exit
}
puts "eco: repair in [join $failing {, }]"

# incremental repair
# fillers make way for new cells, and only the nets whose pins moved are routed again
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb

extracted_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
stage_report eco
