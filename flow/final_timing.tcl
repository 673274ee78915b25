source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# the stock report reads the SPEF once; each corner reads it here, in both modes
load_modes
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report final

set paths_file $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 30 -format end >> $paths_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format full_clock_expanded >> $paths_file
