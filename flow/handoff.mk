# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of the hardened levels
# ------------------------------------------------------------------------------
# Each level's views come from its final database, in build/handoff/LEVEL:
# GDS, LEF, netlist, one SPEF and one Liberty model a corner, one SDC a mode,
# corner and speed grade, and a manifest. Session logs go to
# build/handoff/logs/LEVEL. make handoff-timing then times each level on these
# views at each grade and sets the result beside that grade's sign-off
# figures, in build/handoff_timing/LEVEL_9g and LEVEL_10g.

HANDOFF_DIR        ?= $(CURDIR)/build/handoff
HANDOFF_TIMING_DIR ?= $(CURDIR)/build/handoff_timing
HANDOFF_LIB_DIR    := $(HANDOFF_DIR)/liberty
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func_hi func_lo shift

# Both grades time the one layout. An SDC's name carries its grade: 9g for
# 9 GS/s (1.125 GHz), 10g for 10 GS/s (1.25 GHz). The Liberty models are made
# with the constraints of the layout's own grade, as its abstract views are.
# Of their arcs only the minimum period of a clock pin counts a constraint,
# the setup uncertainty: on release 1.3's lane at SS the 9g constraints gave
# 854.0 ps and the 10g ones 851.3 ps, and every other line was the same.
HANDOFF_GRADES      ?= 9 10
HANDOFF_MODEL_GRADE ?= 10
HANDOFF_LANE_DB    ?= $(call results_dir,tiadc_lane)/6_final.odb
HANDOFF_TOP_DB     ?= $(call results_dir,tiadc_top)/6_final.odb
HANDOFF_RULES      ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_RC         ?= $(ASAP7_DIR)/setRC.tcl

# Sign-off extracts and times in OpenROAD. The router's own extraction gave
# 10% more wire capacitance than sign-off's, and its timer, even on sign-off's
# parasitics, picked other reference pins and put single slacks at the top up
# to 56 ps away from sign-off's. Parasitics, constraints and the timing check
# therefore run in OpenROAD, one thread a session.
SIGNOFF_TIMER      ?= openroad
HANDOFF_LAYOUT      = $(LAYOUT_EXE) -no_init -threads $(LAYOUT_JOBS)
HANDOFF_TIMER       = $(SIGNOFF_TIMER) -no_splash -no_init -threads 1

# Sign-off runs that make handoff-timing sets the views against, by grade
HANDOFF_SIGNOFF_tiadc_lane_9  ?= $(BUILD)/signoff/tiadc_lane
HANDOFF_SIGNOFF_tiadc_lane_10 ?= $(BUILD)/signoff/tiadc_lane_10g
HANDOFF_SIGNOFF_tiadc_top_9   ?= $(BUILD)/signoff/tiadc_top
HANDOFF_SIGNOFF_tiadc_top_10  ?= $(BUILD)/signoff/tiadc_top_10g

# ------------------------------------------------------------------------------
# Libraries and files of each level
# ------------------------------------------------------------------------------
# Every session reads the cell libraries of one corner, with the clock-gate
# arcs made unconditional as sign-off makes them (see handoff_liberty.tcl).
handoff_cell_libs = $(foreach library,$(call corner_libs,$(1)),\
                      $(if $(filter %.lib,$(library)),$(HANDOFF_LIB_DIR)/$(notdir $(library)),$(library)))
HANDOFF_CELL_COPIES := $(sort $(foreach corner,$(HANDOFF_CORNERS),\
                         $(filter $(HANDOFF_LIB_DIR)/%,$(call handoff_cell_libs,$(corner)))))

$(HANDOFF_LIB_DIR)/%.lib: $(ASAP7_LIBS)/%.lib flow/common/handoff_liberty.tcl
	@mkdir -p $(@D)
	@tclsh flow/common/handoff_liberty.tcl $< $@ > /dev/null

