# ------------------------------------------------------------------------------
# layout.mk  Views, placed reports and pictures of the hardened levels
# ------------------------------------------------------------------------------
# Included by the Makefile after the tool settings, which give LAYOUT_EXE (the
# place-and-route program, with OpenROAD's command line) and FLOW_HOME.

PICTURE_EXE  ?= openroad
LAYOUT_JOBS  ?= 4
ASAP7_DIR    ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS   ?= $(ASAP7_DIR)/lib/NLDM
LAYOUT_VARIANT ?= base
LAYOUT_STAGE ?= 3_place
VIEWS_STAGE  ?= $(LAYOUT_STAGE)

# Cell libraries of one corner (SS, TT or FF), every Vt
corner_libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
                $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))

sram_lib    = $(ASAP7_LIBS)/fakeram_256x64.lib
sram_lef    = $(ASAP7_DIR)/lef/fakeram_256x64.lef
cell_lefs   = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

results_dir = $(CURDIR)/build/$(1)/flow/results/asap7/$(1)/$(LAYOUT_VARIANT)
views_dir   = $(CURDIR)/build/$(1)/abstract
reports_dir = $(CURDIR)/build/$(1)/reports

# ------------------------------------------------------------------------------
# Lane layout to GDS
# ------------------------------------------------------------------------------
# The whole flow, from the synthesized netlist to the routed and filled lane,
# then the files that sign-off reads. Each stage leaves a DEF beside its
# database.
LANE_FINAL_DIR := $(CURDIR)/build/tiadc_lane/final

.PHONY: layout-lane
layout-lane: $(LANE_NETLIST)
	$(call layout_flow,tiadc_lane,$(LANE_NETLIST),finish)
	@mkdir -p $(LANE_FINAL_DIR)
	cp $(call results_dir,tiadc_lane)/6_final.def $(LANE_FINAL_DIR)/tiadc_lane.def
	cp $(call results_dir,tiadc_lane)/6_final.gds $(LANE_FINAL_DIR)/tiadc_lane.gds
	cp $(call results_dir,tiadc_lane)/6_final.v $(LANE_FINAL_DIR)/tiadc_lane.v
	cp $(call results_dir,tiadc_lane)/6_final.odb $(LANE_FINAL_DIR)/tiadc_lane.odb

# Every scan flop on one of the four chains, traced in the final layout
.PHONY: chains-lane
chains-lane:
	CHAINS_DB=$(LANE_FINAL_DIR)/tiadc_lane.odb SCAN_CHAINS=4 \
	  $(LAYOUT_EXE) -exit flow/common/check_chains.tcl

# ------------------------------------------------------------------------------
# Lane views for the top
# ------------------------------------------------------------------------------
# Constraints first, then one session a corner; the LEF comes with the first.
# Views from a stage after the clock tree (VIEWS_STAGE=4_cts and later) time
# the tree as built.
LANE_VIEW_CLOCKS := ADC_HI clk_hi $(if $(filter 10,$(SPEED_GRADE)),800.00,888.89) ADC_LO clk_lo 1333.33 SCAN_CLK scan_clk 10000.0
VIEWS_CLOCK_TREE  = $(if $(filter 1_% 2_% 3_%,$(VIEWS_STAGE)),0,1)
VIEWS_ROUTED      = $(if $(filter 5_2% 5_3% 6_%,$(VIEWS_STAGE)),1,0)

