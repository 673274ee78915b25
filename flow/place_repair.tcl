# setup repair before the tree
# the clock is still ideal here, so hold is left for after clock tree synthesis
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

source $::env(PROJECT_DIR)/flow/place_report.tcl
