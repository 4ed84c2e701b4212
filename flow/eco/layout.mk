# ------------------------------------------------------------------------------
# layout.mk  ECO stage on the routed top
# ------------------------------------------------------------------------------
# Included by the ECO's make file after the Makefile's layout rules. The start
# is the release top's routed database in its flow results; the ECO runs as a
# variant of the top's flow, which then writes the final report, the netlist,
# the parasitics and the merged GDS as for any variant.

ECO_START_RESULTS := $(call flow_results,tiadc_top)
ECO_WORK          := $(CURDIR)/$(BUILD)/tiadc_top_eco/flow
ECO_RESULTS       := $(ECO_WORK)/results/asap7/tiadc_top/eco
ECO_REPORTS       := $(ECO_WORK)/reports/asap7/tiadc_top/eco
ECO_SYNTH_DIR     ?= $(BUILD)/tiadc_top_eco/synth
ECO_NETLIST       := $(ECO_SYNTH_DIR)/tiadc_top.v
ECO_FINAL_DIR     := $(BUILD)/tiadc_top_eco/final
ECO_PATCH_DIR     := $(BUILD)/tiadc_top_eco/patch

# Fill cells within this distance of an added cell's start point make room
ECO_CLEAR_UM      ?= 3
ECO_EXTRA_NETS    ?=

ECO_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(sram_lef) $(LANE_VIEWS)/tiadc_lane.lef

# eco_flow TARGETS: the top's flow in the ECO variant
define eco_flow
	$(MAKE) -j 1 -S -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/tiadc_top/config.mk \
	  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
	  ECO_PATCH=$(CURDIR)/$(ECO_PATCH_DIR)/patch.tcl \
	  ECO_CLEAR_UM=$(ECO_CLEAR_UM) ECO_EXTRA_NETS='$(ECO_EXTRA_NETS)' \
	  $(1)
endef

# The stage is redone when the content of an input changes
$(ECO_PATCH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(ECO_PATCH_DIR)
	@new=$$(mktemp $@.XXXXXX); \
	{ sha256sum $(ECO_NETLIST) $(ECO_SYNTH_DIR)/tiadc_top.registers.tsv \
	    $(TOP_SYNTH_DIR)/tiadc_top.registers.tsv $(ECO_START_RESULTS)/6_final.odb \
	    $(ECO_START_RESULTS)/6_final.v flow/eco/* flow/tiadc_top/* flow/common/*; \
	  echo "$(ECO_CLEAR_UM) $(ECO_EXTRA_NETS) $(LAYOUT_CORES)"; } | sha256sum > $$new; \
	cmp -s $$new $@ && rm -f $$new || mv $$new $@

.PHONY: eco-layout
eco-layout: $(ECO_FINAL_DIR)/tiadc_top.def

$(ECO_FINAL_DIR)/tiadc_top.def: $(ECO_PATCH_DIR)/inputs.sha256
	@test -f $(ECO_START_RESULTS)/6_final.odb \
	  || { echo "eco-layout: the release top's routed database is needed first"; exit 1; }
	@rm -rf $(ECO_WORK) $(ECO_FINAL_DIR)
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL_DIR)
	python3 flow/eco/compare_netlists.py \
	  --routed $(ECO_START_RESULTS)/6_final.v \
	  --routed-registers $(TOP_SYNTH_DIR)/tiadc_top.registers.tsv \
	  --new $(ECO_NETLIST) --new-registers $(ECO_SYNTH_DIR)/tiadc_top.registers.tsv \
	  --lef $(ECO_LEFS) \
	  --tcl $(ECO_PATCH_DIR)/patch.tcl --summary $(ECO_PATCH_DIR)/summary.json
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(call eco_flow,run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco) \
	  > $(BUILD)/tiadc_top_eco/eco.log 2>&1 || { tail -n 30 $(BUILD)/tiadc_top_eco/eco.log; exit 1; }
	@grep -E "FLW-098[0-9]" $(BUILD)/tiadc_top_eco/eco.log
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_flow,do-6_final.sdc do-6_report do-gds) > $(BUILD)/tiadc_top_eco/finish.log 2>&1 \
	  || { tail -n 30 $(BUILD)/tiadc_top_eco/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/tiadc_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/tiadc_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/tiadc_top.spef
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/tiadc_top.def
	FLOORPLAN_DB=$(ECO_RESULTS)/6_final.odb FLOORPLAN_DEF=$(CURDIR)/$(ECO_FINAL_DIR)/tiadc_top.blockages.def \
	  $(LAYOUT_EXE) -exit flow/eco/write_floorplan.tcl > $(BUILD)/tiadc_top_eco/floorplan.log 2>&1
	@grep "^added" $(ECO_REPORTS)/eco_cells.txt | cut -d " " -f 2 > $(ECO_PATCH_DIR)/added.txt

# Picture of the added cells, from the final DEF
.PHONY: picture-eco
picture-eco:
	@mkdir -p $(BUILD)/layout/pictures
	PICTURE_DEF=$(ECO_FINAL_DIR)/tiadc_top.def PICTURE_CELLS=$(ECO_PATCH_DIR)/added.txt \
	PICTURE_IMAGE=$(CURDIR)/$(BUILD)/layout/pictures/tiadc_top_eco.png \
	PICTURE_LEFS='$(cell_lefs) $(LANE_VIEWS)/tiadc_lane.lef $(sram_lef)' QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit flow/eco/picture.tcl > $(BUILD)/tiadc_top_eco/picture.log 2>&1
