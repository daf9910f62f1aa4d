# PAD PACKETS (RELEASE 1.4)
# Release 1.3's layout with one functional change, made in the metal layers alone with its spare cells:
# a packet of type 6 is a pad, skipped whole with no flag. The sources are release 1.3's patched copy
# with the patches of eco/pad/ applied after release 1.2's.
include flow/spare.mk
override BUILD_ROOT = build/pad

# PATCHED SOURCES
ECO_SOURCE = build/pad/src
ECO_MORE_PATCHES = $(sort $(wildcard eco/pad/*.patch))
include flow/patched.mk
TB_RUNS += pad

# START
# Release 1.3's final layout, as make VARIANT=spare builds it.
PAD_START_DIR  = build/spare/flow
PAD_START      = $(PAD_START_DIR)/final/$(DESIGN_TOP)
PAD_START_SHA  = flow/pad_start.sha256
SPARE_PLAN     = $(PAD_START_DIR)/results/5_spares/plan.tsv
SPARE_SIGNOFF_START = pad-base

# ECO STAGE
# The plan's bound on rerouted nets, which sign-off's goal repeats.
PAD_REROUTE_LIMIT = 40
export PAD_START_SHA PAD_REROUTE_LIMIT

# SPARES IN USE
# The spare check reads the final layout with the spares that the ECO took, and judges a kind that a
# change has taken from a cluster at the longer reach. The reach and the share count the cells of release
# 1.3's synthesis, whose names the layout keeps.
SPARE_USED       = $(RESULTS_DIR)/12_pad_used.txt
SPARE_NETLIST    = $(PAD_START_DIR)/synth/$(DESIGN_TOP).v
SPARE_REACH_USED = 300

# SIGN-OFF AND VIEWS
override SIGNOFF_CONFIG = signoff/hstx_pad.toml
override VIEWS_DIR      = views/pad
override FINAL_STAGE    = 12_pad
override FINAL_STEPS    = pad-eco
override EDGE_GCELLS    = $(BUILD_ROOT)/flow/reports/12_gcells
override INPUT_ANTENNA_DEF = $(BUILD_ROOT)/flow/final/$(DESIGN_TOP).def
override SIGNOFF_OWN_CHECKS = input-antennas pad-start-check pad-prove pad-prove-trial pad-eco-trial pad-wires pad-wires-trial spare-check \
  spare-check-trial spare-find mask-compare mask-compare-trial pad-equiv

VARIANT_RULES = flow/spare_rules.mk flow/pad_rules.mk flow/mask_rules.mk
