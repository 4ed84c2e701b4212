# ----------------------------------------------------------------------------
# converter_ports.mk  Converter ports held against their lane pins
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone: make -f checks/converter_ports.mk check-converter-ports

BUILD ?= build

.PHONY: check-converter-ports

# The top reads the lane as a macro, so its converter ports count on the
# lane's own port buffers and parasitics. ABUTMENT_TOP_DEF takes a placed top
# as well, before the routed one exists.
ABUTMENT_TOP_DEF  ?= $(BUILD)/tiadc_top/final/tiadc_top.def
ABUTMENT_LANE_LEF ?= $(BUILD)/tiadc_lane/abstract/tiadc_lane.lef
ABUTMENT_LANE_DEF ?= $(BUILD)/tiadc_lane/final/tiadc_lane.def

check-converter-ports:
	python3 checks/converter_ports.py $(ABUTMENT_TOP_DEF) \
	  --lane-lef $(ABUTMENT_LANE_LEF) --lane-def $(ABUTMENT_LANE_DEF)
