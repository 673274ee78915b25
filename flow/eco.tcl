source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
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

# macro inputs short of the hold margin at the fast corner, in either mode
proc thin_macro_inputs { margin } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set thin {}
  foreach path [find_timing_paths -path_delay min -to $pins -scenes {fast shift_fast} \
                  -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if { $pin ni $thin } {
      lappend thin $pin
    }
  }
  return $thin
}

# timing of the routed design
# the database is written only after an edit: extraction drops the router's patches, which a
# new detailed route puts back
extracted_timing $::env(RESULTS_DIR)/5_4_eco_before.spef
stage_report routed
set failing [failing_scenes]

# the sign-off extraction gave an address-tag macro input 4.0 ps less hold slack at the fast corner
# than this one (run r12), so each macro input under the margin gets a buffer ahead of it
set margin $::env(TCE_ECO_MACRO_HOLD_MARGIN)
set thin [thin_macro_inputs $margin]
set added_list [open $::env(REPORTS_DIR)/5_4_eco_added.txt w]
if { ![llength $failing] && ![llength $thin] } {
  close $added_list
  puts "eco: every scene meets setup and hold, the routed design stands"
  exit
}
puts "eco: repair in [join $failing {, }]; [llength $thin] macro inputs under $margin ps of hold"

# incremental repair
# fillers make way for new cells, and only the nets whose pins moved are routed again
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set count 0
foreach pin $thin {
  incr count
  insert_buffer -buffer_cell $::env(TCE_ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$count -net_name eco_hold_$count
  puts "eco: hold buffer before $pin"
}
source $::env(TCE_REPAIR_SETTINGS)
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

# the cells that this stage added, for the count of hold buffers by class
foreach inst [[ord::get_db_block] getInsts] {
  if { ![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller] } {
    puts $added_list [$inst getName]
  }
}
close $added_list

extracted_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
stage_report eco
