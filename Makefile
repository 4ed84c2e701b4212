# ----------------------------------------------------------------------------
# Makefile  Build of the converter back end, RTL to layout
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build

# The layout is implemented at the 10 GS/s grade, whose constraints are the
# tighter in every setup check; sign-off judges the one layout at both grades.
# The constraints read the grade from the environment (9 or 10 GS/s).
export SPEED_GRADE ?= 10


.PHONY: signoff checks check-latency check-vt-final check-switch-final targets-lane-routed \
        check-clock-tree-final
.PHONY: all synth synth-lane synth-top synth-timing place-lane place-top layout-top \
        gate-lane equiv-lane targets-lane function-lane function-top \
        early-lane early-top model test bench bench-lane bench-top ci clean
all: synth

include tools/tools.mk
include tools/checks.mk
include tools/scan.mk
include tools/flat.mk
include tools/proofs.mk
include checks/converter_ports.mk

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

# The layout rules name the netlists as prerequisites, so they are read once
# the netlists are known.
include flow/layout.mk
include flow/handoff.mk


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
# The lane's placed database is also written as DEF and Verilog, for the
# checks below.
LANE_PLACED_DB   = $(call flow_results,tiadc_lane)/3_place.odb
LANE_PLACED_DIR := $(BUILD)/tiadc_lane/placed
LANE_PLACED_DEF := $(LANE_PLACED_DIR)/tiadc_lane.def
LANE_PLACED_V   := $(LANE_PLACED_DIR)/tiadc_lane.v

define place_lane
	$(call layout_flow,tiadc_lane,$(LANE_NETLIST),place)
	@mkdir -p $(LANE_PLACED_DIR)
	@PLACED_DB=$(LANE_PLACED_DB) PLACED_DEF=$(LANE_PLACED_DEF) PLACED_VERILOG=$(LANE_PLACED_V) \
	  $(LAYOUT_EXE) -exit checks/write_placed.tcl > $(LANE_PLACED_DIR)/write.log 2>&1 \
	  || { tail -n 20 $(LANE_PLACED_DIR)/write.log; exit 1; }
endef

place-lane: $(LANE_NETLIST)
	$(place_lane)

$(LANE_PLACED_DEF) $(LANE_PLACED_V) &: $(LANE_NETLIST)
	$(place_lane)

# The top places the hardened lane from its views, which come from the
# lane's placement.
LANE_VIEWS ?= $(CURDIR)/$(BUILD)/tiadc_lane/abstract

views-lane: place-lane

place-top: $(TOP_NETLIST)
	@test -f $(LANE_VIEWS)/tiadc_lane.lef -a -f $(LANE_VIEWS)/tiadc_lane_SS.lib \
	  -a -f $(LANE_VIEWS)/tiadc_lane_FF.lib || $(MAKE) views-lane
	$(call layout_flow,tiadc_top,$(TOP_NETLIST),place)

# The top from placement to the routed, filled and streamed layout, with the
# lane's GDS merged; TOP_LAYOUT_TARGET=grt stops at global routing. The files
# that sign-off reads are copied to the top's final folder.
TOP_LAYOUT_TARGET ?= finish
TOP_FINAL_DIR     := $(BUILD)/tiadc_top/final

.PHONY: layout-top
layout-top: $(TOP_NETLIST)
	@test -f $(LANE_VIEWS)/tiadc_lane.lef -a -f $(BUILD)/tiadc_lane/final/tiadc_lane.gds \
	  || { echo "layout-top: the lane's views and GDS are needed first"; exit 1; }
	$(call layout_flow,tiadc_top,$(TOP_NETLIST),$(TOP_LAYOUT_TARGET))
	@if [ "$(TOP_LAYOUT_TARGET)" = finish ]; then \
	  mkdir -p $(TOP_FINAL_DIR); \
	  cp $(call flow_results,tiadc_top)/6_final.def $(TOP_FINAL_DIR)/tiadc_top.def; \
	  cp $(call flow_results,tiadc_top)/6_final.gds $(TOP_FINAL_DIR)/tiadc_top.gds; \
	  cp $(call flow_results,tiadc_top)/6_final.v $(TOP_FINAL_DIR)/tiadc_top.v; \
	fi

.PHONY: picture-top-routed
picture-top-routed:
	@mkdir -p $(BUILD)/layout/pictures
	$(call picture,tiadc_top,$(call views_dir,tiadc_lane)/tiadc_lane.lef $(sram_lef),5000,$(CURDIR)/$(TOP_FINAL_DIR)/tiadc_top.def,routed)

# ----------------------------------------------------------------------------
# Checks of the placed lane
# ----------------------------------------------------------------------------
# Gate: every mode's constraints, then placement and supplies once
gate-lane: $(LANE_PLACED_DEF)
	@$(foreach mode,$(MODES),\
	  GATE_DESIGN=$(LANE_PLACED_DB) GATE_LIBS='$(PLACED_CELL_LIBS)' \
	  GATE_MODE=$(mode) GATE_SDC=constraints/tiadc_lane/$(mode).sdc \
	  GATE_LAYOUT=$(if $(filter $(firstword $(MODES)),$(mode)),1,0) \
	  $(LAYOUT_EXE) -threads $(LAYOUT_CORES) -exit checks/placed_gate.tcl \
	  > $(LANE_PLACED_DIR)/gate_$(mode).log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)  " $(LANE_PLACED_DIR)/gate_$(mode).log;) exit $${failed:-0}

# Placed netlist against the RTL, with scan held in functional mode
design_clocks = $(shell python3 -c 'import json, sys; \
                  print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

equiv-lane: $(LANE_PLACED_V)
	$(call equiv_level,tiadc_lane,$(LANE_FILES),$(LANE_PLACED_V),$(call design_clocks,tiadc_lane),\
	  scan_en=0,scan_out,$(LANE_SYNTH_DIR)/stages,$(BUILD)/tiadc_lane/equiv)

# Floorplan and scan targets
targets-lane: $(LANE_PLACED_DEF)
	python3 checks/floorplan_targets.py tiadc_lane $(LANE_PLACED_DEF) flow/tiadc_lane/config.mk --stage place --chains 4

# The same targets on the routed lane
targets-lane-routed:
	python3 checks/floorplan_targets.py tiadc_lane $(BUILD)/tiadc_lane/final/tiadc_lane.def flow/tiadc_lane/config.mk --stage route --chains 4

# ----------------------------------------------------------------------------
# Own checks of the targets that the sign-off command does not measure
# ----------------------------------------------------------------------------
# They read the final layouts and the sign-off runs' own outputs (netlists,
# parasitics, bench logs), so they follow the whole sign-off runs.
SIGNOFF_LANE_OUT := $(BUILD)/signoff/tiadc_lane
SIGNOFF_TOP_OUT  := $(BUILD)/signoff/tiadc_top

check-latency:
	python3 checks/latency_report.py \
	  --lane "$(SIGNOFF_LANE_OUT)/bench/run.test=workload.log" "$(SIGNOFF_LANE_OUT)/bench/run.test=rate_lo.log" \
	  --top "$(SIGNOFF_TOP_OUT)/bench/run.test=workload.log" "$(SIGNOFF_TOP_OUT)/bench/run.test=rate.log"

check-vt-final:
	$(MAKE) check-vt VT_DESIGN=$(BUILD)/tiadc_lane/final/tiadc_lane.def
	$(MAKE) check-vt VT_DESIGN=$(BUILD)/tiadc_top/final/tiadc_top.def

# Both levels' trees, the top's with the lane's view of each corner
check-clock-tree-final:
	$(MAKE) check-clock-tree CLOCK_TREE_LEVEL=tiadc_lane
	$(MAKE) check-clock-tree CLOCK_TREE_LEVEL=tiadc_top \
	  CLOCK_TREE_LIBS='$(LANE_VIEWS)/tiadc_lane_CORNER.lib $(sram_lib)'

check-switch-final:
	$(MAKE) check-switch SWITCH_NETLIST=$(SIGNOFF_LANE_OUT)/layout/final.v

# -k: every check runs and reports, and any failure fails the target
checks:
	$(MAKE) -k targets-lane-routed check-switch-final check-xcheck check-xcheck-netlist check-vt-final \
	  check-clock-tree-final check-scan check-flat check-latency check-converter-ports check-hold-buffers \
	  proofs

# Converter window of the integration notes, from the lane's views; RUN names
# their run
.PHONY: converter-window
converter-window:
	@test -n "$(RUN)" || { echo "converter-window: RUN must name the run of the lane views"; exit 1; }
	python3 checks/converter_window.py --run $(RUN) $(BUILD)/tiadc_lane/abstract doc/generated/converter_window.rst

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# signoff_run CONFIG,ARGUMENTS,OUT: passes on SIGNOFF PASS, on OPEN (every
# failure pending) and on PARTIAL (checks left out), and fails otherwise.
signoff_run = mkdir -p $(dir $(3)); signoff run $(1) $(2) -j $(SIGNOFF_CORES) --out $(3) > $(3).log 2>&1; \
              status=$$?; tail -n 1 $(3).log; echo; \
              [ $$status -eq 0 ] && tail -n 1 $(3).log | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"

SIGNOFF_CORES     ?= 4
FUNCTION_CHECKS   := lock,design,bench,coverage,mutants
FUNCTION_LANE_OUT ?= $(BUILD)/signoff/tiadc_lane.function
FUNCTION_TOP_OUT  ?= $(BUILD)/signoff/tiadc_top.function
EARLY_LANE_OUT    ?= $(BUILD)/signoff/tiadc_lane.early
EARLY_TOP_OUT     ?= $(BUILD)/signoff/tiadc_top.early

# Sources, testbench and mutants of each level
function-lane:
	@$(call signoff_run,signoff/tiadc_lane.toml,--only $(FUNCTION_CHECKS),$(FUNCTION_LANE_OUT))

# The top's mutants are the longest step of CI: give them more cores
FUNCTION_TOP_CORES ?= 8
function-top: SIGNOFF_CORES = $(FUNCTION_TOP_CORES)
function-top:
	@$(call signoff_run,signoff/tiadc_top.toml,--only $(FUNCTION_CHECKS),$(FUNCTION_TOP_OUT))

# Constraints and taps before routing: the lane as placed, the top as
# synthesized
early-lane: $(LANE_PLACED_DEF)
	@$(call signoff_run,signoff/tiadc_lane.toml,--early $(LANE_PLACED_DEF),$(EARLY_LANE_OUT))

early-top: $(TOP_NETLIST)
	@$(call signoff_run,signoff/tiadc_top.toml,--early $(TOP_NETLIST),$(EARLY_TOP_OUT))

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
# its argument sets, with the first clock's period last. The simulator ends
# each log with a report of its own, so a run is judged by its last BENCH line.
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
	    echo "$$arguments: $$(grep "^BENCH" $$log | tail -n 1)"; \
	    grep "^BENCH" $$log | tail -n 1 | grep -q "^BENCH PASS" || failed=1; \
	  done; exit $${failed:-0}; }
