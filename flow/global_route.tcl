source $::env(PROJECT_DIR)/flow/modes.tcl
source $::env(PROJECT_DIR)/flow/stage_report.tcl

# layer capacity
# M2 carries the followpin rails and most pin access, so the router keeps more of it free
# and moves through traffic onto M4 to M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# the stage's own repair after global routing then sees both modes
load_modes
source $::env(TCE_REPAIR_SETTINGS)
