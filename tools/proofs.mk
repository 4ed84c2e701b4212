# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of mutants that no test can catch
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f tools/proofs.mk proofs

ifndef SYNTH_CELL_LIBS
include tools/tools.mk
endif

BUILD            ?= build
CHECK_COMMON_DIR ?= $(BUILD)/checks/common
PROOF_DIR        ?= $(CHECK_COMMON_DIR)/proofs
PROOF_BUDGET     ?= 900

proof_lane_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tiadc_lane.json"))["files"]))')

.PHONY: proofs proof-word-count

proofs: proof-word-count

# ----------------------------------------------------------------------------
# Block word count read with bit 3 inverted
# ----------------------------------------------------------------------------
# The mutant stores the estimator's block word count as written and reads it
# with bit 3 inverted. The count then passes the same 32 values in another
# order and still ends each block on its 32nd word. On the whole lane eqcheck
# gave no answer (INCONCLUSIVE after 920 s, no relation found between the two
# counters), so the proof is taken unit by unit: lane_estimate against the
# netlist of its mutant, from one reset edge, with every other lane source
# unchanged byte for byte. The lane's outputs are then the same in every cycle
# after its reset. WORD_COUNT_PATCH takes another change for a trial run. The
# proof holds at any clock period, so it serves both grades; the period given
# to synthesis only steers its choice of cells.
WORD_COUNT_PATCH ?= tests/cases/proofs/word_count_bit3.patch
WORD_COUNT_DIR   ?= $(PROOF_DIR)/word_count

proof-word-count:
	@rm -rf $(WORD_COUNT_DIR)
	@mkdir -p $(WORD_COUNT_DIR)/inputs $(WORD_COUNT_DIR)/synth/reports
	@echo "proof: lane_estimate against $(WORD_COUNT_PATCH)"

	@cp --parents $(proof_lane_files) $(WORD_COUNT_DIR)/
	@patch --quiet --batch -p0 -d $(WORD_COUNT_DIR) < $(WORD_COUNT_PATCH)
	@for file in $(proof_lane_files); do \
	  if [ $$file = rtl/lane_estimate.sv ]; then ! cmp -s $$file $(WORD_COUNT_DIR)/$$file; \
	  else cmp -s $$file $(WORD_COUNT_DIR)/$$file; fi \
	  || { echo "proof-word-count: the patch must change rtl/lane_estimate.sv alone ($$file)"; exit 1; }; \
	done

	@$(GATESYN) ref --top lane_estimate $(addprefix --lib ,$(PLACED_CELL_LIBS)) \
	  --findings $(WORD_COUNT_DIR)/inputs/findings.txt -o $(WORD_COUNT_DIR)/inputs/reference.v \
	  rtl/lane_estimate.sv > $(WORD_COUNT_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(WORD_COUNT_DIR)/reference.log; exit 1; }

	@echo "create_clock -name clk -period 889 [get_ports clk]" > $(WORD_COUNT_DIR)/clock.sdc
	@SYNTH_TOP=lane_estimate SYNTH_FILES=$(WORD_COUNT_DIR)/rtl/lane_estimate.sv \
	SYNTH_SDC=$(WORD_COUNT_DIR)/clock.sdc SYNTH_PARAMS= SYNTH_BLACKBOXES= SYNTH_LIBS='$(SYNTH_CELL_LIBS)' \
	SYNTH_OUT=$(WORD_COUNT_DIR)/synth SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
	  $(GATESYN) tools/synth.tcl > $(WORD_COUNT_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(WORD_COUNT_DIR)/synth/synth.log; exit 1; }
	@cp $(WORD_COUNT_DIR)/synth/lane_estimate.v $(WORD_COUNT_DIR)/inputs/netlist.v
	@cp -r $(WORD_COUNT_DIR)/synth/stages $(WORD_COUNT_DIR)/inputs/stages

	@golden_x=free; \
	grep -Eq '^(x|undriven|full_case|parallel_case) ' $(WORD_COUNT_DIR)/inputs/findings.txt && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'lane_estimate'"; \
	  echo "verilog_design2_top: 'lane_estimate'"; \
	  echo "liberty_files: [$(call quoted_list,$(PLACED_CELL_LIBS))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 1"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: $$golden_x"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(PROOF_BUDGET)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(WORD_COUNT_DIR)/job.yaml

	@cd $$(realpath $(WORD_COUNT_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict:" run.log || tail -n 5 run.log; \
	exit $$status
