include tools/tools.mk
include flow/config.mk

# VARIANT names a derivative layout, whose settings in flow/VARIANT.mk replace the release's and
# whose build goes to a folder of its own.
ifneq ($(VARIANT),)
  VARIANT_FILE = flow/$(VARIANT).mk
  include $(VARIANT_FILE)
endif

BUILD_ROOT  ?= build
BUILD_DIR   ?= $(BUILD_ROOT)/flow
SYNTH_DIR    = $(BUILD_DIR)/synth
RESULTS_DIR  = $(BUILD_DIR)/results
REPORTS_DIR  = $(BUILD_DIR)/reports
LOG_DIR      = $(BUILD_DIR)/logs
SUM_DIR      = $(BUILD_DIR)/sums
NETLIST      = $(SYNTH_DIR)/$(DESIGN_TOP).v

ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) is missing)
endif
RTL_FILES := $(shell python3 flow/design_files.py $(DESIGN_JSON) files)
SYNTH_INCLUDES := $(shell python3 flow/design_files.py $(DESIGN_JSON) inc)
SYNTH_DEFINES := $(shell python3 flow/design_files.py $(DESIGN_JSON) defines)

export THREADS DESIGN_TOP SDC_FILE SIGNOFF_DIR SYNTH_DIR RESULTS_DIR REPORTS_DIR NETLIST
export TECH_LEF SC_LEF STD_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW RC_FILE TRACKS_FILE
export SYNTH_DONT_USE SYNTH_EFFORT SYNTH_INCLUDES SYNTH_DEFINES
export FLOORPLAN_PLAN PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_AREA CORE_AREA MACRO_HALO MACRO_GAP WINDOW_CHANNEL STAGING_CHANNEL STAGING_OFFSET FENCE_CHANNEL FENCED_PORT_BUFFERS FENCE_KEEP FENCE_REACH FENCE_KEEP_CELLS FABRIC_FENCE_SHAPE FENCE_EDGE_DENSITY FENCE_EDGE_DEPTH FENCE_EDGE_INSIDE ROW_MIN_WIDTH STAGING_EAST_DENSITY STAGING_EAST_WIDTH
export FABRIC_DENSITY FABRIC_FENCE_FACTOR DOUT_DEPTH TTI_NORTH TTI_SOUTH STAGING WINDOW FABRIC_UNIT FABRIC_FREE SEQUENCER_UNIT ROOT_GATES
export RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export SCAN_CHAINS SCAN_CLOCKS PLACE_DENSITY FABRIC_PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SETUP_SLACK_MARGIN REPAIR_MAX_WIRE SPARE_FLOP_PINS SPARE_CELLS
export SIGNOFF_MODE = func

STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_place
COMMON = flow/common.tcl flow/config.mk $(VARIANT_FILE) $(SDC_FILE) $(TOOL_FILES) Makefile

.PHONY: power-share power-share-diff all synth floorplan pdn place check-floorplan feed-points feed-points-check equiv picture picture-final edge-usage signoff power-points pin-table pin-table-check ci units signoff-bench signoff-early clean FORCE
.SECONDARY:
all: place

# SYNTHESIS
$(SUM_DIR)/synth.sum: FORCE | $(SUM_DIR)
	@flow/update_sum.sh $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) $(TOOL_FILES) flow/config.mk Makefile

