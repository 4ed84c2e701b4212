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
        gate-lane equiv-lane targets-lane function-lane function-top function-lane-10g function-top-10g \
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

# The routed lane against the RTL in the same way. It stands in for sign-off's
# register-by-register comparison with the RTL, which reports estimator
# registers of the 800 ps build as different (signoff/pending).
EQUIV_LANE_FINAL_V   ?= $(BUILD)/tiadc_lane/final/tiadc_lane.v
EQUIV_LANE_FINAL_DIR ?= $(BUILD)/checks/common/equiv_lane_final

.PHONY: equiv-lane-final
equiv-lane-final:
	@test -f $(EQUIV_LANE_FINAL_V) || { echo "equiv-lane-final: $(EQUIV_LANE_FINAL_V) not found"; exit 1; }
	$(call equiv_level,tiadc_lane,$(LANE_FILES),$(EQUIV_LANE_FINAL_V),$(call design_clocks,tiadc_lane),\
	  scan_en=0,scan_out,$(LANE_SYNTH_DIR)/stages,$(EQUIV_LANE_FINAL_DIR))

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
# parasitics, bench logs), so they follow the whole sign-off runs. Each grade
# has its own runs of the one layout: SIGNOFF_LANE_OUT and SIGNOFF_TOP_OUT at
# 1.125 GHz, the two _10G folders at 10 GS/s.
SIGNOFF_LANE_OUT     := $(BUILD)/signoff/tiadc_lane
SIGNOFF_TOP_OUT      := $(BUILD)/signoff/tiadc_top
SIGNOFF_LANE_OUT_10G := $(BUILD)/signoff/tiadc_lane_10g
SIGNOFF_TOP_OUT_10G  := $(BUILD)/signoff/tiadc_top_10g

# The checks whose figures follow the clock period run once for each grade,
# against that grade's runs and into build/checks/g9 or g10, so that the two
# grades can run side by side:
#   make checks-grade SPEED_GRADE=9
#   make checks-grade SPEED_GRADE=10
# The other checks read the one layout and no clock period. They run once,
# in build/checks/common, and their results stand for both grades:
#   make checks-common
# A lock on that folder holds a second call until the first is done. make
# checks runs the common checks and then both grades.
GRADE_CHECKS  := check-flat-final check-clock-tree-final check-switch-final check-latency
COMMON_CHECKS := targets-lane-routed check-xcheck check-xcheck-netlist check-vt-final check-scan-final \
                 check-converter-ports check-hold-buffers equiv-lane-final proofs

grade_lane_out_9  = $(SIGNOFF_LANE_OUT)
grade_lane_out_10 = $(SIGNOFF_LANE_OUT_10G)
grade_top_out_9   = $(SIGNOFF_TOP_OUT)
grade_top_out_10  = $(SIGNOFF_TOP_OUT_10G)
GRADE_LANE_OUT   ?= $(grade_lane_out_$(SPEED_GRADE))
GRADE_TOP_OUT    ?= $(grade_top_out_$(SPEED_GRADE))

# The scan shift simulation takes the routed netlists of the 1.125 GHz runs;
# both grades' runs export them from the same DEFs.
COMMON_LANE_OUT ?= $(SIGNOFF_LANE_OUT)
COMMON_TOP_OUT  ?= $(SIGNOFF_TOP_OUT)

.PHONY: checks-grade checks-common checks-common-locked check-flat-final check-scan-final

check-latency:
	@$(call check_grade,latency across lanes)
	python3 checks/latency_report.py --grade $(SPEED_GRADE) \
	  --lane "$(GRADE_LANE_OUT)/bench/run.test=workload.log" "$(GRADE_LANE_OUT)/bench/run.test=rate_lo.log" \
	  --top "$(GRADE_TOP_OUT)/bench/run.test=workload.log" "$(GRADE_TOP_OUT)/bench/run.test=rate.log"

check-vt-final:
	$(MAKE) check-vt VT_DESIGN=$(BUILD)/tiadc_lane/final/tiadc_lane.def
	$(MAKE) check-vt VT_DESIGN=$(BUILD)/tiadc_top/final/tiadc_top.def

