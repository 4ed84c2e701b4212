# ----------------------------------------------------------------------------
# checks.mk  Tool command lines of the project's own checks
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f tools/checks.mk check-switch

POPPY          ?= poppy
LAYPNR         ?= laypnr
BUILD          ?= build
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 1800

# ----------------------------------------------------------------------------
# Speed grade and output folders
# ----------------------------------------------------------------------------
# The Makefile exports SPEED_GRADE; alone, these checks take the constraints'
# own default, the specification's 9 GS/s. Checks whose figures follow the
# clock period write under the grade's folder, so that both grades can run
# side by side. The others read the one layout and no period, and write
# under the common folder.
export SPEED_GRADE ?= 9
CHECK_GRADE_DIR    ?= $(BUILD)/checks/g$(SPEED_GRADE)
CHECK_COMMON_DIR   ?= $(BUILD)/checks/common

# check_grade NAME: fails the recipe unless SPEED_GRADE is 9 or 10
check_grade = case "$(SPEED_GRADE)" in 9|10) ;; \
                *) echo "FAIL  $(1): SPEED_GRADE is '$(SPEED_GRADE)', not 9 or 10"; exit 1;; esac

# Netlists run from X with the kit's cell models and no specify paths, so
# every cell is zero-delay and the bench times edges against its sources.
CHECK_SIM_NETLIST = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS)
CHECK_SIM_RTL     = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS)

check_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: check-switch check-xcheck check-xcheck-lane check-xcheck-top check-xcheck-netlist \
        check-vt check-clock-tree check-hold-buffers

# ----------------------------------------------------------------------------
# Clock switch simulation on a lane netlist
# ----------------------------------------------------------------------------
# The netlist is copied first, so that a rebuild during the run changes
# nothing. SWITCH_NETLIST takes the routed netlist as well. The bench runs
# the high rate of SPEED_GRADE against the low rate of 750 MHz.
SWITCH_NETLIST ?= $(BUILD)/tiadc_lane/synth/tiadc_lane.v
SWITCH_DIR     ?= $(CHECK_GRADE_DIR)/switch
SWITCH_SEED    ?= 1
SWITCH_COUNT   ?= 50

check-switch:
	@$(call check_grade,clock switch simulation)
	@mkdir -p $(SWITCH_DIR) && rm -f $(SWITCH_DIR)/netlist.v $(SWITCH_DIR)/cells.v $(SWITCH_DIR)/switch.log
	@cp $(SWITCH_NETLIST) $(SWITCH_DIR)/netlist.v
	@python3 checks/cell_models.py --out $(SWITCH_DIR)/cells.v $(SWITCH_DIR)/netlist.v
	@$(CHECK_SIM_NETLIST) --top switch_tb --seed $(SWITCH_SEED) $(SWITCH_DIR)/cells.v $(SWITCH_DIR)/netlist.v \
	  tb/switch/switch_tb.sv +seed=$(SWITCH_SEED) +switches=$(SWITCH_COUNT) +grade=$(SPEED_GRADE) \
	  > $(SWITCH_DIR)/switch.log 2>&1; \
	  python3 checks/switch_report.py --status $$? --grade $(SPEED_GRADE) --switches $(SWITCH_COUNT) \
	  $(SWITCH_DIR)/switch.log

# ----------------------------------------------------------------------------
# Four-state reset simulation, RTL and netlists
# ----------------------------------------------------------------------------
# The RTL runs with the bench's models of the LVT wrapper cells, a netlist
# with the kit's models of every cell it uses. The top's netlist takes the
# lane's netlist for each of its eight lanes. The cells are zero-delay, so
# the benches' clock periods set no figure and the check serves both grades.
XCHECK_DIR          ?= $(CHECK_COMMON_DIR)/xcheck
XCHECK_LANE_FILES   ?= $(call check_rtl_files,tiadc_lane)
XCHECK_TOP_FILES    ?= $(call check_rtl_files,tiadc_top)
XCHECK_LANE_NETLIST ?= $(BUILD)/tiadc_lane/synth/tiadc_lane.v
XCHECK_TOP_NETLIST  ?= $(BUILD)/tiadc_top/synth/tiadc_top.v
CHECK_BENCH_CELLS   := tb/models/asap7_lvt_cells.sv
CHECK_BENCH_RAM     := tb/models/fakeram_256x64.sv

# xcheck_run LEVEL,NAME,FILES,SIMULATOR
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@$(4) --top xcheck_$(subst tiadc_,,$(1))_tb $(3) tb/xcheck/xcheck_$(subst tiadc_,,$(1))_tb.sv \
	  > $(XCHECK_DIR)/$(2).log 2>&1; \
	  python3 checks/xcheck_report.py --status $$? $(1) $(XCHECK_DIR)/$(2).log
endef

check-xcheck: check-xcheck-lane check-xcheck-top

check-xcheck-lane:
	$(call xcheck_run,tiadc_lane,lane_rtl,$(XCHECK_LANE_FILES) $(CHECK_BENCH_CELLS),$(CHECK_SIM_RTL))

check-xcheck-top:
	$(call xcheck_run,tiadc_top,top_rtl,$(XCHECK_TOP_FILES) $(CHECK_BENCH_CELLS) $(CHECK_BENCH_RAM),$(CHECK_SIM_RTL))