# Synthesis reads a copy of the RTL, so that the equivalence check compares the netlist with exactly
# the text it was built from, even if the checkout changes during the run.
$(NETLIST): $(SUM_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/rtl
	for file in $(RTL_FILES); do mkdir -p $(SYNTH_DIR)/rtl/$$(dirname $$file) && cp $$file $(SYNTH_DIR)/rtl/$$file || exit 1; done
	printf '$(SYNTH_DIR)/rtl/%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	STD_LIB_SLOW=$(SYNTH_LIB_SLOW) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.txt $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/cell_count.py $(NETLIST) $(DESIGN_TOP) | tee $(SYNTH_DIR)/cell_count.txt

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and is redone when any input's content changes.
stage_inputs_1_floorplan      = flow/floorplan.tcl flow/tracks.tcl $(NETLIST)
stage_inputs_2_pdn            = flow/pdn.tcl $(RESULTS_DIR)/1_floorplan.odb
stage_inputs_3_scan_swap      = flow/scan_swap.tcl $(RESULTS_DIR)/2_pdn.odb
stage_inputs_4_global_place   = flow/global_place.tcl $(RESULTS_DIR)/3_scan_swap.odb
stage_inputs_5_scan_stitch    = flow/scan_stitch.tcl $(RESULTS_DIR)/4_global_place.odb
stage_inputs_6_place          = flow/place.tcl $(RESULTS_DIR)/5_scan_stitch.odb

define stage_rules
$(SUM_DIR)/$(1).sum: FORCE $(stage_inputs_$(1)) | $(SUM_DIR)
	@flow/update_sum.sh $$@ $(stage_inputs_$(1)) $(COMMON)

$(RESULTS_DIR)/$(1).odb: $(SUM_DIR)/$(1).sum
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	STAGE=$(1) STAGE_IN=$(filter %.odb,$(stage_inputs_$(1))) \
	  $(PNR_RUN) -log $(LOG_DIR)/$(1).log $(firstword $(stage_inputs_$(1))) > /dev/null 2>&1 \
	  || (tail -40 $(LOG_DIR)/$(1).log; rm -f $$@; exit 1)
	$(PNR_CHECK) $(LOG_DIR)/$(1).log || (rm -f $$@; exit 1)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

floorplan: $(RESULTS_DIR)/1_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/6_place.odb

# The check reads the placed database unless CHECK_DB names another.
CHECK_DB ?= $(RESULTS_DIR)/6_place.odb
check-floorplan: $(CHECK_DB)
	STAGE=check CHECK_DB=$(CHECK_DB) $(PNR_RUN) -log $(LOG_DIR)/check_floorplan.log flow/check_floorplan.tcl

# EQUIVALENCE
# The flow's last netlist, with its scan chains, against the RTL that synthesis read. The netlist is set,
# not defaulted, because it is exported: a variant's make called from another build would otherwise
# take the caller's netlist from the environment.
EQUIV_NETLIST = $(RESULTS_DIR)/6_place.v
export EQUIV_CLOCKS EQUIV_RESETS EQUIV_HOLD EQUIV_UNCOMPARED EQUIV_NETLIST
equiv: $(RESULTS_DIR)/6_place.odb
	@echo "equiv: $(EQUIV_NETLIST) against the RTL in $(SYNTH_DIR)/rtl"
	@EQUIV_DIR=$(BUILD_DIR)/equiv RTL_COPY=$(SYNTH_DIR)/rtl RTL_FILES="$(RTL_FILES)" $(EQ_RUN)

# PICTURES
PICTURE_DIR = $(BUILD_DIR)/pictures
PICTURES    = placed density density_fabric congestion dout_q
# The viewer's exit code does not tell of a failed command, so the log and the files are checked.
picture: $(RESULTS_DIR)/6_place.odb
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $(PICTURES:%=$(PICTURE_DIR)/%.png)
	PICTURE_DEF=$(RESULTS_DIR)/6_place.def PICTURE_DIR=$(abspath $(PICTURE_DIR)) \
	  $(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	@grep -E '^picture' $(LOG_DIR)/picture.log
	@! grep -q '^picture: failed' $(LOG_DIR)/picture.log
	@for name in $(PICTURES); do test -s $(PICTURE_DIR)/$$name.png || { echo "picture: $$name.png is missing"; exit 1; }; done

# The routed layout, drawn the same way.
picture-final: $(BUILD_DIR)/final/hstx.def
	@mkdir -p $(PICTURE_DIR)/final $(LOG_DIR)
	rm -f $(PICTURES:%=$(PICTURE_DIR)/final/%.png)
	PICTURE_DEF=$(BUILD_DIR)/final/hstx.def PICTURE_DIR=$(abspath $(PICTURE_DIR))/final \
	  $(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1 || (tail -20 $(LOG_DIR)/picture_final.log; exit 1)
	@grep -E '^picture' $(LOG_DIR)/picture_final.log
	@! grep -q '^picture: failed' $(LOG_DIR)/picture_final.log
	@test -s $(PICTURE_DIR)/final/placed.png || { echo "picture: the routed picture is missing"; exit 1; }

# FENCE EDGE
# Usage by layer along every side of the fabric fence that has cells outside it. The judged figures are
# the flow's own global route, which the global route stage writes for every gcell (8_gcells) and which
# detailed routing follows. The viewer's global router, run again on the saved DEF, assigns layers its
# own way; its heat maps are reported beside them and judged by nothing. Where EDGE_LIMIT is set, a side
# that reaches it on any layer in the flow's route fails the target. The release only reports, and its
# table of the band's south edge and of the span where run 12 came closest to overflow (EDGE_HOT_SPAN)
# comes first.
EDGE_DIR       = $(BUILD_DIR)/edge
EDGE_GCELLS    = $(REPORTS_DIR)/8_gcells
EDGE_LIMIT     =
EDGE_HOT_SPAN  = 770 864
edge-usage: $(RESULTS_DIR)/8_global_route.odb
	@mkdir -p $(EDGE_DIR)
	rm -f $(EDGE_DIR)/*.csv $(EDGE_DIR)/geometry.txt
	EDGE_DEF=$(RESULTS_DIR)/8_global_route.def EDGE_DIR=$(abspath $(EDGE_DIR)) \
	  $(VIEW_RUN) flow/edge_usage.tcl > $(EDGE_DIR)/edge.log 2>&1 || (tail -20 $(EDGE_DIR)/edge.log; exit 1)
	@echo "edge-usage: the viewer's own global route of the saved DEF, reported only"
	python3 flow/edge_usage.py $(EDGE_DIR) $(if $(EDGE_HOT_SPAN),--hot-span $(EDGE_HOT_SPAN))
	@echo "edge-usage: the flow's global route$(if $(EDGE_LIMIT), against the limit of $(EDGE_LIMIT)%)"
	python3 flow/edge_usage.py $(EDGE_GCELLS) $(if $(EDGE_HOT_SPAN),--hot-span $(EDGE_HOT_SPAN)) $(if $(EDGE_LIMIT),--limit $(EDGE_LIMIT))

$(SUM_DIR):
	@mkdir -p $@

# TESTS
include flow/route.mk
include flow/own.mk
include flow/handoff.mk
include model/model.mk
include tb/tb.mk
include $(sort $(wildcard tests/unit/*/unit.mk))

# Rules that a variant adds to the release's.
ifneq ($(VARIANT_RULES),)
  include $(VARIANT_RULES)
endif

units: unit-sel unit-col unit-in unit-rd unit-cmb unit-seq

# FEED POINTS
# The sign-off configuration includes the feed points of the supplies, generated from the power grid.
# feed-points writes them, and feed-points-check fails where the committed file differs from the grid.
feed-points: $(RESULTS_DIR)/2_pdn.odb
	python3 flow/feed_points.py $(RESULTS_DIR)/2_pdn.def $(CHIP_STRAP_PITCH) $(CHIP_VDD_FIRST) $(CHIP_VSS_FIRST) $(FEEDS_FILE)

feed-points-check: $(RESULTS_DIR)/2_pdn.odb
	python3 flow/feed_points.py $(RESULTS_DIR)/2_pdn.def $(CHIP_STRAP_PITCH) $(CHIP_VDD_FIRST) $(CHIP_VSS_FIRST) \
	  $(BUILD_DIR)/feeds.toml
	@cmp -s $(BUILD_DIR)/feeds.toml $(FEEDS_FILE) || { echo "feed-points: $(FEEDS_FILE) does not match the power grid"; exit 1; }

# SIGN-OFF
# Both runs judge only some checks, so SIGNOFF PARTIAL is the best verdict they give. Anything else,
# and any failed check, fails the target.
SIGNOFF_CONFIG ?= signoff/hstx.toml
SIGNOFF_OUT    ?= $(BUILD_ROOT)/signoff
SIGNOFF_BENCH  = lock,design,bench,mutants
define signoff_partial
@mkdir -p $(SIGNOFF_OUT)
signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(1) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
  status=$$?; cat $(SIGNOFF_OUT)/$(2).log; \
  last=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(2).log | tail -n 1); \
  case "$$last" in "SIGNOFF PARTIAL"*) ;; *) echo "$(2): no SIGNOFF PARTIAL verdict (exit $$status)"; exit 1;; esac; \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $(SIGNOFF_OUT)/$(2).log; then echo "$(2): a check failed"; exit 1; fi
