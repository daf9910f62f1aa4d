# PATCHED SOURCES
# A copy of rtl/, tb/, model/, design.json and the u_in unit bench in ECO_SOURCE, with every eco/*.patch
# applied. Reading this file brings the copy up to date, so that every target sees the patched RTL,
# testbench and model, and files whose content did not change keep their dates.
# A later release adds its own set after them in ECO_MORE_PATCHES.
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(ECO_MORE_PATCHES)
ECO_SOURCE_STATUS := $(shell flow/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES) 2>&1)
ifneq ($(lastword $(ECO_SOURCE_STATUS)),ok)
  $(error eco-source: $(ECO_SOURCE_STATUS))
endif
override DESIGN_JSON = $(ECO_SOURCE)/design.json

# TESTBENCH
# The patched testbench, built in the variant's own folder.
TB_SOURCE        = $(ECO_SOURCE)/tb
TB_RUNS          = workload peak idle onecarrier mixed ratematch latest reset_clk reset_fab reset_both errors uncommitted
TB_DIR           = $(BUILD_ROOT)/tb
TB_DESIGN        = $(DESIGN_JSON)
RESET_X_DESIGN   = $(DESIGN_JSON)
RESET_SEEDS_BIN  = $(BUILD_ROOT)/tb/obj/hstx_rules_tb