# Both levels' trees, the top's with the lane's view of each corner
check-clock-tree-final:
	$(MAKE) check-clock-tree CLOCK_TREE_LEVEL=tiadc_lane
	$(MAKE) check-clock-tree CLOCK_TREE_LEVEL=tiadc_top \
	  CLOCK_TREE_LIBS='$(LANE_VIEWS)/tiadc_lane_CORNER.lib $(sram_lib)'

check-switch-final:
	$(MAKE) check-switch SWITCH_NETLIST=$(GRADE_LANE_OUT)/layout/final.v

check-flat-final:
	$(MAKE) check-flat FLAT_TOP_NETLIST=$(GRADE_TOP_OUT)/layout/final.v FLAT_LANE_NETLIST=$(GRADE_LANE_OUT)/layout/final.v \
	  FLAT_TOP_SPEF_DIR=$(GRADE_TOP_OUT)/parasitics FLAT_LANE_SPEF_DIR=$(GRADE_LANE_OUT)/parasitics

check-scan-final:
	$(MAKE) check-scan SCAN_LANE_NETLIST=$(COMMON_LANE_OUT)/layout/final.v \
	  SCAN_TOP_NETLIST=$(COMMON_TOP_OUT)/layout/final.v

# run_checks FOLDER,CHECKS: every check runs as a make call of its own, with
# its output in FOLDER/CHECK.log and its verdict in FOLDER/summary.txt, and
# any failure fails the target.
define run_checks
	@mkdir -p $(1) && rm -f $(1)/summary.txt
	@failed=0; \
	for check in $(2); do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(1)/$$check.log; then result=PASS; \
	  else result=FAIL; failed=1; fi; \
	  echo "$$result  $$check" >> $(1)/summary.txt; \
	done; \
	echo; cat $(1)/summary.txt; exit $$failed
endef

checks-grade:
	@$(call check_grade,checks-grade)
	@echo "checks: grade $(SPEED_GRADE), sign-off runs $(GRADE_LANE_OUT) and $(GRADE_TOP_OUT)"
	$(call run_checks,$(CHECK_GRADE_DIR),$(GRADE_CHECKS))

checks-common:
	@mkdir -p $(CHECK_COMMON_DIR)
	@flock $(CHECK_COMMON_DIR).lock $(MAKE) --no-print-directory checks-common-locked

checks-common-locked:
	$(call run_checks,$(CHECK_COMMON_DIR),$(COMMON_CHECKS))

checks:
	@failed=0; \
	$(MAKE) --no-print-directory checks-common || failed=1; \
	for grade in 9 10; do $(MAKE) --no-print-directory checks-grade SPEED_GRADE=$$grade || failed=1; done; \
	exit $$failed

# Converter window of the integration notes, from the lane's views, against
# the grade's port budgets; RUN names the run of the views
converter_window_limits_9  = signoff/tiadc_lane.limits.toml
converter_window_limits_10 = signoff/tiadc_lane_10g.limits.toml
converter_window_out_9     = doc/generated/converter_window.rst
converter_window_out_10    = doc/generated/converter_window_10g.rst
CONVERTER_WINDOW_VIEWS    ?= $(BUILD)/tiadc_lane/abstract
CONVERTER_WINDOW_OUT      ?= $(converter_window_out_$(SPEED_GRADE))

.PHONY: converter-window
converter-window:
	@$(call check_grade,converter-window)
	@test -n "$(RUN)" || { echo "converter-window: RUN must name the run of the lane views"; exit 1; }
	python3 checks/converter_window.py --run $(RUN) --limits $(converter_window_limits_$(SPEED_GRADE)) \
	  $(CONVERTER_WINDOW_VIEWS) $(CONVERTER_WINDOW_OUT)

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

# Sources and testbench under the 10 GS/s configurations, whose benches run
# at the 1.125 GHz periods (specification, 2.5)
FUNCTION_10G_CHECKS   := lock,design,bench
FUNCTION_LANE_10G_OUT ?= $(BUILD)/signoff/tiadc_lane_10g.function
FUNCTION_TOP_10G_OUT  ?= $(BUILD)/signoff/tiadc_top_10g.function