endef

signoff-bench:
	$(call signoff_partial,--only $(SIGNOFF_BENCH) --out $(SIGNOFF_OUT)/ci-bench,ci-bench)

signoff-early: $(RESULTS_DIR)/6_place.odb
	$(call signoff_partial,--early $(RESULTS_DIR)/6_place.def --out $(SIGNOFF_OUT)/ci-early,ci-early)

# CONTINUOUS INTEGRATION
# The steps that make ci runs stand in flow/ci.mk, which no stage reads, so that they can change without
# building the layouts again.
include flow/ci.mk

# SIGN-OFF
# Rebuilds the layout to GDS through the ECO stage, builds the hand-off views, runs the sign-off command
# in every mode and corner, then our own checks on the final layout. The power points and the views come
# first, because the whole run holds the committed views to the built ones. Every part runs even when
# an earlier one fails, and any failure fails the target.
SIGNOFF_FULL_OUT ?= $(SIGNOFF_OUT)/hstx
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS     ?=
# Own checks that a variant adds after the release's.
SIGNOFF_OWN_CHECKS =

signoff: gds
	@mkdir -p $(dir $(SIGNOFF_FULL_OUT))
	@status=0; \
	$(MAKE) --no-print-directory feed-points-check || status=1; \
	$(MAKE) --no-print-directory power-points || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL_OUT) > $(SIGNOFF_FULL_OUT).log 2>&1 || status=1; \
	tail -n 60 $(SIGNOFF_FULL_OUT).log; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory own-counts OWN_LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP).odb || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory reset-seeds || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory pin-table-check || status=1; \
	$(MAKE) --no-print-directory edge-usage || status=1; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),$(MAKE) --no-print-directory $(check) || status=1;) \
	exit $$status

