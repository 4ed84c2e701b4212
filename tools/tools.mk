# ----------------------------------------------------------------------------
# tools.mk  Tool commands and synthesis rules, included by the Makefile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN     ?= gatesyn
LAYPNR      ?= laypnr
POPPY       ?= poppy
EQCHECK     ?= eqcheck

# The layout flow runs on laypnr, which takes OpenROAD's command line.
LAYOUT_EXE  := $(shell command -v $(LAYPNR))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CORNER  ?= SS

# The first Vt named gives the flops. SLVT is left to timing repair.
SYNTH_VT      ?= LVT RVT
SYNTH_MACROS  ?= $(ASAP7_LIB_DIR)/fakeram_256x64.lib

vt_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(SYNTH_CORNER)_nldm_220123.lib \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(SYNTH_CORNER)_nldm_211120.lib.gz
vt_tag  = $(patsubst %VT,%,$(1))

SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt)))

# ----------------------------------------------------------------------------
# Cells barred from synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops are placed by the layout flow.
# Clock gates are only instantiated, as no gating is inferred. The smallest
# sizes stay barred as in the platform, so that timing repair can resize
# every cell it finds. Storage cells of the later Vts are barred, to keep
# every flop on the first one.
SYNTH_DONT_USE ?= DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7* \
                  $(foreach vt,$(wordlist 2,9,$(SYNTH_VT)),$(foreach cell,DFF DHL DLL,$(cell)*_ASAP7_75t_$(call vt_tag,$(vt))))

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium
SIGNOFF_DIR   ?= /opt/signoff
TOOL_VERSIONS  = $(shell $(GATESYN) --version 2>/dev/null)

# synth_level LEVEL,TOP,FILES,SDC,PARAMS,BLACKBOXES,LIBS,OUT
#
# The netlist is rebuilt when the content of an input changes: a stamp holds
# the hash of every input file and setting, and is rewritten only when that
# hash changes. Each make call hashes into a file of its own, so that two
# calls side by side cannot trip over each other.
define synth_level
$(8)/inputs.sha256: FORCE
	@mkdir -p $(8)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(3) $(dir $(4))*.sdc $(7) tools/synth.tcl; \
	  echo "$(1) $(2) $(4) $(5) $(6) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS) $(SPEED_GRADE)"; } \
	  | sha256sum > $$$$new; \
	cmp -s $$$$new $$@ && rm -f $$$$new || mv $$$$new $$@

$(8)/$(2).v: $(8)/inputs.sha256
	@rm -rf $(8)/stages $(8)/reports
	@mkdir -p $(8)/reports
	@echo "synthesis: $(2) -> $$@"
	@SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_PARAMS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_LIBS='$(7)' SYNTH_OUT='$(8)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
	  $(GATESYN) --run-record $(8)/run.json tools/synth.tcl > $(8)/synth.log 2>&1 \
	  || { tail -n 30 $(8)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(8)/synth.log
endef

# ----------------------------------------------------------------------------
# Libraries of the placed design
# ----------------------------------------------------------------------------
# Timing repair may take any Vt, so the checks after placement read all three.
PLACED_VT        ?= LVT RVT SLVT
PLACED_CELL_LIBS := $(foreach vt,$(PLACED_VT),$(call vt_libs,$(vt)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# equiv_level LEVEL,FILES,NETLIST,CLOCKS,HOLD,SCAN_OUTPUTS,STAGES,OUT
#
# The RTL is written as eqcheck's reference and compared with a copy of the
# netlist, in OUT. Inputs held in functional mode (HOLD, as port=value) and
# the scan outputs, which the RTL leaves unstitched, are kept out of the
# comparison. With several clocks the pulse rule must be off, so glitches and
# crossings go unchecked here. Where the reference's findings name an X (a case
# without a default, say), the netlist may give that point any value.
EQUIV_BUDGET  ?= 1800
EQUIV_THREADS ?= 4

comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

define equiv_level
	@rm -rf $(8)
	@mkdir -p $(8)/inputs
	@echo "equivalence: $(1), $(3) against the RTL"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(PLACED_CELL_LIBS)) $(addprefix --remove-port ,$(6)) \
	  --findings $(8)/inputs/findings.txt -o $(8)/inputs/reference.v $(2) > $(8)/reference.log 2>&1 \
	  || { tail -n 20 $(8)/reference.log; exit 1; }
	@python3 tools/drop_ports.py $(3) $(8)/inputs/netlist.v $(1) $(6)
	@cp -r $(7) $(8)/inputs/stages
	@golden_x=free; \
	grep -Eq '^(x|undriven|full_case|parallel_case) ' $(8)/inputs/findings.txt && golden_x=dont_care; \
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(PLACED_CELL_LIBS))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(4))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(5))))|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/equiv_job.yaml > $(8)/job.yaml
	@cd $$(realpath $(8)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict:" run.log || tail -n 5 run.log; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The simulator's Verilator-compatible mode, as sign-off runs the benches.
BENCH_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -j $(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# layout_flow LEVEL,NETLIST,TARGET: the stock flow with the level's settings,
# on the netlist of synthesis. The netlist and the main mode's constraints are
# copied in as the flow's own synthesis results, and make is told to take them
# as they are (-o), or every call would synthesize again. A changed netlist or
# SDC empties the level's flow folder first, because -o also stops make from
# redoing the later stages on account of those files. The flow runs one stage
# at a time, whatever -j the caller has, because some of its stages write
# files that no rule names. The SDC finds the other constraint files through
# CONSTRAINTS_DIR.
export CONSTRAINTS_DIR := $(CURDIR)/constraints

# laypnr's hold repair settings for the top (layout_repair.tcl), sourced by the
# top's hooks before each repair
export LAYOUT_REPAIR_TCL := $(CURDIR)/tools/layout_repair.tcl

LAYOUT_CORES  ?= 4
flow_results   = $(CURDIR)/$(BUILD)/$(1)/flow/results/asap7/$(1)/base

define layout_flow
	@if ! cmp -s $(2) $(call flow_results,$(1))/1_2_yosys.v \
	   || ! cmp -s constraints/$(1)/func_hi.sdc $(call flow_results,$(1))/1_2_yosys.sdc \
	   || [ "$$(cat $(call flow_results,$(1))/speed_grade 2>/dev/null)" != "$(SPEED_GRADE)" ]; then \
	  rm -rf $(BUILD)/$(1)/flow; \
	  mkdir -p $(call flow_results,$(1)); \
	  cp $(2) $(call flow_results,$(1))/1_2_yosys.v; \
	  cp constraints/$(1)/func_hi.sdc $(call flow_results,$(1))/1_2_yosys.sdc; \
	  echo "$(SPEED_GRADE)" > $(call flow_results,$(1))/speed_grade; \
	fi
	$(MAKE) -j 1 -S -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/flow \
	  OPENROAD_EXE=$(LAYOUT_EXE) \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
	  NUM_CORES=$(LAYOUT_CORES) \
	  -o $(call flow_results,$(1))/1_2_yosys.v \
	  -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(3)
endef

.PHONY: FORCE
FORCE:
