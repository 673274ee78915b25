export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build

# design
export DESIGN_NAME     = tce
export DESIGN_NICKNAME = tce
export PLATFORM        = asap7
export PLATFORM_DIR    = $(BUILD_DIR)/platform/asap7

export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/tce.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/tce_func.sdc

# libraries
# LVT gives flops, tie cells and clock buffers; SLVT is there for the late paths
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_SHAPES = fakeram_256x64 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256
MACRO_LEFS   = $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)
MACRO_LIBS   = $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lib/NLDM/$(shape).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# the regfile views carry no layout, which the GDS merge accepts only for these names
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TCE_TARGET_UTILIZATION = 0.63
export TCE_ASPECT_RATIO       = 4
# frozen outline, from the scan netlist at 0.63 and 4:1 (derived in the specification's floorplan section)
export TCE_CORE_WIDTH         = 361.692
export TCE_CORE_HEIGHT        = 90.450
export TCE_CORE_MARGIN        = 1.08
export TCE_MIN_CHANNEL        = 6.0
export TCE_NARROW_CHANNEL     = 10.0
export TCE_PIN_ESCAPE         = 3.0
export TCE_STACK_GAP          = 0.27
export TCE_MACRO_LIFT         = 1.08
export PRE_FLOORPLAN_TCL      = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0
export PDN_TCL                = $(PROJECT_DIR)/flow/pdn.tcl

# scan
# the synchronizers keep their plain flops, so no chain passes through a crossing
export TCE_SCAN_CHAINS = 16
export TCE_SCAN_ENABLE = scan_en
export TCE_SCAN_SKIP   = *u_core_reset.* *u_port_reset.* *_sync.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the timing-driven placement keeps none of its trial buffers: in release 1.0 it kept 4,439 (352 um2),
# and the repair after placement, which now buffers for the slew and load limits alone, left 81 um2
# less cell area at the end of the flow (runs r17 and r18)
export GPL_KEEP_OVERFLOW      = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/spare_cells.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl
export TCE_PLACE_SETUP_MARGIN = 20

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# clock tree
# the builder's own repair after the tree is skipped: the hook first reads the constraints again,
# so that the port budgets follow the tree, and then repairs both modes at both corners
export TCE_SDC_FUNC            = $(PROJECT_DIR)/constraints/tce_func.sdc
export TCE_SDC_SHIFT           = $(PROJECT_DIR)/constraints/tce_shift.sdc
export TCE_CLOCK_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
export TCE_CLOCK_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_L
export TCE_CLOCK_BUFFERS       = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TCE_CLOCK_MAX_SKEW      = 40
# a leaf buffer whose registers arrive more than this (ps) ahead of the mean at the slow corner gets
# a delay buffer after the tree is built
export TCE_CLOCK_EARLY_LEAF    = 15
# a gate or leaf buffer whose port registers arrive more than this (ps) after the mean clk arrival
# at the slow corner moves one level up the tree; sign-off allows 34.5 ps, 5% of the period
export TCE_CLOCK_LATE_PORT     = 20
export TCE_CLOCK_MAX_SLEW      = 45
# an SRAM clock gate joins the tree this many levels above the leaf buffer nearest to it, since the
# gate and the pin buffer behind it take about one stage more than a leaf buffer
export TCE_MACRO_GATE_LEVEL    = 2
# a gate's clock point is picked among the tree nets driven from within this distance (um)
export TCE_GATE_REACH          = 40
export TCE_GATE_NET_LOADS      = 2
# the SRAM clock pins are aimed this far (ps) ahead of the mean register arrival
export TCE_MACRO_EARLY         = 25
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SETUP_SLACK_MARGIN      = 0

# the constraints already carry 8 ps of hold uncertainty; two thirds of the hold ends are scan
# shift paths between neighbouring flops, and a wider margin here buffered thousands of them
# that meet at sign-off
export HOLD_SLACK_MARGIN       = 2

# global route
# its repair after the route runs in both modes, as the one after the tree
# routed without timing: with timing the critical nets kept their direct paths across the macro
# pin edges and left twice the overflow there, and setup has the margin to spare
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# eco
# a macro input under this hold slack at the fast corner gets a buffer in the ECO stage
export TCE_ECO_MACRO_HOLD_MARGIN = 6
export TCE_ECO_HOLD_BUFFER       = BUFx2_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