# The top times its lanes by the lanes' own hand-off views of the same corner.
# HANDOFF_LANE_VIEWS=build/tiadc_lane/abstract takes the layout's views
# instead, to compare with a sign-off that read those. The SRAM has one timing
# view, which serves every corner.
HANDOFF_LANE_VIEWS ?= $(HANDOFF_DIR)/tiadc_lane
handoff_macro_libs_tiadc_lane  =
handoff_macro_libs_tiadc_top   = $(HANDOFF_LANE_VIEWS)/tiadc_lane_$(1).lib $(sram_lib)
handoff_macro_lefs_tiadc_lane  =
handoff_macro_lefs_tiadc_top   = $(sram_lef) $(HANDOFF_LANE_VIEWS)/tiadc_lane.lef
handoff_libs                   = $(call handoff_cell_libs,$(2)) $(call handoff_macro_libs_$(1),$(2))
handoff_lefs                   = $(cell_lefs) $(handoff_macro_lefs_$(1))

handoff_build_tiadc_lane   = make layout-lane
handoff_build_tiadc_top    = make handoff-lane and make layout-top

# Required clock arcs of each level's models
handoff_arcs_tiadc_lane    = python3 flow/common/check_view_arcs.py out_clk clk_hi,clk_lo,scan_clk \
                               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tiadc_lane/tiadc_lane_$(corner).lib)
handoff_arcs_tiadc_top     = true

# Views whose figures rest on the SRAM's typical-only view at another corner
handoff_estimates_tiadc_lane =
handoff_estimates_tiadc_top  = $(foreach corner,$(filter-out TT,$(HANDOFF_CORNERS)),tiadc_top_$(corner).lib)

# handoff_sdc_file LEVEL,GRADE,MODE,CORNER
handoff_sdc_file = $(1)_$(2)g_$(3)_$(4).sdc

handoff_files = $(1).gds $(1).lef $(1).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib) \
                $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_file,$(1),$(grade),$(mode),$(corner)))))

# handoff_session LEVEL,STEP,PROGRAM,SCRIPT,ENVIRONMENT
handoff_session = echo "handoff: $(1) $(2)"; \
                  $(5) $(3) -exit flow/common/$(4) > $(HANDOFF_DIR)/logs/$(1)/$(2).log 2>&1 \
                  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)/$(2).log; echo "handoff: $(1) $(2) failed"; exit 1; }

# handoff_by_corner MACRO,LEVEL,ARGUMENT runs $(call MACRO,LEVEL,CORNER,ARGUMENT)
# for every corner side by side, and fails when any of them fails.
handoff_by_corner = pids=""; \
                    $(foreach corner,$(HANDOFF_CORNERS),{ $(call $(1),$(2),$(corner),$(3)) } & pids="$$pids $$!";) \
                    failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed

# handoff_sdc LEVEL,CORNER,DATABASE: the constraints of every grade and mode,
# which read the grade from SPEED_GRADE
handoff_sdc = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                $(call handoff_session,$(1),sdc_$(grade)g_$(mode)_$(2),$(HANDOFF_TIMER),handoff_sdc.tcl,\
                  SPEED_GRADE=$(grade) HANDOFF_LEFS='$(call handoff_lefs,$(1))' HANDOFF_DEF=$(basename $(3)).def \
                  HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' \
                  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
                  HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1)/$(mode).sdc \
                  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_file,$(1),$(grade),$(mode),$(2)));))

