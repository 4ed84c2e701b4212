# ----------------------------------------------------------------------------
# Makefile  Build of the converter back end, RTL to layout
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build

.PHONY: all synth synth-lane synth-top synth-timing place-lane place-top \
        early-lane early-top model test bench bench-lane bench-top clean
all: synth

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A level's files come from its design description once that exists.
# json_get FILE,KEY: a value of a design description, a list joined by blanks
json_get = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])); \
             [v := v[int(k) if isinstance(v, list) else k] for k in sys.argv[2].split(".")]; \
             print(" ".join(map(str, v)) if isinstance(v, list) else v)' $(1) $(2) 2>/dev/null)
design_files = $(if $(wildcard designs/$(1).json),$(call json_get,designs/$(1).json,files),$(2))

WRAPPERS    := $(addprefix rtl/,clock_gate.sv clock_switch.sv clock_test_mux.sv reset_sync.sv sync_2ff.sv)
PACKAGES    := $(wildcard rtl/tiadc_pkg.sv)
LANE_RTL    := $(PACKAGES) $(WRAPPERS) $(sort $(wildcard rtl/lane_*.sv)) rtl/tiadc_lane.sv
TOP_RTL     := $(LANE_RTL) rtl/capture_ram.sv $(sort $(wildcard rtl/top_*.sv)) rtl/tiadc_top.sv

LANE_FILES  := $(call design_files,tiadc_lane,$(LANE_RTL))
TOP_FILES   := $(call design_files,tiadc_top,$(TOP_RTL))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The lane is built alone. The top keeps it as a black box, which the layout
# replaces by the hardened lane.
LANE_PARAMS    ?=
LANE_SYNTH_DIR ?= $(BUILD)/tiadc_lane/synth
TOP_SYNTH_DIR  ?= $(BUILD)/tiadc_top/synth
LANE_SDC       ?= constraints/tiadc_lane/func_hi.sdc
TOP_SDC        ?= constraints/tiadc_top/func_hi.sdc
LANE_NETLIST   := $(LANE_SYNTH_DIR)/tiadc_lane.v
TOP_NETLIST    := $(TOP_SYNTH_DIR)/tiadc_top.v

$(eval $(call synth_level,tiadc_lane,tiadc_lane,$(LANE_FILES),$(LANE_SDC),$(LANE_PARAMS),,$(SYNTH_CELL_LIBS),$(LANE_SYNTH_DIR)))
$(eval $(call synth_level,tiadc_top,tiadc_top,$(TOP_FILES),$(TOP_SDC),,tiadc_lane,$(SYNTH_CELL_LIBS) $(SYNTH_MACROS),$(TOP_SYNTH_DIR)))

synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# Worst paths of each mode on the synthesized netlists, in OpenSTA
MODES := func_hi func_lo shift

# mode_timing LEVEL,NETLIST,LIBS,REPORT_DIR
define mode_timing
	@$(foreach mode,$(MODES),REPORT_LIBS='$(3)' REPORT_NETLIST=$(2) REPORT_TOP=$(1) \
	  REPORT_SDC=constraints/$(1)/$(mode).sdc sta -no_init -exit constraints/report_modes.tcl \
	  > $(4)/$(mode).txt 2>&1 && grep -A3 "^mode" $(4)/$(mode).txt;)
endef

synth-timing: $(LANE_NETLIST) $(TOP_NETLIST)
	$(call mode_timing,tiadc_lane,$(LANE_NETLIST),$(SYNTH_CELL_LIBS),$(LANE_SYNTH_DIR)/reports)
	$(call mode_timing,tiadc_top,$(TOP_NETLIST),$(SYNTH_CELL_LIBS) $(SYNTH_MACROS),$(TOP_SYNTH_DIR)/reports)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
place-lane: $(LANE_NETLIST)
	$(call layout_flow,tiadc_lane,$(LANE_NETLIST),place)

place-top: $(TOP_NETLIST)
	$(call layout_flow,tiadc_top,$(TOP_NETLIST),place)

# Constraints and taps of each level, before routing
early-lane: $(LANE_NETLIST)
	signoff run signoff/tiadc_lane.toml --early $(LANE_NETLIST)

early-top: $(TOP_NETLIST)
	signoff run signoff/tiadc_top.toml --early $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Model, tests and benches
# ----------------------------------------------------------------------------
model:
	python3 model vectors

test:
	python3 -m pytest -q tests

bench: bench-lane bench-top
bench-lane:
	$(call bench_run,tiadc_lane,$(BUILD)/tiadc_lane/bench)
bench-top:
	$(call bench_run,tiadc_top,$(BUILD)/tiadc_top/bench)

# bench_run LEVEL,DIR: build the level's bench, then run it once for each of
# its argument sets, with the first clock's period last
define bench_run
	@mkdir -p $(2)
	$(BENCH_BUILD) --top-module $(call json_get,designs/$(1).json,bench.top) -Mdir $(2)/obj -o bench \
	  $(addprefix -I,$(call json_get,designs/$(1).json,inc) $(call json_get,designs/$(1).json,bench.inc)) \
	  $(call json_get,designs/$(1).json,files) $(wildcard tb/models/*.sv) $(call json_get,designs/$(1).json,bench.files) \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@python3 -c 'import json, sys; [print(a) for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	  designs/$(1).json | { while read -r arguments; do \
	    log=$(2)/$$(echo "$$arguments" | tr -c 'A-Za-z0-9_=\n' '_').log; \
	    $(2)/obj/bench $$arguments +period_ns=$(call json_get,designs/$(1).json,clocks.0.period_ns) > $$log 2>&1; \
	    echo "$$arguments: $$(tail -n 1 $$log)"; \
	    tail -n 1 $$log | grep -q "^BENCH PASS" || failed=1; \
	  done; exit $${failed:-0}; }
endef

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/tiadc_lane $(BUILD)/tiadc_top
