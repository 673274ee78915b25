source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# the constraints of both modes are read again, so the extracted file is read again for every scene
load_modes
read_spef $::env(RESULTS_DIR)/6_final.spef
stage_report final

set paths_file $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 30 -format end >> $paths_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $paths_file
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format full_clock_expanded >> $paths_file
