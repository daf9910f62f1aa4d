# FLAG ECO (RELEASE 1.2)
# The compact derivative's routed layout with one functional change: the overrun flag is also set at
# the switch point of a TTI whose descriptors arrived without their commit. Release 1.1's RTL, model,
# testbench and scripts stay as they are. The change is the patches in eco/, which make applies to a copy
# of the sources in build/flag/src, and the layout is an ECO on release 1.1's final database, which
# make VARIANT=compact builds first.
include flow/compact.mk
override BUILD_ROOT = build/flag

# PATCHED SOURCES
# The copy is brought up to date whenever make reads this file, so that every target below sees the
# patched RTL, testbench and model. Files whose content did not change keep their dates.
ECO_SOURCE  = build/flag/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_STATUS := $(shell flow/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES) 2>&1)
ifneq ($(lastword $(ECO_SOURCE_STATUS)),ok)
  $(error eco-source: $(ECO_SOURCE_STATUS))
endif
override DESIGN_JSON = $(ECO_SOURCE)/design.json

# START
# Release 1.1's final layout, as make VARIANT=compact builds it.
ECO_START_DIR  = build/compact/flow
ECO_START      = $(ECO_START_DIR)/final/$(DESIGN_TOP)
ECO_START_SCAN = $(ECO_START_DIR)/reports/5_scan_chains.rpt

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the free sites nearest the centre of its pins' cells, within this many microns,
# where only fill cells stand.
ECO_SEARCH_UM = 40

# No new cell stands under a clock wire on Metal1 or Metal2. Only the clock trial turns this off.
ECO_AVOID_CLOCK_WIRES = 1

export ECO_SEARCH_UM ECO_AVOID_CLOCK_WIRES

# SIGN-OFF AND VIEWS
override SIGNOFF_CONFIG = signoff/hstx_flag.toml
override VIEWS_DIR      = views/flag
override FINAL_STAGE    = 12_flag
override FINAL_STEPS    = flag-eco
override EDGE_GCELLS    = $(BUILD_ROOT)/flow/reports/12_gcells
override INPUT_ANTENNA_DEF = $(BUILD_ROOT)/flow/final/$(DESIGN_TOP).def

# TESTBENCH
# The patched testbench, built in a folder of its own.
TB_SOURCE        = $(ECO_SOURCE)/tb
TB_RUNS          = workload peak idle onecarrier mixed ratematch latest reset_clk reset_fab reset_both errors uncommitted
TB_DIR           = build/flag/tb
TB_DESIGN        = $(DESIGN_JSON)
RESET_X_DESIGN   = $(DESIGN_JSON)
RESET_SEEDS_BIN  = build/flag/tb/obj/hstx_rules_tb

VARIANT_RULES = flow/flag_rules.mk
