# FLAG ECO RULES
.PHONY: flag-base flag-eco flag-equiv flag-edge-usage flag-route-trial flag-clock-trial flag-signoff flag-picture flag-source

# START
# Release 1.1's layout is built, or found up to date, by the compact build of the same checkout.
flag-base:
	$(MAKE) --no-print-directory VARIANT=compact gds THREADS=$(THREADS)

$(ECO_START).odb $(ECO_START).def $(ECO_START).v $(ECO_START_SCAN): flag-base

# NETLIST CHANGE
# The patched RTL's synthesis against release 1.1's routed netlist, with the test controls held low.
ECO_PATCH_FILE = $(BUILD_DIR)/eco/patch.txt
eco_derive_inputs = flow/eco_derive.py $(NETLIST) $(ECO_START).v

$(SUM_DIR)/eco_derive.sum: FORCE $(eco_derive_inputs) | $(SUM_DIR)
	@flow/update_sum.sh $@ $(eco_derive_inputs) $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(ECO_PATCH_FILE): $(SUM_DIR)/eco_derive.sum
	@mkdir -p $(dir $@)
	python3 flow/eco_derive.py --lib $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) --new $(NETLIST) --layout $(ECO_START).v \
	  --hold $(EQUIV_HOLD:%=%=0) --uncompared '$(EQUIV_UNCOMPARED)*' --out $@ > $(BUILD_DIR)/eco/derive.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/eco/derive.log; test $$status -eq 0 && test -s $@ || { rm -f $@; exit 1; }

# ECO STAGE
export ECO_PATCH = $(ECO_PATCH_FILE)
stage_inputs_12_flag = flow/flag_eco.tcl flow/eco_states.tcl $(ECO_START).odb $(ECO_PATCH_FILE) flow/compact.mk $(ROUTE_COMMON)
$(eval $(call stage_rules,12_flag))

check_inputs_12_flag = flow/clock_check.tcl $(RESULTS_DIR)/12_flag.odb $(ROUTE_COMMON)
$(eval $(call clock_check_rules,12_flag))

flag-eco: $(RESULTS_DIR)/12_flag.odb $(REPORTS_DIR)/12_flag_clocks.rpt

# EQUIVALENCE
# The ECO's final netlist against the patched RTL that its synthesis read.
flag-equiv: $(FINAL_DIR)/$(DESIGN_TOP).def
	@echo "equiv: $(FINAL_DIR)/$(DESIGN_TOP).v against the RTL in $(SYNTH_DIR)/rtl"
	@EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v EQUIV_DIR=$(BUILD_DIR)/equiv RTL_COPY=$(SYNTH_DIR)/rtl \
	  RTL_FILES="$(RTL_FILES)" $(EQ_RUN)

# FENCE EDGES
# The ECO's own incremental global route, written by the ECO stage in the form of the flow's.
flag-edge-usage: $(RESULTS_DIR)/12_flag.odb
	@echo "edge-usage: the ECO's global route against the limit of $(EDGE_LIMIT)%"
	python3 flow/edge_usage.py $(EDGE_GCELLS) --limit $(EDGE_LIMIT)

# ROUTE JUDGEMENT TRIAL
# The ECO stage's judgement of its global route must fail on a route with overflow: a global route of
# release 1.1's tree stage, before any wire, with 95% of every layer's tracks held back. A routed
# database gives no such trial, because global route leaves its wired nets as they are.
ECO_TRIAL_START = $(ECO_START_DIR)/results/7_cts.odb
$(ECO_TRIAL_START): flag-base

flag-route-trial: $(ECO_TRIAL_START)
	@mkdir -p $(BUILD_DIR)/route-trial
	STAGE=route_trial STAGE_IN=$(ECO_TRIAL_START) TRIAL_ADJUSTMENT=0.95 \
	  $(PNR_RUN) -log $(BUILD_DIR)/route-trial/trial.log flow/route_judge_trial.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD_DIR)/route-trial/trial.log; exit 1; }
	@grep '^route-judge-trial' $(BUILD_DIR)/route-trial/trial.log