.PHONY: views-lane
views-lane:
	@mkdir -p $(call views_dir,tiadc_lane)
	PLATFORM_DIR=$(ASAP7_DIR) CONSTRAINTS_DIR=$(CURDIR)/constraints \
	ABSTRACT_DB=$(call results_dir,tiadc_lane)/$(VIEWS_STAGE).odb \
	ABSTRACT_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
	ABSTRACT_MODE_SDC=$(CURDIR)/constraints/tiadc_lane/func_hi.sdc \
	ABSTRACT_LIBS='$(call corner_libs,SS)' \
	ABSTRACT_SDC=$(call views_dir,tiadc_lane)/abstract.sdc \
	ABSTRACT_EXTRA_CLOCKS='$(LANE_VIEW_CLOCKS)' \
	  $(LAYOUT_EXE) -threads $(LAYOUT_JOBS) -exit flow/common/abstract_sdc.tcl \
	  > $(call views_dir,tiadc_lane)/abstract_sdc.log
	$(foreach corner,SS TT FF,\
	PLATFORM_DIR=$(ASAP7_DIR) \
	ABSTRACT_DB=$(call results_dir,tiadc_lane)/$(VIEWS_STAGE).odb \
	ABSTRACT_CLOCK_TREE=$(VIEWS_CLOCK_TREE) ABSTRACT_ROUTED=$(VIEWS_ROUTED) \
	ABSTRACT_SDC=$(call views_dir,tiadc_lane)/abstract.sdc \
	ABSTRACT_LIBS='$(call corner_libs,$(corner))' ABSTRACT_CORNER=$(corner) \
	ABSTRACT_DIR=$(call views_dir,tiadc_lane) ABSTRACT_LEF=$(if $(filter SS,$(corner)),1,0) \
	  $(LAYOUT_EXE) -threads $(LAYOUT_JOBS) -exit flow/common/abstract.tcl \
	  > $(call views_dir,tiadc_lane)/abstract_$(corner).log &&) true
	python3 flow/common/check_view_arcs.py out_clk clk_hi,clk_lo,scan_clk \
	  $(foreach corner,SS TT FF,$(call views_dir,tiadc_lane)/tiadc_lane_$(corner).lib)

# ------------------------------------------------------------------------------
# Placed timing by mode at SS
# ------------------------------------------------------------------------------
# report-placed LEVEL,MODE,EXTRA_LIBS
define report_placed
	@mkdir -p $(call reports_dir,$(1))
	PLATFORM_DIR=$(ASAP7_DIR) CONSTRAINTS_DIR=$(CURDIR)/constraints \
	REPORT_DB=$(call results_dir,$(1))/$(LAYOUT_STAGE).odb REPORT_MODE=$(2) \
	REPORT_MODE_SDC=$(CURDIR)/constraints/$(1)/$(2).sdc \
	REPORT_LIBS='$(call corner_libs,SS) $(3)' \
	  $(LAYOUT_EXE) -threads $(LAYOUT_JOBS) -exit flow/common/report_placed.tcl \
	  > $(call reports_dir,$(1))/$(LAYOUT_STAGE)_$(2).rpt
	@grep -E "^(utilization|worst slack|tns)" $(call reports_dir,$(1))/$(LAYOUT_STAGE)_$(2).rpt

endef

.PHONY: report-lane report-top
report-lane:
	$(foreach mode,func_hi func_lo shift,$(call report_placed,tiadc_lane,$(mode),))

report-top:
	$(foreach mode,func_hi func_lo shift,$(call report_placed,tiadc_top,$(mode),\
	  $(sram_lib) $(call views_dir,tiadc_lane)/tiadc_lane_SS.lib))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# picture LEVEL,EXTRA_LEFS,PIXELS[,DEF,NAME]
define picture
	PICTURE_DEF=$(or $(4),$(call results_dir,$(1))/3_5_place_dp.def) \
	PICTURE_ROUTED=$(if $(4),1,0) \
	PICTURE_IMAGE=$(if $(4),$(CURDIR)/build/layout/pictures/$(1)_$(5).png,$(CURDIR)/build/$(1)/$(1)_placed.png) \
	PICTURE_LEFS='$(cell_lefs) $(2)' PICTURE_PIXELS=$(3) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit flow/common/picture.tcl > $(CURDIR)/build/$(1)/picture.log
endef

.PHONY: picture-lane picture-lane-routed picture-top
picture-lane:
	$(call picture,tiadc_lane,,1600)

picture-lane-routed:
	@mkdir -p build/layout/pictures
	$(call picture,tiadc_lane,,1600,$(LANE_FINAL_DIR)/tiadc_lane.def,routed)

picture-top:
	$(call picture,tiadc_top,$(call views_dir,tiadc_lane)/tiadc_lane.lef $(sram_lef),5000)
