# ------------------------------------------------------------------------------
# config.mk  Layout settings of the calibration lane
# ------------------------------------------------------------------------------

export LANE_FLOW_DIR   := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR     ?= $(realpath $(LANE_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = tiadc_lane
export DESIGN_NICKNAME = tiadc_lane
export PLATFORM        = asap7

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
export SDC_FILE        ?= $(CONSTRAINTS_DIR)/tiadc_lane/func_hi.sdc

# LVT first: flops, clock buffers, taps and fill take the first Vt named
export ASAP7_USE_VT    = LVT RVT SLVT

# The platform's list, DFFHQx4 (no scan twin) and the storage cells of the
# later Vts, so that every flop stays LVT. The platform sets this list after
# the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                                 $(foreach vt,R SL,*DFF*_ASAP7_75t_$(vt) \
                                   SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))

export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/dont_use.tcl

# Setup repair at SS, hold at FF
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Core 63.72 x 146.61 um (1180 sites by 543 rows, 9,342 um2), portrait 1:2.30,
# sized for about 58% final utilization: 4,412 um2 synthesized, 500 um2 for the
# scan flops (SDFHx1 is 0.073 um2 larger than DFFHQNx1) and 12% for taps,
# clock tree and repair give 5,500 um2. Two empty rows at the north and south
# edges keep the M5 straps clear of the M5 signal pins there.
export DIE_AREA        = 0 0 63.720 147.690
export CORE_AREA       = 0 0.540 63.720 147.150

export FOOTPRINT_TCL      = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(COMMON_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(COMMON_FLOW_DIR)/save_floorplan.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.64
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Flops are swapped after the floorplan (floorplan.tcl) and stitched by
# location after global placement. Every scan flop hangs on the clock switch,
# so the four chains split that one root into strips and need no lockup latch.
# Two columns a strip bring both ends of each chain back to the north edge.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 4
export SCAN_ROOTS            = u_clock_switch.u_test_mux.u_mux lane
export SCAN_CHAIN_ROOTS      = lane lane lane lane
export SCAN_COLUMN_WIDTH     = 8
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER    = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT    = 24

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The flow reads func_hi; the hooks after the tree and after global routing
# add func_lo and shift, so that hold is repaired in all three at FF.
export FLOW_MAIN_MODE     = func_hi
export FLOW_MODES         = func_lo shift
export FLOW_MODE_SDC_DIR  = $(CONSTRAINTS_DIR)/tiadc_lane
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# LVT only: SLVT never enters a clock tree. The lane tree starts at the clock
# switch's output; each raw source gets a small tree of its own for the
# switch's synchronisers. out_clk leaves on a buffer at the switch, which
# is placed at the out_clk pin.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_SWITCH_OUTPUT  = u_clock_switch.u_test_mux.u_mux
export CLOCK_ROOT_NET       = lane_clock
export CLOCK_SOURCE_PORTS   = clk_hi clk_lo
export CLOCK_INPUT_PORTS    = clk_hi clk_lo scan_clk
export FORWARDED_CLOCK_PORT = out_clk
export CLOCK_FORWARD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_ROOT_PIN_DISTANCE = 1.5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                  -buf_list {$(CTS_BUF_LIST)} -clk_nets {$(CLOCK_ROOT_NET) clk_hi_flops clk_lo_flops}

export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Repair can take out port buffers: post_grt.tcl puts one back where needed.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/post_grt.tcl
export PORT_BUFFER           = BUFx2_ASAP7_75t_R
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/save_route.tcl
export SKIP_REPORT_METRICS   = 1