function-lane-10g:
	@$(call signoff_run,signoff/tiadc_lane_10g.toml,--only $(FUNCTION_10G_CHECKS),$(FUNCTION_LANE_10G_OUT))

function-top-10g:
	@$(call signoff_run,signoff/tiadc_top_10g.toml,--only $(FUNCTION_10G_CHECKS),$(FUNCTION_TOP_10G_OUT))

# Constraints and taps before routing: the lane as placed, the top as
# synthesized, under the grade that the layout is built at
EARLY_GRADE_SUFFIX = $(if $(filter 10,$(SPEED_GRADE)),_10g)

early-lane: $(LANE_PLACED_DEF)
	@$(call signoff_run,signoff/tiadc_lane$(EARLY_GRADE_SUFFIX).toml,--early $(LANE_PLACED_DEF),$(EARLY_LANE_OUT))

early-top: $(TOP_NETLIST)
	@$(call signoff_run,signoff/tiadc_top$(EARLY_GRADE_SUFFIX).toml,--early $(TOP_NETLIST),$(EARLY_TOP_OUT))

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
# Each level is built once to GDS, and the one layout is judged at both
# grades by a whole sign-off run of each configuration, then by the project's
# own checks at each grade. The two lane runs go beside the top's layout,
# which reads only the lane's views and GDS; the two top runs, which read the
# lane runs' verdicts, go side by side after them. Cores and order follow the
# runs' measured peaks on a machine of 15 cores and 47 GB; each run's peak
# memory and time go to build/signoff/measured.csv. A level that fails does
# not stop the others; the target fails at the end.
SIGNOFF_TOP_CORES ?= 6
SIGNOFF_MEASURED  := $(BUILD)/signoff/measured.csv
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS      ?=
SIGNOFF_LANES     := tiadc_lane tiadc_lane_10g
SIGNOFF_TOPS      := tiadc_top tiadc_top_10g

# signoff_whole NAME,CORES: a whole run of signoff/NAME.toml in the
# background, with a sampler of its memory beside it
signoff_whole = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 & \
                python3 flow/common/measure_run.py --pid $$! --name $(1) --out $(SIGNOFF_MEASURED) --interval 10 &

# signoff_verdicts NAMES: prints each run's verdict, and fails unless all pass
signoff_verdicts = for run in $(1); do \
                     echo "$$run: $$(tail -n 1 $(BUILD)/signoff/$$run.log)"; \
                     grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$$run.log || failed=1; \
                   done

signoff:
	@failed=0; mkdir -p $(BUILD)/signoff; rm -f $(SIGNOFF_MEASURED); \
	$(MAKE) layout-lane && $(MAKE) views-lane VIEWS_STAGE=6_final || failed=1; \
	$(foreach run,$(SIGNOFF_LANES),$(call signoff_whole,$(run),$(SIGNOFF_CORES))) \
	$(MAKE) layout-top || failed=1; \
	wait; \
	$(call signoff_verdicts,$(SIGNOFF_LANES)); \
	$(foreach run,$(SIGNOFF_TOPS),$(call signoff_whole,$(run),$(SIGNOFF_TOP_CORES))) \
	wait; \
	$(call signoff_verdicts,$(SIGNOFF_TOPS)); \
	cat $(SIGNOFF_MEASURED); \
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
CI_STEPS := test function-lane function-top function-lane-10g function-top-10g synth-lane synth-top place-lane \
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
ci-function-lane-10g:
	$(call ci_step,function-lane-10g,$(MAKE) function-lane-10g FUNCTION_LANE_10G_OUT=$(BUILD)/signoff/ci_lane_10g_function)
ci-function-top-10g:
	$(call ci_step,function-top-10g,$(MAKE) function-top-10g FUNCTION_TOP_10G_OUT=$(BUILD)/signoff/ci_top_10g_function)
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
	  printf "%-4s  %-17s %5s s  %s\n" "$$(echo $$result | tr a-z A-Z)" $$step $$seconds "$$note"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/tiadc_lane $(BUILD)/tiadc_top
