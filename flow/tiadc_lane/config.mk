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
# Clock tree
# ------------------------------------------------------------------------------
# LVT only: SLVT never enters a clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
