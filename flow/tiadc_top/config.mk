# ------------------------------------------------------------------------------
# config.mk  Layout settings of the converter back end top
# ------------------------------------------------------------------------------

export TOP_FLOW_DIR    := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR     ?= $(realpath $(TOP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = tiadc_top
export DESIGN_NICKNAME = tiadc_top
export PLATFORM        = asap7

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
export SDC_FILE        ?= $(CONSTRAINTS_DIR)/tiadc_top/func_hi.sdc

export ASAP7_USE_VT    = LVT RVT SLVT

# The platform's list, DFFHQx4 (no scan twin) and the storage cells of the
# later Vts, so that every flop stays LVT. The platform sets this list after
# the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                                 $(foreach vt,R SL,*DFF*_ASAP7_75t_$(vt) \
                                   SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))

export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/dont_use.tcl

# ------------------------------------------------------------------------------
# Macros: the hardened lane and the capture SRAMs
# ------------------------------------------------------------------------------
# LANE_VIEWS holds the lane's LEF and one Liberty view a corner, written from
# the lane's layout (tiadc_lane.lef, tiadc_lane_SS.lib, tiadc_lane_FF.lib).
export LANE_VIEWS      ?= $(PROJECT_DIR)/build/tiadc_lane/abstract
export SRAM_NAME        = fakeram_256x64

export ADDITIONAL_LEFS  = $(LANE_VIEWS)/tiadc_lane.lef \
                          $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/tiadc_lane_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/tiadc_lane_FF.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Width: eight lanes of 63.72 um, six 10.8 um channels, the 60 um PLL keep-out
# with a 10.8 um gap on each side (12,152 sites). Height: the 147.69 um lanes,
# a 27 um FIFO band, the 42 um SRAM row with its halo and a 20 um band for the
# DSP output stage (880 rows). Four empty rows at the north edge keep the M5
# straps clear of the DSP bus pins.
export DIE_AREA        = 0 0 656.208 237.600
export CORE_AREA       = 0 0 656.208 236.520

export LANE_CHANNEL     = 10.8
export FIFO_BAND        = 27.0
export SRAM_PIN_CHANNEL = 16.2
export SRAM_CENTRE_GAP  = 21.6
export KEEPOUT_SIZE     = 60 45

export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/placement.tcl
export TAPCELL_TCL        = $(COMMON_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(COMMON_FLOW_DIR)/save_floorplan.tcl

# Synthesis gives each lane its own tie cells; spreading them again would put
# them in the lanes' row halo, off the grid, before placement.
export SKIP_REPAIR_TIE_FANOUT = 1

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60

# The converter ports meet the lane pins at the die edge, and the DSP bus and
# APB outputs leave from registers; a port buffer would pull each converter
# net sideways out from under its lane, where only M7 is free.
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/join_groups.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Flops are swapped after the floorplan (placement.tcl). After global
# placement the top's own flops are stitched into the last SCAN_CHAINS scan
# ports by clock root. Each lane's FIFO write side (1,564 flops on its
# out_clk) is a chain of its own, and the DSP root (2,246) is split in two,
# the west half followed by the PCLK root (152) through a lockup latch. No
# chain is then longer than a lane's own (1,845). Inside a chain the flops of
# one clock gate follow each other, so each FIFO chain changes clock net in
# just 16 of its links.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 10
export SCAN_PCLK_ROOT        = u_pclk_mux.u_mux
export SCAN_DSP_ROOT         = u_dsp_clock.u_test_mux.u_mux
export SCAN_ROOTS            = $(SCAN_DSP_ROOT) dsp $(SCAN_PCLK_ROOT) pclk
export SCAN_BLOCK_ROOT_PIN   = out_clk
export SCAN_CHAIN_ROOTS      = $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane)) dsp+pclk dsp
export SCAN_COLUMN_WIDTH     = 10
export SCAN_LOCKUP_LATCH     = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_BUFFER    = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT    = 24

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The flow reads func_hi; the hooks after the tree and after global routing
# add func_lo and shift, so that hold is repaired in all three at FF. The
# hold margin leaves room at the SRAM inputs, which need 50 ps at every
# corner.
export FLOW_MAIN_MODE     = func_hi
export FLOW_MODES         = func_lo shift
export FLOW_MODE_SDC_DIR  = $(CONSTRAINTS_DIR)/tiadc_top
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Every scan input (the lanes' chains 0 to 31, the top's own 32 to 41) takes
# 50 ps more hold in shift in the flow than in the constraints, for the
# lanes' registers that the flow cannot see (modes.tcl).
export FLOW_SCAN_HOLD_INPUTS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 \
                               21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41
export FLOW_SCAN_HOLD_EXTRA  = 50

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# LVT only: SLVT never enters a clock tree. Roots: the DSP clock switch at
# the die's centre, the PCLK test multiplexer and each lane's out_clk, which
# feeds its FIFO's write side. After the tree, each SRAM gets a buffer of its
# own beside the leaf buffer of its nearest DSP register.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOTS         = u_dsp_clock.u_test_mux.u_mux dsp_clock u_pclk_mux.u_mux apb_clock
export DSP_CLOCK_MERGE     = u_dsp_clock.u_merge
export CLOCK_SOURCE_PORTS  = dsp_clk_hi dsp_clk_lo
export CLOCK_SOURCE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_INPUT_PORTS   = scan_clk pclk dsp_clk_hi dsp_clk_lo adc*_clk_hi adc*_clk_lo
export SRAM_CLOCK_PIN      = clk
export SRAM_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_L

# scan_clk: a tree of equal branches to the lanes' test inputs and to the DSP
# and PCLK roots, built after the tree (scan_clock.tcl)
export SCAN_CLOCK_PORT              = scan_clk
export SCAN_CLOCK_ROOT_BUFFER       = BUFx24_ASAP7_75t_L
export SCAN_CLOCK_BRANCH_BUFFER     = BUFx16f_ASAP7_75t_L
export SCAN_CLOCK_LEAF_BUFFER       = BUFx6f_ASAP7_75t_L
export SCAN_CLOCK_TRUNK_STEP        = 100
export SCAN_CLOCK_DELAY_BUFFER      = BUFx2_ASAP7_75t_L
export SCAN_CLOCK_PCLK_DELAY_STAGES = 6
export SCAN_CLOCK_CORE_DETOUR       = 1.0
export CONVERTER_CLOCK_PORTS = ^adc[0-7]_clk_(hi|lo)$$
export CTS_ARGS = -max_skew 40 -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12f_ASAP7_75t_L \
                  -sink_clustering_buffer BUFx4_ASAP7_75t_L

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_roots.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The lanes leave only M7 free above them, and the keep-out is blocked on
# every layer (floorplan.tcl). The build's repair settings are read before
# the stage's repair (repair_settings.tcl), as before the tree's.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/repair_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export PORT_BUFFER           = BUFx4_ASAP7_75t_R
# The last repair of the global routes mends the slew of the scan_en tree and
# the test_mode nets, which every mode holds constant (test_nets.tcl), with 5%
# of the limit in hand: on release 2.1's layout no slew over 150 ps grew by
# more than 1.6% from the global routes' estimate to sign-off's extraction.
export TEST_NETS_SLEW_LIMIT  = 320
export TEST_NETS_SLEW_MARGIN = 5
export CONVERTER_PORTS       = ^adc[0-7]_(data|index|trim|clk_hi|clk_lo)\[?
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW_DIR)/save_route.tcl
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# The lane's own GDS is merged into the top's; the SRAMs stay black boxes.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tiadc_lane/final/tiadc_lane.gds
