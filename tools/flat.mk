# ----------------------------------------------------------------------------
# flat.mk  Flat timing command lines, top with its lanes
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f tools/flat.mk check-flat

LAYPNR         ?= laypnr
BUILD          ?= build
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 1800
FLOW_HOME      ?= /opt/orfs/flow

# The constraints take the grade from SPEED_GRADE, 9 or 10 GS/s, and each
# grade's runs go to a folder of their own. Alone, the check takes the
# constraints' own default, 9 GS/s.
export SPEED_GRADE ?= 9
CHECK_GRADE_DIR    ?= $(BUILD)/checks/g$(SPEED_GRADE)

.PHONY: check-flat

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels come from their sign-off runs.
# FLAT_TOP_SPEF_DIR=none times the top's own nets without parasitics, for a
# top that is not routed yet. FLAT_CLOCKS=ideal leaves out every clock tree.
# Both grades read the same netlists and parasitics, from the sign-off runs
# of either grade.
FLAT_TOP_NETLIST   ?= $(BUILD)/signoff/tiadc_top/layout/final.v
FLAT_LANE_NETLIST  ?= $(BUILD)/signoff/tiadc_lane/layout/final.v
FLAT_TOP_SPEF_DIR  ?= $(BUILD)/signoff/tiadc_top/parasitics
FLAT_LANE_SPEF_DIR ?= $(BUILD)/signoff/tiadc_lane/parasitics
FLAT_LANES         ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
FLAT_MODES         ?= func_hi func_lo shift
FLAT_SDC_DIR       ?= constraints/tiadc_top
FLAT_LANE_SDC      ?= checks/flat_lanes.sdc
FLAT_CLOCKS        ?= propagated
FLAT_DIR           ?= $(CHECK_GRADE_DIR)/flat

# Setup at the slow corner, hold at the slow and the fast one
FLAT_RUNS ?= SS:setup SS:hold FF:hold

flat_platform = $(FLOW_HOME)/platforms/asap7
flat_lefs     = $(flat_platform)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(flat_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(flat_platform)/lef/fakeram_256x64.lef
flat_libs     = $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
                  $(wildcard $(flat_platform)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))) \
                $(flat_platform)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The inputs are copied first, because a sign-off run empties its folder.
# Each mode and corner is a session of its own.
check-flat:
	@case "$(SPEED_GRADE)" in 9|10) ;; \
	  *) echo "FAIL  flat timing: SPEED_GRADE is '$(SPEED_GRADE)', not 9 or 10"; exit 1;; esac
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)/inputs
	@failed=0; \
	for file in $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST); do \
	  test -f $$file || { echo "FAIL  flat timing: netlist $$file not found"; failed=1; }; done; \
	for run in $(FLAT_RUNS); do corner=$${run%%:*}; \
	  for dir in $(FLAT_LANE_SPEF_DIR) $(filter-out none,$(FLAT_TOP_SPEF_DIR)); do \
	    test -f $$dir/$$corner.spef || { echo "FAIL  flat timing: parasitics $$dir/$$corner.spef not found"; failed=1; }; \
	  done; done; \
	exit $$failed
	@cp $(FLAT_TOP_NETLIST) $(FLAT_DIR)/inputs/top.v
	@cp $(FLAT_LANE_NETLIST) $(FLAT_DIR)/inputs/lane.v
	@for run in $(FLAT_RUNS); do corner=$${run%%:*}; \
	  cp $(FLAT_LANE_SPEF_DIR)/$$corner.spef $(FLAT_DIR)/inputs/lane_$$corner.spef; \
	  $(if $(filter none,$(FLAT_TOP_SPEF_DIR)),,cp $(FLAT_TOP_SPEF_DIR)/$$corner.spef $(FLAT_DIR)/inputs/top_$$corner.spef;) \
	done
	@failed=0; \
	for run in $(FLAT_RUNS); do corner=$${run%%:*}; check=$${run##*:}; \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$$mode.$$corner.$$check.log; \
	    FLAT_LEFS='$(flat_lefs)' \
	    FLAT_LIBS="$$(case $$corner in SS) echo '$(call flat_libs,SS)';; FF) echo '$(call flat_libs,FF)';; \
	                  TT) echo '$(call flat_libs,TT)';; esac)" \
	    FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/top.v FLAT_LANE_NETLIST=$(FLAT_DIR)/inputs/lane.v \
	    FLAT_TOP_SPEF=$(if $(filter none,$(FLAT_TOP_SPEF_DIR)),none,$(FLAT_DIR)/inputs/top_$$corner.spef) \
	    FLAT_LANE_SPEF=$(FLAT_DIR)/inputs/lane_$$corner.spef FLAT_LANES='$(FLAT_LANES)' \
	    FLAT_MODE=$$mode FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_LANE_SDC=$(FLAT_LANE_SDC) \
	    FLAT_CORNER=$$corner FLAT_CHECK=$$check FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_GRADE=$(SPEED_GRADE) \
	      timeout $(CHECK_TIMEOUT) $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
	      > $$log 2>&1 || failed=1; \
	    grep -E "^(FAIL|NOTE|PASS)|^  (top|lane|crossing) " $$log || tail -n 5 $$log; \
	    grep -q "^PASS  flat timing" $$log || failed=1; \
	  done; \
	done; \
	grep -h "^FIGURE" $(FLAT_DIR)/*.log; \
	exit $$failed
