# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation command lines
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f tools/scan.mk check-scan-lane

POPPY          ?= poppy
BUILD          ?= build
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 1800

.PHONY: check-scan check-scan-lane check-scan-top

# ----------------------------------------------------------------------------
# Settings per level
# ----------------------------------------------------------------------------
# The routed netlists come from the sign-off runs. The top's netlist takes the
# lane's netlist for each of its eight lanes, and the RAM's model. Shift
# runs on the scan clock alone, whose period is the same at both grades, so
# one run serves both.
SCAN_LANE_NETLIST ?= $(BUILD)/signoff/tiadc_lane/layout/final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/signoff/tiadc_top/layout/final.v
SCAN_RAM_MODEL    ?= tb/models/fakeram_256x64.sv
SCAN_LANE_EXPECT  ?=
SCAN_TOP_EXPECT   ?=
SCAN_TOP_ONLY     ?=
CHECK_COMMON_DIR  ?= $(BUILD)/checks/common
SCAN_DIR          ?= $(CHECK_COMMON_DIR)/scan

# ----------------------------------------------------------------------------
# Trace, simulate, judge
# ----------------------------------------------------------------------------
# scan_run LEVEL,NETLISTS,MODELS,EXPECT[,FIRST:LAST]
#
# The netlists are copied first, so that a sign-off run that empties its
# folder meanwhile changes nothing. Netlists run from X with the kit's cell
# models and no specify paths. The clock inputs of the level's design
# description are held low, and every other input changes at random in every
# shift cycle.
define scan_run
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@for netlist in $(2); do \
	  test -f $$netlist || { echo "FAIL  scan $(1): netlist $$netlist not found"; exit 1; }; done
	@index=0; for netlist in $(2); do cp $$netlist $(SCAN_DIR)/$(1)/netlist_$$index.v; index=$$((index + 1)); done
	@python3 checks/cell_models.py --out $(SCAN_DIR)/$(1)/cells.v $(SCAN_DIR)/$(1)/netlist_*.v
	@python3 checks/scan_chains.py trace --top $(1) --design designs/$(1).json --chains $(SCAN_DIR)/$(1)/chains.json \
	  --harness $(SCAN_DIR)/$(1)/harness.sv $(if $(4),--expect $(4)) $(if $(5),--only $(5)) $(SCAN_DIR)/$(1)/netlist_*.v
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top scan_tb \
	  $(SCAN_DIR)/$(1)/cells.v $(3) $(SCAN_DIR)/$(1)/netlist_*.v $(SCAN_DIR)/$(1)/harness.sv tb/scan/scan_tb.sv \
	  > $(SCAN_DIR)/$(1)/shift.log 2>&1; \
	  python3 checks/scan_chains.py judge --status $$? --chains $(SCAN_DIR)/$(1)/chains.json $(SCAN_DIR)/$(1)/shift.log
endef

check-scan: check-scan-lane check-scan-top

check-scan-lane:
	$(call scan_run,tiadc_lane,$(SCAN_LANE_NETLIST),,$(SCAN_LANE_EXPECT))

check-scan-top:
	$(call scan_run,tiadc_top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_RAM_MODEL),$(SCAN_TOP_EXPECT),$(SCAN_TOP_ONLY))
