# DESIGN REPAIRS (RELEASE 1.5)
# Release 1.4's function with three repairs of the RTL: selection keeps a stream's pending last staging
# word, the input FIFO keeps its write side through fab_rst_n until the main side holds its read side, and
# a burst of a later block waits only when it is the next block's and the current block is complete at
# the input. The repairs change flops (the FIFO's entries and write pointer lose their reset) and add
# state to the reset handshake, so the patched RTL is laid out afresh as release 1.3 was: release 1.1's
# outline, pins and floorplan, with the spare clusters. The sources are release 1.4's patched copy with
# the patches of eco/mend/ applied after release 1.4's.
include flow/spare.mk
override BUILD_ROOT = build/mend

# PATCHED SOURCES
ECO_SOURCE = build/mend/src
ECO_MORE_PATCHES = $(sort $(wildcard eco/pad/*.patch)) $(sort $(wildcard eco/mend/*.patch))
include flow/patched.mk
TB_RUNS += pad

# SIGN-OFF AND VIEWS
override SIGNOFF_CONFIG = signoff/hstx_mend.toml
override VIEWS_DIR      = views/mend

# STAGING MEMORY'S EAST END
# The staging memory's southeast corner is where its pin nets along the read registers meet readout's
# wires and three clock branches that pass the memory's east end from the south. With the patched
# netlist both directions there went one track over at global route. A 15 um strip at 35% along the
# memory's east edge keeps the cells beside that end sparse in global placement, as the strip along the
# fabric fence's south edge does, and Metal4, the upper vertical layer, keeps 0.1 of its tracks for
# detailed routing in place of 0.15. The corner's gcells hold no cell.
override STAGING_EAST_DENSITY = 0.35
override LAYER_ADJUSTMENTS    = Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.2

VARIANT_RULES = flow/spare_rules.mk flow/mend_rules.mk