# handoff_timing_sessions LEVEL,CORNER,GRADE: every mode timed on the views
handoff_timing_sessions = $(foreach mode,$(HANDOFF_MODES),\
                            echo "handoff timing: $(1) $(3)g $(mode) $(2)"; \
                            HANDOFF_LEFS='$(call handoff_lefs,$(1))' HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' \
                            HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) \
                            HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
                            HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_file,$(1),$(3),$(mode),$(2)) \
                            HANDOFF_OUT=$(HANDOFF_TIMING_DIR)/$(1)_$(3)g/$(mode)_$(2) \
                              $(HANDOFF_TIMER) -exit flow/common/handoff_timing.tcl \
                              > $(HANDOFF_TIMING_DIR)/$(1)_$(3)g/$(mode)_$(2)/session.log 2>&1 \
                              || echo "handoff timing: $(1) $(3)g $(mode) $(2) failed, see its session.log";)

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------
# handoff_level LEVEL,DATABASE
#
# ASAP7 has one set of extraction rules, so the layout is extracted once and
# every corner's SPEF holds that extraction. Constraints are written next,
# one corner, grade and mode a session, and the models are timed with those
# of HANDOFF_MODEL_GRADE.
define handoff_level
	@missing=0; \
	for input in $(2) $(basename $(2)).def $(basename $(2)).gds $(call handoff_lefs,$(1)) \
	  $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_libs_$(1),$(corner)))); do \
	  [ -f $$input ] || { echo "handoff: $(1): $$input is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $(1): run $(handoff_build_$(1)) first"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@echo "handoff: $(1) from $(2)"
	@cp $(basename $(2)).gds $(HANDOFF_DIR)/$(1)/$(1).gds

	@$(call handoff_session,$(1),netlist,$(HANDOFF_LAYOUT),handoff_netlist.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v)

	@$(call handoff_session,$(1),extract,$(HANDOFF_TIMER),handoff_extract.tcl,\
	  HANDOFF_LEFS='$(call handoff_lefs,$(1))' HANDOFF_DEF=$(basename $(2)).def \
	  HANDOFF_UNITS_LIB=$(firstword $(call corner_libs,SS)) HANDOFF_RC=$(HANDOFF_RC) \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(HANDOFF_CORNERS)).spef)
	@$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),\
	  cp $(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(HANDOFF_CORNERS)).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

	@$(call handoff_by_corner,handoff_sdc,$(1),$(2))

	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),model_$(corner),$(HANDOFF_LAYOUT),handoff_model.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(corner))' \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	  HANDOFF_SDCS='$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_file,$(1),$(HANDOFF_MODEL_GRADE),$(mode),$(corner)))' \
	  HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/logs/$(1)/model_$(corner).sdc HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
	  HANDOFF_LEF=$(if $(filter $(firstword $(HANDOFF_CORNERS)),$(corner)),$(HANDOFF_DIR)/$(1)/$(1).lef));)
	@$(handoff_arcs_$(1))

	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),check_$(corner),$(HANDOFF_LAYOUT),handoff_check.tcl,\
	  HANDOFF_DB=$(2) HANDOFF_LIBS='$(call handoff_libs,$(1),$(corner))' HANDOFF_CORNER=$(corner) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_GRADES='$(HANDOFF_GRADES)') \
	  && grep -E "^(ok|FAIL|note) " $(HANDOFF_DIR)/logs/$(1)/check_$(corner).log;)

	@cd $(HANDOFF_DIR)/$(1) && { \
	  echo "# $(1) hand-off views from $(2)"; \
	  echo "# database sha256 $$(sha256sum $(2) | cut -d' ' -f1)"; \
	  echo "# layout sha256 $$(sha256sum $(basename $(2)).def | cut -d' ' -f1) $(basename $(2)).def"; \
	  $(if $(handoff_macro_libs_$(1)),echo "# macro views $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_libs_$(1),$(corner))))";) \
	  echo "# Every corner's SPEF holds the same extraction, since ASAP7 has one rule set, and the"; \
	  echo "# corners differ only in their cell libraries."; \
	  echo "# Each mode and corner has one SDC a speed grade: LEVEL_9g_MODE_CORNER.sdc at 9 GS/s"; \
	  echo "# (1.125 GHz) and LEVEL_10g_MODE_CORNER.sdc at 10 GS/s (1.25 GHz). The Liberty models"; \
	  echo "# were made with the $(HANDOFF_MODEL_GRADE)g constraints and serve both grades. Their minimum period"; \
	  echo "# of each clock pin holds the $(HANDOFF_MODEL_GRADE)g setup uncertainty (24 ps at 10g, 26.67 ps at 9g)."; \
	  $(if $(handoff_estimates_$(1)),echo "# Views marked as estimates time the capture SRAMs at SS and FF by the SRAM's"; \
	    echo "# typical-only view and its 10% derate.";) \
	  printf "%-36s %12s  %-64s  %s\n" file bytes sha256 note; \
	  for file in $(call handoff_files,$(1)); do \
	    [ -s $$file ] || { echo "handoff: $(1): $$file is missing or empty" >&2; exit 1; }; \
	    note=""; \
	    case " $(handoff_estimates_$(1)) " in *" $$file "*) note="estimate";; esac; \
	    printf "%-36s %12s  %-64s  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) "$$note"; \
	  done; } > manifest.part && mv manifest.part manifest.txt
	@cat $(HANDOFF_DIR)/$(1)/manifest.txt