endef

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Each level is built to GDS and judged by a whole sign-off run, the lane
# first (its views and GDS go into the top), then the project's own checks.
# The lane's run goes on beside the top's layout, which reads only the lane's
# views and GDS. A level that fails does not stop the others; the target fails
# at the end.
SIGNOFF_TOP_CORES ?= $(SIGNOFF_CORES)
SIGNOFF_TOP_ARGS  ?=

signoff:
	@failed=0; mkdir -p $(dir $(SIGNOFF_LANE_OUT)); \
	$(MAKE) layout-lane && $(MAKE) views-lane VIEWS_STAGE=6_final || failed=1; \
	signoff run signoff/tiadc_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_LANE_OUT) > $(SIGNOFF_LANE_OUT).log 2>&1 & \
	lane_run=$$!; \
	$(MAKE) layout-top || failed=1; \
	wait $$lane_run; \
	tail -n 1 $(SIGNOFF_LANE_OUT).log; grep -q "^SIGNOFF PASS" $(SIGNOFF_LANE_OUT).log || failed=1; \
	signoff run signoff/tiadc_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_TOP_ARGS) --out $(SIGNOFF_TOP_OUT) \
	  > $(SIGNOFF_TOP_OUT).log 2>&1; \
	tail -n 1 $(SIGNOFF_TOP_OUT).log; grep -q "^SIGNOFF PASS" $(SIGNOFF_TOP_OUT).log || failed=1; \
	$(MAKE) checks || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step is a make call of its own whose pass or fail, time and log are
