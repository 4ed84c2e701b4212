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
# hash changes.
define synth_level
$(8)/inputs.sha256: FORCE
	@mkdir -p $(8)
	@{ sha256sum $(3) $(dir $(4))*.sdc $(7) tools/synth.tcl; \
	   echo "$(1) $(2) $(4) $(5) $(6) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOOL_VERSIONS)"; } \
	  | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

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
# Benches
# ----------------------------------------------------------------------------
# The simulator's Verilator-compatible mode, as sign-off runs the benches.
BENCH_BUILD = $(POPPY) verilate --binary --timing -Wno-fatal -j $(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# layout_flow LEVEL,NETLIST,TARGET: the stock flow with the level's settings,
# on the netlist of synthesis. The flow's own synthesis step then only copies
# it. The flow reads a copy of the main mode's constraints, which finds the
# other constraint files through CONSTRAINTS_DIR.
layout_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                SDC_FILE=$(CURDIR)/constraints/$(1)/func_hi.sdc \
                CONSTRAINTS_DIR=$(CURDIR)/constraints \
                WORK_HOME=$(CURDIR)/build/$(1)/flow \
                OPENROAD_EXE=$(LAYOUT_EXE) \
                SYNTH_NETLIST_FILES=$(CURDIR)/$(2) \
                NUM_CORES=$(SYNTH_THREADS) \
                $(3)

.PHONY: FORCE
FORCE:
