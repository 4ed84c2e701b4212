# ----------------------------------------------------------------------------
# eco.mk  Release 1.3 capture change, built on release 1.2
# ----------------------------------------------------------------------------
# Included by the Makefile after the release's synthesis and layout rules.

.PHONY: eco-src synth-eco test-eco bench-eco eco-layout signoff-eco function-eco checks-eco \
        check-flat-eco check-clock-tree-eco check-scan-eco check-xcheck-eco \
        check-hold-buffers-eco check-converter-ports-eco check-vt-eco targets-top-eco \
        check-latency-eco

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_TOP_DIR   := $(BUILD)/tiadc_top_eco
ECO_SYNTH_DIR := $(ECO_TOP_DIR)/synth
ECO_FINAL_DIR := $(ECO_TOP_DIR)/final
ECO_CHECKS    := $(ECO_TOP_DIR)/checks
ECO_NETLIST   := $(ECO_SYNTH_DIR)/tiadc_top.v

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release's rtl/, tb/ and model/ are copied and the patches applied in
# this order. As for synthesis, a stamp holds the hash of every input and is
# rewritten only when that hash changes, so a new date alone redoes nothing.
ECO_PATCH_ORDER := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_PATCHES      = $(foreach patch,$(ECO_PATCH_ORDER),$(wildcard $(patch)))
ECO_INPUTS       = $(shell find rtl tb model -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)

$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@new=$$(mktemp $@.XXXXXX); \
	sha256sum $(ECO_INPUTS) $(ECO_PATCHES) | sha256sum > $$new; \
	cmp -s $$new $@ && rm -f $$new || mv $$new $@

# Patches are taken without fuzz, and one that looks reversed or already
# applied fails, since each is written against release 1.2 exactly.
$(ECO_SRC)/patched: $(ECO_DIR)/inputs.sha256
	@test -f eco/rtl.patch || { echo "eco: eco/rtl.patch not found"; exit 1; }
	@unknown='$(filter-out $(ECO_PATCH_ORDER),$(wildcard eco/*.patch))'; \
	test -z "$$unknown" || { echo "eco: no place in the patch order for $$unknown"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@find $(ECO_SRC) -depth -name __pycache__ -exec rm -rf {} +
	@for patch in $(ECO_PATCH_ORDER); do \
	  if [ ! -f $$patch ]; then echo "eco: $$patch not found, its folder is copied as it is"; continue; fi; \
	  log=$(ECO_DIR)/$$(basename $$patch .patch).log; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    < /dev/null > $$log 2>&1 || { cat $$log; echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: $$patch applied, $$(grep -c '^patching file' $$log) files"; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# eco_unpatched DIRS: the rules that read DIRS from the release tree stop if
# the patches changed them
eco_unpatched = for dir in $(1); do diff -rq $$dir $(ECO_SRC)/$$dir > /dev/null \
                  || { echo "eco: the patches change $$dir, which this rule reads from the release tree"; exit 1; }; done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The release top's rule and settings, on the patched files
ECO_FILES := $(call design_files,tiadc_top_eco,)

$(eval $(call synth_level,tiadc_top_eco,tiadc_top,$(ECO_FILES),$(TOP_SDC),,tiadc_lane,$(SYNTH_CELL_LIBS) $(SYNTH_MACROS),$(ECO_SYNTH_DIR)))

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/patched

synth-eco: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Model tests and bench
# ----------------------------------------------------------------------------
# The patched tests import the patched model beside them.
test-eco: $(ECO_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests

# The bench rule adds the release's tb/models to every bench.
bench-eco: $(ECO_SRC)/patched
	@$(call eco_unpatched,tb/models)
	$(call bench_run,tiadc_top_eco,$(ECO_TOP_DIR)/bench)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The ECO's layout stage starts from release 1.2's routed top and leaves
# tiadc_top.def, .gds, .v and .spef in $(ECO_FINAL_DIR).
include flow/eco/layout.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off's SRAM model is the release's tb/models one.
ECO_SIGNOFF_OUT   := $(BUILD)/signoff/tiadc_top_eco
FUNCTION_ECO_OUT  ?= $(BUILD)/signoff/tiadc_top_eco.function
SIGNOFF_ECO_CORES ?= $(SIGNOFF_TOP_CORES)
SIGNOFF_ECO_ARGS  ?=

# Sources and bench only
function-eco: $(ECO_SRC)/patched
	@$(call eco_unpatched,tb/models)
	@$(call signoff_run,signoff/tiadc_top_eco.toml,--only lock$(comma)design$(comma)bench,$(FUNCTION_ECO_OUT))

# The ECO's synthesis and layout, which need release 1.2's routed top
.PHONY: eco-build signoff-eco-run
eco-build:
	$(MAKE) synth-eco
	$(MAKE) eco-layout

# The ECO's whole sign-off run; it fails unless the verdict is SIGNOFF PASS
signoff-eco-run:
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@$(call eco_unpatched,tb/models)
	@signoff run signoff/tiadc_top_eco.toml -j $(SIGNOFF_ECO_CORES) $(SIGNOFF_ECO_ARGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1; \
	tail -n 1 $(ECO_SIGNOFF_OUT).log; grep -q "^SIGNOFF PASS" $(ECO_SIGNOFF_OUT).log

# The whole ECO after release 1.2's layouts: synthesis, layout, a whole
# sign-off run and the own checks. A failed step does not stop the later ones;
# the target fails at the end.
signoff-eco:
	@failed=0; \
	$(MAKE) eco-build || failed=1; \
	$(MAKE) signoff-eco-run || failed=1; \
	$(MAKE) checks-eco || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
# The release's check rules with the ECO's files: its sign-off run's netlist
# and parasitics, its final layout, and the patched RTL and its netlist. The
# lane's files are the release's. Each check writes to a folder of its own.
checks-eco:
	$(MAKE) -k check-flat-eco check-clock-tree-eco check-scan-eco check-xcheck-eco check-hold-buffers-eco \
	  check-converter-ports-eco check-vt-eco targets-top-eco check-latency-eco

check-flat-eco:
	$(MAKE) check-flat FLAT_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v \
	  FLAT_TOP_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics FLAT_DIR=$(ECO_CHECKS)/flat

# Parasitics of the ECO's own extraction, as the release check takes the
# flow's; a DEF needs the lane's and the SRAM's LEFs.
check-clock-tree-eco:
	$(MAKE) check-clock-tree CLOCK_TREE_LEVEL=tiadc_top CLOCK_TREE_DB=$(ECO_FINAL_DIR)/tiadc_top.def \
	  CLOCK_TREE_SPEF=$(ECO_FINAL_DIR)/tiadc_top.spef CLOCK_TREE_LEFS='$(LANE_VIEWS)/tiadc_lane.lef $(sram_lef)' \
	  CLOCK_TREE_LIBS='$(LANE_VIEWS)/tiadc_lane_CORNER.lib $(sram_lib)' CLOCK_TREE_DIR=$(ECO_CHECKS)/clock_tree

check-scan-eco:
	@$(call eco_unpatched,tb/models tb/scan)
	$(MAKE) check-scan-top SCAN_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v SCAN_DIR=$(ECO_CHECKS)/scan

check-xcheck-eco: $(ECO_NETLIST)
	@$(call eco_unpatched,tb/models tb/xcheck)
	$(MAKE) check-xcheck-top check-xcheck-netlist XCHECK_TOP_FILES='$(ECO_FILES)' \
	  XCHECK_TOP_NETLIST=$(ECO_NETLIST) XCHECK_DIR=$(ECO_CHECKS)/xcheck

check-hold-buffers-eco:
	HOLD_BUFFERS_LEFS='$(LANE_VIEWS)/tiadc_lane.lef $(sram_lef)' \
	  $(MAKE) check-hold-buffers HOLD_BUFFERS_DB=$(ECO_FINAL_DIR)/tiadc_top.def

check-converter-ports-eco:
	$(MAKE) check-converter-ports ABUTMENT_TOP_DEF=$(ECO_FINAL_DIR)/tiadc_top.def

check-vt-eco:
	$(MAKE) check-vt VT_DESIGN=$(ECO_FINAL_DIR)/tiadc_top.def

# The top's ten own chains; the longest chain of the hierarchy is a lane's
targets-top-eco:
	python3 checks/floorplan_targets.py tiadc_top $(ECO_FINAL_DIR)/tiadc_top.blockages.def flow/tiadc_top/config.mk \
	  --stage route --chains 10 --longest 1845

check-latency-eco:
	$(MAKE) check-latency SIGNOFF_TOP_OUT=$(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The ECO's top views go beside the release's, in build/handoff_eco, and are
# timed with the lane's views of make handoff-lane, which the ECO does not
# change. The timing comparison takes the ECO's sign-off run.
HANDOFF_ECO_DIR        := $(CURDIR)/$(BUILD)/handoff_eco
HANDOFF_ECO_TIMING_DIR := $(CURDIR)/$(BUILD)/handoff_timing_eco

.PHONY: handoff-eco handoff-timing-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff-top HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
	  HANDOFF_TOP_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_LANE_VIEWS=$(HANDOFF_DIR)/tiadc_lane

handoff-timing-eco:
	$(MAKE) --no-print-directory handoff-timing-top HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
	  HANDOFF_TIMING_DIR=$(HANDOFF_ECO_TIMING_DIR) HANDOFF_LANE_VIEWS=$(HANDOFF_DIR)/tiadc_lane \
	  HANDOFF_SIGNOFF_tiadc_top=$(CURDIR)/$(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model tests patch the sources first, so that the bench step, which
# comes after them, finds them in place.
ci-test-eco:
	$(call ci_step,test-eco,$(MAKE) test-eco)
ci-function-eco: ci-test-eco
	$(call ci_step,function-eco,$(MAKE) function-eco FUNCTION_ECO_OUT=$(BUILD)/signoff/ci_eco_function)