# kept in build/ci. Steps run side by side where they are independent. A step
# after placement takes the placed files as they are (-o), so that no two
# steps rebuild them at once, and fails unrun when its earlier step failed.
CI_DIR   := $(BUILD)/ci
CI_JOBS  ?= 5
CI_STEPS := test function-lane function-top synth-lane synth-top place-lane \
            gate-lane equiv-lane early-lane early-top targets-lane
CI_FIRST := synth-lane place-lane function-top function-lane synth-top test

PLACED_AS_IS := -o $(LANE_PLACED_DEF) -o $(LANE_PLACED_V)

.PHONY: $(addprefix ci-,$(CI_STEPS))

# ci_step STEP,COMMAND,EARLIER
define ci_step
	@mkdir -p $(CI_DIR)
	@for earlier in $(3); do \
	  if ! grep -q "^pass" $(CI_DIR)/$$earlier.result 2>/dev/null; then \
	    echo "fail 0 not run, $$earlier failed" > $(CI_DIR)/$(1).result; \
	    echo "ci: $(1) not run, $$earlier failed"; exit 0; \
	  fi; \
	done; \
	echo "ci: $(1) started"; start=$$(date +%s); \
	if $(2) > $(CI_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$(1).result; \
	echo "ci: $(1) $$result in $$seconds s"; \
	[ $$result = pass ] || tail -n 25 $(CI_DIR)/$(1).log
endef

ci-test:
	$(call ci_step,test,$(MAKE) test)
ci-function-lane:
	$(call ci_step,function-lane,$(MAKE) function-lane FUNCTION_LANE_OUT=$(BUILD)/signoff/ci_lane_function)
ci-function-top:
	$(call ci_step,function-top,$(MAKE) function-top FUNCTION_TOP_OUT=$(BUILD)/signoff/ci_top_function)
ci-synth-lane:
	$(call ci_step,synth-lane,$(MAKE) synth-lane)
ci-synth-top:
	$(call ci_step,synth-top,$(MAKE) synth-top)
ci-place-lane: ci-synth-lane
	$(call ci_step,place-lane,$(MAKE) place-lane -o $(LANE_NETLIST),synth-lane)
ci-gate-lane: ci-place-lane
	$(call ci_step,gate-lane,$(MAKE) gate-lane $(PLACED_AS_IS),place-lane)
ci-equiv-lane: ci-place-lane
	$(call ci_step,equiv-lane,$(MAKE) equiv-lane $(PLACED_AS_IS),place-lane)
ci-early-lane: ci-place-lane
	$(call ci_step,early-lane,$(MAKE) early-lane $(PLACED_AS_IS) EARLY_LANE_OUT=$(BUILD)/signoff/ci_lane_early,place-lane)
ci-early-top: ci-synth-top
	$(call ci_step,early-top,$(MAKE) early-top -o $(TOP_NETLIST) EARLY_TOP_OUT=$(BUILD)/signoff/ci_top_early,synth-top)
ci-targets-lane: ci-place-lane
	$(call ci_step,targets-lane,$(MAKE) targets-lane $(PLACED_AS_IS),place-lane)

ci:
	@rm -rf $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_FIRST) $(filter-out $(CI_FIRST),$(CI_STEPS))); \
	echo; echo "ci: steps in $$(( $$(date +%s) - start )) s"; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=fail; seconds=0; note="no result"; \
	  [ -f $(CI_DIR)/$$step.result ] && read -r result seconds note < $(CI_DIR)/$$step.result; \
	  printf "%-4s  %-14s %5s s  %s\n" "$$(echo $$result | tr a-z A-Z)" $$step $$seconds "$$note"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/tiadc_lane $(BUILD)/tiadc_top