check-xcheck-netlist:
	@mkdir -p $(XCHECK_DIR)/netlist && rm -f $(XCHECK_DIR)/netlist/*.v
	@cp $(XCHECK_LANE_NETLIST) $(XCHECK_DIR)/netlist/lane.v
	@cp $(XCHECK_TOP_NETLIST) $(XCHECK_DIR)/netlist/top.v
	@python3 checks/cell_models.py --out $(XCHECK_DIR)/netlist/cells.v \
	  $(XCHECK_DIR)/netlist/lane.v $(XCHECK_DIR)/netlist/top.v
	$(call xcheck_run,tiadc_lane,lane_netlist,$(XCHECK_DIR)/netlist/cells.v $(XCHECK_DIR)/netlist/lane.v,$(CHECK_SIM_NETLIST))
	$(call xcheck_run,tiadc_top,top_netlist,$(XCHECK_DIR)/netlist/cells.v $(XCHECK_DIR)/netlist/lane.v \
	  $(XCHECK_DIR)/netlist/top.v $(CHECK_BENCH_RAM),$(CHECK_SIM_NETLIST))

# ----------------------------------------------------------------------------
# SLVT share of a netlist or DEF
# ----------------------------------------------------------------------------
VT_DESIGN ?= $(BUILD)/tiadc_lane/synth/tiadc_lane.v

check-vt:
	@python3 checks/vt_share.py $(VT_DESIGN)

# ----------------------------------------------------------------------------
# Clock insertion, skew and phase on a layout with its tree
# ----------------------------------------------------------------------------
# The latest database of the level is taken unless CLOCK_TREE_DB names one.
# The layout tool reads its own .odb, and a DEF with the kit's LEFs.
# CLOCK_TREE_LIBS may hold the word CORNER, which is replaced by each corner
# in turn (for the lane's timing views at the top). The insertion and skew
# limits are the same at both grades. The constraints and the phase floor
# follow SPEED_GRADE.
CLOCK_TREE_LEVEL   ?= tiadc_lane
CLOCK_TREE_RESULTS ?= $(BUILD)/$(CLOCK_TREE_LEVEL)/flow/results/asap7/$(CLOCK_TREE_LEVEL)/base
CLOCK_TREE_DB      ?= $(firstword $(wildcard $(addprefix $(CLOCK_TREE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CLOCK_TREE_SPEF    ?= $(if $(filter %6_final.odb,$(CLOCK_TREE_DB)),$(wildcard $(CLOCK_TREE_RESULTS)/6_final.spef))
CLOCK_TREE_LIBS    ?=
CLOCK_TREE_LEFS    ?=
CLOCK_TREE_SDC     ?=
CLOCK_TREE_CORNERS ?= SS TT FF
CLOCK_TREE_MODES   ?= func_hi func_lo shift
CLOCK_TREE_DIR     ?= $(CHECK_GRADE_DIR)/clock_tree/$(CLOCK_TREE_LEVEL)

check-clock-tree:
	@$(call check_grade,clock tree)
	@test -n "$(CLOCK_TREE_DB)" || { echo "FAIL  clock tree: no database with a clock tree in $(CLOCK_TREE_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_TREE_DIR) && rm -f $(CLOCK_TREE_DIR)/*.log
	@failed=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  for mode in $(CLOCK_TREE_MODES); do \
	    log=$(CLOCK_TREE_DIR)/$$mode.$$corner.log; \
	    CLOCK_TREE_LEVEL=$(CLOCK_TREE_LEVEL) CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_CORNER=$$corner \
	    CLOCK_TREE_MODE=$$mode CLOCK_TREE_SPEF='$(CLOCK_TREE_SPEF)' CLOCK_TREE_LEFS='$(CLOCK_TREE_LEFS)' CLOCK_TREE_SDC='$(CLOCK_TREE_SDC)' \
	    CLOCK_TREE_LIBS="$$(echo '$(CLOCK_TREE_LIBS)' | sed "s/CORNER/$$corner/g")" \
	      timeout $(CHECK_TIMEOUT) $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit checks/clock_tree.tcl > $$log 2>&1 \
	      || failed=1; \
	    if grep -q "^level " $$log; then sed -n '/^level /,$$p' $$log | grep -v "^FIGURE"; else tail -n 5 $$log; fi; \
	    grep -q "^PASS  clock tree" $$log || failed=1; \
	  done; \
	done; \
	grep -h "^FIGURE" $(CLOCK_TREE_DIR)/*.log; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hold buffers of the routed top by interface
# ----------------------------------------------------------------------------
# A DEF is read with the kit's LEFs and with those that the environment's
# HOLD_BUFFERS_LEFS lists (the lane's view and the SRAM).
HOLD_BUFFERS_DB ?= $(BUILD)/tiadc_top/flow/results/asap7/tiadc_top/base/6_final.odb

check-hold-buffers:
	@HOLD_BUFFERS_DB=$(HOLD_BUFFERS_DB) timeout $(CHECK_TIMEOUT) $(LAYPNR) -no_init -threads $(CHECK_THREADS) \
	  -exit checks/hold_buffers.tcl
