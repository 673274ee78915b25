# setup repair before the tree
# the clock is still ideal here, so hold is left for after clock tree synthesis; the margin is
# the skew that the tree later adds to the paths from the tag macros into the fill control,
# which the repairs after the tree and after global routing could no longer recover
# the flow's detailed placement step sets no don't-use list, and without it this repair chose
# 18,508 cells that the list bars (INVxp33 and the like) in release 1.0
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TCE_REPAIR_SETTINGS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TCE_PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

source $::env(PROJECT_DIR)/flow/place_report.tcl
