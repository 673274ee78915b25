source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# the stage's own repair after global routing then sees both modes
load_modes