# CLOCK WIRE TRIAL
# The ECO stage must fail when the router moves a clock net's wire. With new cells allowed under clock
# wires, as on the first ECO run, the router moves clock leaf nets to reach their pins. The stage runs
# into a scratch folder, and the trial passes only if it stops on the clock nets.
CLOCK_TRIAL_DIR = $(BUILD_DIR)/clock-trial

flag-clock-trial: $(ECO_START).odb $(ECO_PATCH_FILE)
	rm -rf $(CLOCK_TRIAL_DIR)
	mkdir -p $(CLOCK_TRIAL_DIR)/results $(CLOCK_TRIAL_DIR)/reports
	@STAGE=12_flag STAGE_IN=$(ECO_START).odb ECO_AVOID_CLOCK_WIRES=0 \
	  RESULTS_DIR=$(CLOCK_TRIAL_DIR)/results REPORTS_DIR=$(CLOCK_TRIAL_DIR)/reports FINAL_DIR=$(CLOCK_TRIAL_DIR)/final \
	  $(PNR_RUN) -log $(CLOCK_TRIAL_DIR)/12_flag.log flow/flag_eco.tcl > /dev/null 2>&1; status=$$?; \
	  verdict=$$(grep -o 'flag-eco: the router moved the wires of .*' $(CLOCK_TRIAL_DIR)/12_flag.log); \
	  if [ $$status -eq 0 ] || [ -z "$$verdict" ]; then \
	    tail -20 $(CLOCK_TRIAL_DIR)/12_flag.log; \
	    echo "flag-clock-trial: the ECO stage did not stop on moved clock wires"; exit 1; \
	  fi; \
	  grep '^flag-eco: .* clock nets with other wires' $(CLOCK_TRIAL_DIR)/12_flag.log; \
	  echo "flag-clock-trial: the stage failed as it must: $$verdict"

# SIGN-OFF
# Release 1.2's run: the ECO layout and its views, the sign-off command with the ECO's configuration, and
# the own checks on the ECO layout, with the patched testbench. Every part runs even when one before it
# fails, and any failure fails the target.
flag-signoff: gds
	@mkdir -p $(dir $(SIGNOFF_FULL_OUT))
	@status=0; \
	$(MAKE) --no-print-directory VARIANT=compact feed-points-check || status=1; \
	$(MAKE) --no-print-directory power-points || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL_OUT) > $(SIGNOFF_FULL_OUT).log 2>&1 || status=1; \
	tail -n 60 $(SIGNOFF_FULL_OUT).log; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v SCAN_CHAIN_REPORT=$(ECO_START_SCAN) || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory own-counts OWN_LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP).odb || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory reset-seeds || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory pin-table-check || status=1; \
	$(MAKE) --no-print-directory flag-edge-usage || status=1; \
	$(MAKE) --no-print-directory input-antennas || status=1; \
	$(MAKE) --no-print-directory flag-equiv || status=1; \
	$(MAKE) --no-print-directory flag-route-trial || status=1; \
	$(MAKE) --no-print-directory flag-clock-trial || status=1; \
	exit $$status

# PICTURE
# The new cells, in red, and their nets around them on the ECO's final layout.
flag-picture: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $(PICTURE_DIR)/eco-cells.png
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_PREFIX=eco_ PICTURE_OUT=$(abspath $(PICTURE_DIR))/eco-cells.png \
	  $(VIEW_RUN) flow/eco_picture.tcl > $(LOG_DIR)/picture_eco.log 2>&1 || (tail -20 $(LOG_DIR)/picture_eco.log; exit 1)
	@grep '^picture' $(LOG_DIR)/picture_eco.log
	@test -s $(PICTURE_DIR)/eco-cells.png || { echo "picture: eco-cells.png is missing"; exit 1; }

# PATCHED SOURCES
# Reading this makefile brings the copy up to date, so the target itself has nothing left to do.
flag-source:
	@echo "eco-source: $(ECO_SOURCE) holds the sources with $(ECO_PATCHES)"