endef

# ------------------------------------------------------------------------------
# Timing on the views
# ------------------------------------------------------------------------------
# handoff_timing LEVEL,GRADE
#
# One session a mode and corner, the corners side by side. A session that
# fails leaves no figure, and the comparison then fails on it.
define handoff_timing
	@[ -f $(HANDOFF_DIR)/$(1)/manifest.txt ] || { echo "handoff timing: $(1): run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_TIMING_DIR)/$(1)_$(2)g
	@mkdir -p $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMING_DIR)/$(1)_$(2)g/$(mode)_$(corner)))
	@-$(call handoff_by_corner,handoff_timing_sessions,$(1),$(2))
	@python3 checks/handoff_timing.py --level $(1) --grade $(2) --signoff $(HANDOFF_SIGNOFF_$(1)_$(2)) \
	  --timing $(HANDOFF_TIMING_DIR)/$(1)_$(2)g --views $(HANDOFF_DIR)/$(1) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  $(if $(handoff_macro_libs_$(1)),--lane-views $(HANDOFF_LANE_VIEWS)) \
	  | tee $(HANDOFF_TIMING_DIR)/$(1)_$(2)g/report.txt
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-lane handoff-top handoff-timing handoff-timing-lane handoff-timing-top

# The top's views are timed with the lane's, so the lane comes first
handoff:
	@$(MAKE) --no-print-directory handoff-lane
	@$(MAKE) --no-print-directory handoff-top

handoff-lane: $(HANDOFF_CELL_COPIES)
	$(call handoff_level,tiadc_lane,$(HANDOFF_LANE_DB))

handoff-top: $(HANDOFF_CELL_COPIES)
	$(call handoff_level,tiadc_top,$(HANDOFF_TOP_DB))

# Both levels are compared at every grade, and the target fails if any misses.
# HANDOFF_GRADES=10 limits a call to one grade.
handoff_timing_runs = $(foreach level,tiadc_lane tiadc_top,$(foreach grade,9 10,handoff-timing-$(level)-$(grade)))

.PHONY: $(handoff_timing_runs)

handoff-timing:
	@status=0; \
	$(MAKE) --no-print-directory handoff-timing-lane || status=1; \
	$(MAKE) --no-print-directory handoff-timing-top || status=1; \
	exit $$status

handoff-timing-lane handoff-timing-top: handoff-timing-%:
	@status=0; \
	for grade in $(HANDOFF_GRADES); do \
	  $(MAKE) --no-print-directory handoff-timing-tiadc_$*-$$grade || status=1; \
	done; \
	exit $$status

# handoff-timing-LEVEL-GRADE, such as handoff-timing-tiadc_top-10
$(handoff_timing_runs): handoff-timing-%: $(HANDOFF_CELL_COPIES)
	$(call handoff_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))
