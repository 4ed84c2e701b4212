# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the hardened levels
# ------------------------------------------------------------------------------
# Each level's views come from its final database, in build/handoff/LEVEL:
# GDS, LEF, netlist, SPEF, one Liberty model a corner, one SDC a mode and a
# manifest. Session logs go to build/handoff/logs/LEVEL.

HANDOFF_DIR        := $(CURDIR)/build/handoff
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func_hi func_lo shift
HANDOFF_LANE_DB    ?= $(call results_dir,tiadc_lane)/6_final.odb
HANDOFF_TOP_DB     ?= $(call results_dir,tiadc_top)/6_final.odb
HANDOFF_LANE_VIEWS ?= $(call views_dir,tiadc_lane)
HANDOFF_RULES      ?= $(ASAP7_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Libraries and files of each level
# ------------------------------------------------------------------------------
# The top times its lanes by the lane views of the same corner, the views that
# it was laid out with. The SRAM has one timing view, which serves every
# corner.
handoff_macros_tiadc_lane  =
handoff_macros_tiadc_top   = $(HANDOFF_LANE_VIEWS)/tiadc_lane_$(1).lib $(sram_lib)
handoff_libs               = $(call corner_libs,$(2)) $(call handoff_macros_$(1),$(2))

handoff_build_tiadc_lane   = make layout-lane
handoff_build_tiadc_top    = make views-lane VIEWS_STAGE=6_final and make layout-top

handoff_files = $(1).gds $(1).lef $(1).v $(1).spef \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# handoff_session LEVEL,STEP,SCRIPT,ENVIRONMENT
handoff_session = echo "handoff: $(1) $(2)"; \
                  $(4) $(LAYOUT_EXE) -no_init -threads $(LAYOUT_JOBS) -exit flow/common/$(3) \
                  > $(HANDOFF_DIR)/logs/$(1)/$(2).log 2>&1 \
                  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)/$(2).log; echo "handoff: $(1) $(2) failed"; exit 1; }

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------
# handoff_level LEVEL,DATABASE
#
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. It
# is extracted first, and the constraints and models are timed with it.
define handoff_level
	@missing=0; \
	for input in $(2) $(basename $(2)).gds \
	  $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macros_$(1),$(corner)))); do \
	  [ -f $$input ] || { echo "handoff: $(1): $$input is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $(1): run $(handoff_build_$(1)) first"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@echo "handoff: $(1) from $(2)"
	@cp $(basename $(2)).gds $(HANDOFF_DIR)/$(1)/$(1).gds

	@$(call handoff_session,$(1),extract,handoff_extract.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v)

	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),sdc_$(mode),handoff_sdc.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner))') \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef CONSTRAINTS_DIR=$(CURDIR)/constraints \
	  HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1)/$(mode).sdc \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc);)

	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),model_$(corner),handoff_model.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(corner))' \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  HANDOFF_SDCS='$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)' \
	  HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/logs/$(1)/model_$(corner).sdc HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
	  HANDOFF_LEF=$(if $(filter $(firstword $(HANDOFF_CORNERS)),$(corner)),$(HANDOFF_DIR)/$(1)/$(1).lef));)

	@$(call handoff_session,$(1),check,handoff_check.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(firstword $(HANDOFF_CORNERS)))' \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODES='$(HANDOFF_MODES)')
	@grep -E "^(ok|FAIL|note) " $(HANDOFF_DIR)/logs/$(1)/check.log

	@cd $(HANDOFF_DIR)/$(1) && { \
	  echo "# $(1) hand-off views from $(2)"; \
	  echo "# database sha256 $$(sha256sum $(2) | cut -d' ' -f1)"; \
	  printf "%-28s %12s  %s\n" file bytes sha256; \
	  for file in $(call handoff_files,$(1)); do \
	    [ -s $$file ] || { echo "handoff: $(1): $$file is missing or empty" >&2; exit 1; }; \
	    printf "%-28s %12s  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > manifest.part && mv manifest.part manifest.txt
	@cat $(HANDOFF_DIR)/$(1)/manifest.txt
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

handoff-lane:
	$(call handoff_level,tiadc_lane,$(HANDOFF_LANE_DB))

handoff-top:
	$(call handoff_level,tiadc_top,$(HANDOFF_TOP_DB))