# POWER POINTS
# The sign-off command's power check runs on the workload by default. The two other operating points
# are the same check on the idle and one-carrier runs, over the same span; the script takes the ratios.
POWER_OUT   ?= $(SIGNOFF_OUT)/power
POWER_RUNS   = workload idle onecarrier

power-points:
	@mkdir -p $(POWER_OUT)
	@for point in $(POWER_RUNS); do \
	  signoff run $(SIGNOFF_CONFIG) --only power -j $(THREADS) -D power_run=test=$$point \
	    --out $(POWER_OUT)/$$point > $(POWER_OUT)/$$point.log 2>&1; \
	  grep -q '^PASS  power' $(POWER_OUT)/$$point.log || { tail -n 20 $(POWER_OUT)/$$point.log; exit 1; }; \
	done
	python3 flow/power_points.py $(POWER_RUNS:%=$(POWER_OUT)/%/report.json)

# POWER SHARES
# What each operating point's standard-cell power is spent in, by category (the clock tree from the pins
# to the first-level gates and below them, the gates, flops, other logic, unused spare cells) and by
# unit, in mW and as a share of full load. Both read the power points of the last make power-points and
# the final netlist, and write POWER_SHARE_FILE. make power-share-diff compares it with another build's
# (POWER_SHARE_BASE), point by point.
POWER_SHARE_FILE ?= $(POWER_OUT)/share.tsv
POWER_SHARE_BASE ?=

power-share:
	python3 flow/power_share.py --netlist $(FINAL_DIR)/$(DESIGN_TOP).v --roots $(foreach gate,$(ROOT_GATES),'$(gate)') \
	  $(if $(SPARE_CELLS),--spares $(foreach pattern,$(SPARE_CELLS),'$(pattern)')) --out $(POWER_SHARE_FILE) \
	  $(foreach point,$(POWER_RUNS),--point $(point)=$(POWER_OUT)/$(point))

power-share-diff:
	@test -n "$(POWER_SHARE_BASE)" || { echo "power-share-diff: set POWER_SHARE_BASE"; exit 1; }
	python3 flow/power_share.py --compare $(POWER_SHARE_BASE) $(POWER_SHARE_FILE)

# PIN TABLES
# The pin tables of the integration notes come from the final DEF and the constraints of mode func as the
# last sign-off run read them. Neither is rebuilt here, so run make signoff first.
PIN_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
PIN_SDC ?= $(SIGNOFF_FULL_OUT)/timing/func/typ_1p20V_25C/effective.sdc
PIN_DOC ?= doc/integration.rst
PIN_TABLE_NAME ?=

pin-table:
	python3 flow/pin_table.py $(PIN_DEF) $(PIN_SDC) $(PIN_DOC) $(if $(PIN_TABLE_NAME),--name $(PIN_TABLE_NAME))

pin-table-check:
	python3 flow/pin_table.py $(PIN_DEF) $(PIN_SDC) $(PIN_DOC) --check $(if $(PIN_TABLE_NAME),--name $(PIN_TABLE_NAME))

clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(SUM_DIR) $(SYNTH_DIR) $(BUILD_DIR)/final
