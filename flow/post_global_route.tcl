estimate_parasitics -global_routing
stage_report global_route

report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $::env(REPORTS_DIR)/5_global_route_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 30 -format end \
  >> $::env(REPORTS_DIR)/5_global_route_paths.txt
