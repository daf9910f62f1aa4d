# FLAG ECO (RELEASE 1.2)
# The compact derivative's routed layout with one functional change: the overrun flag is also set at
# the switch point of a TTI whose descriptors arrived without their commit. Release 1.1's RTL, model,
# testbench and scripts stay as they are. The change is the patches in eco/, which make applies to a copy
# of the sources in build/flag/src, and the layout is an ECO on release 1.1's final database, which
# make VARIANT=compact builds first.
include flow/compact.mk
override BUILD_ROOT = build/flag

# PATCHED SOURCES
ECO_SOURCE = build/flag/src
include flow/patched.mk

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

VARIANT_RULES = flow/flag_rules.mk
