# PAD ECO RULES
.PHONY: pad-base pad-source pad-start-check pad-derive pad-prove pad-prove-trial pad-eco pad-eco-trial pad-equiv
.PHONY: pad-edge-usage pad-picture pad-signoff pad-wires pad-wires-trial pad-bench-trial

# START
# Release 1.3's layout is built, or found up to date, by the spare build of the same checkout.
pad-base:
	$(MAKE) --no-print-directory VARIANT=spare gds THREADS=$(THREADS)

# PATCHED SOURCES
pad-source:
	@echo "eco-source: $(ECO_SOURCE) holds the sources with $(ECO_PATCHES)"

$(PAD_START).odb $(PAD_START).def $(PAD_START).v $(PAD_START).gds: pad-base

# START CHECK
# The ECO runs only on release 1.3's own final layout: the start DEF's sha256 must be the one recorded
# in PAD_START_SHA, or the stage stops.
pad-start-check: $(PAD_START).def
	@sum=$$(sha256sum $(PAD_START).def | cut -d' ' -f1); expected=$$(cat $(PAD_START_SHA)); \
	  if [ "$$sum" != "$$expected" ]; then \
	    echo "pad-start-check: $(PAD_START).def has sha256 $$sum, release 1.3's is $$expected"; exit 1; fi; \
	  echo "pad-start-check: $(PAD_START).def is release 1.3's ($$sum)"

# NETLIST CHANGE
# The patched RTL's synthesis against release 1.3's routed netlist, with the test controls held low.
ECO_PATCH_FILE = $(BUILD_DIR)/eco/patch.txt
eco_derive_inputs = flow/eco_derive.py $(NETLIST) $(PAD_START).v

$(SUM_DIR)/eco_derive.sum: FORCE $(eco_derive_inputs) | $(SUM_DIR)
	@flow/update_sum.sh $@ $(eco_derive_inputs) $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(ECO_PATCH_FILE): $(SUM_DIR)/eco_derive.sum
	@mkdir -p $(dir $@)
	python3 flow/eco_derive.py --lib $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) --new $(NETLIST) --layout $(PAD_START).v \
	  --hold $(EQUIV_HOLD:%=%=0) --uncompared '$(EQUIV_UNCOMPARED)*' --out $@ > $(BUILD_DIR)/eco/derive.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/eco/derive.log; test $$status -eq 0 && test -s $@ || { rm -f $@; exit 1; }

pad-derive: $(ECO_PATCH_FILE)

# PROOF OF THE PATCH
# The spare patch on release 1.3's routed netlist against the patched RTL's synthesis, endpoint by
# endpoint, and register by register where a clock gate's enable is left as it was.
PAD_PATCH  = eco/pad/spares.txt
PAD_PROVED = $(BUILD_DIR)/eco/prove.rpt
eco_prove_inputs = flow/eco_prove.py flow/eco_derive.py $(PAD_PATCH) $(NETLIST) $(PAD_START).v

$(SUM_DIR)/eco_prove.sum: FORCE $(eco_prove_inputs) | $(SUM_DIR)
	@flow/update_sum.sh $@ $(eco_prove_inputs) $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)

$(PAD_PROVED): $(SUM_DIR)/eco_prove.sum
	@mkdir -p $(dir $@)
	rm -f $@
	python3 flow/eco_prove.py --lib $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) --new $(NETLIST) --layout $(PAD_START).v \
	  --patch $(PAD_PATCH) --hold $(EQUIV_HOLD:%=%=0) --uncompared '$(EQUIV_UNCOMPARED)*' --report $@.part \
	  && mv $@.part $@

pad-prove: $(PAD_PROVED)

# The patch must fail the proof with one wire moved: the type decode reading bit 59 for bit 60.
pad-prove-trial: $(PAD_START).v $(NETLIST)
	@mkdir -p $(BUILD_DIR)/eco/trial
	sed 's/head_q\[60\]/head_q[59]/' $(PAD_PATCH) > $(BUILD_DIR)/eco/trial/patch.txt
	@cmp -s $(PAD_PATCH) $(BUILD_DIR)/eco/trial/patch.txt && { echo "pad-prove-trial: the planted fault changed nothing"; exit 1; } || true
	@python3 flow/eco_prove.py --lib $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) --new $(NETLIST) --layout $(PAD_START).v \
	  --patch $(BUILD_DIR)/eco/trial/patch.txt --hold $(EQUIV_HOLD:%=%=0) --uncompared '$(EQUIV_UNCOMPARED)*' \
	  --report $(BUILD_DIR)/eco/trial/prove.rpt > /dev/null 2>&1; status=$$?; cat $(BUILD_DIR)/eco/trial/prove.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q '^eco-prove: FAIL' $(BUILD_DIR)/eco/trial/prove.rpt; then \
	    echo "pad-prove-trial: the proof did not fail on the planted fault"; exit 1; fi; \
	  echo "pad-prove-trial: the proof failed as it must"

# SPARES FOR THE PATCH
# The finder takes the whole patch from one cluster of release 1.3's layout, a spare for each request line.
PAD_REQUEST = tests/spares/release14.txt
PAD_SPARES  = $(BUILD_DIR)/spares/assign.txt
pad_spares_inputs = flow/spare_find.py flow/spare_def.py $(PAD_REQUEST) $(PAD_START).def

$(SUM_DIR)/pad_spares.sum: FORCE $(pad_spares_inputs) | $(SUM_DIR)
	@flow/update_sum.sh $@ $(pad_spares_inputs)

$(PAD_SPARES): $(SUM_DIR)/pad_spares.sum
	rm -f $@
	$(MAKE) --no-print-directory spare-find SPARE_CHECK_DEF=$(PAD_START).def SPARE_REQUEST=$(PAD_REQUEST) SPARE_USED= \
	  SPARE_FIND_REPORT=$(BUILD_DIR)/spares/choice.rpt SPARE_FIND_ARGS="--one-cluster --assign $@"
	@test -s $@ || { echo "pad-spares: the finder chose no spares"; exit 1; }

# ECO STAGE
# Release 1.3's final database with the patch joined to its spares by wire alone.
export PAD_PATCH PAD_SPARES
stage_inputs_12_pad = flow/pad_eco.tcl flow/eco_states.tcl $(PAD_START).odb $(PAD_PATCH) $(PAD_SPARES) $(PAD_PROVED) $(PAD_START_SHA) \
  flow/pad.mk $(ROUTE_COMMON)
$(eval $(call stage_rules,12_pad))
$(RESULTS_DIR)/12_pad.odb: | pad-start-check

check_inputs_12_pad = flow/clock_check.tcl $(RESULTS_DIR)/12_pad.odb $(ROUTE_COMMON)
$(eval $(call clock_check_rules,12_pad))

pad-eco: $(RESULTS_DIR)/12_pad.odb $(REPORTS_DIR)/12_pad_clocks.rpt

# ECO STAGE TRIALS
# The stage must fail on a bad input: a spare moved by one site (a change of the base layers), and the
# flag register's clock leaf net stripped of its wire once routed (a moved clock wire). Each runs into a
# scratch folder and passes only if the stage stops with the matching error.
PAD_TRIAL_DIR = $(BUILD_DIR)/eco-trials
PAD_TRIALS    = move:cells.were.added clock:moved.the.wires.of

pad-eco-trial: $(PAD_START).odb $(PAD_SPARES) $(PAD_PROVED)
	@status=0; for trial in $(PAD_TRIALS); do \
	  name=$${trial%%:*}; expected=$$(echo $${trial#*:} | tr . ' '); dir=$(PAD_TRIAL_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/results $$dir/reports; \
	  STAGE=12_pad STAGE_IN=$(PAD_START).odb PAD_MOVE=$$([ $$name = move ] && echo 1 || echo 0) \
	    PAD_TOUCH_CLOCK=$$([ $$name = clock ] && echo 1 || echo 0) \
	    RESULTS_DIR=$$dir/results REPORTS_DIR=$$dir/reports FINAL_DIR=$$dir/final \
	    $(PNR_RUN) -log $$dir/12_pad.log flow/pad_eco.tcl > /dev/null 2>&1; code=$$?; \
	  verdict=$$(grep -o "pad-eco: .*$$expected.*" $$dir/12_pad.log | head -1); \
	  if [ $$code -eq 0 ] || [ -z "$$verdict" ]; then \
	    tail -5 $$dir/12_pad.log; echo "pad-eco-trial: $$name: the stage did not stop as it must"; status=1; \
	  else echo "pad-eco-trial: $$name: the stage failed as it must: $$verdict"; fi; \
	done; exit $$status

# EQUIVALENCE
# The ECO's final netlist, spares included, against the patched RTL that its synthesis read.
pad-equiv: $(FINAL_DIR)/$(DESIGN_TOP).def
	@echo "equiv: $(FINAL_DIR)/$(DESIGN_TOP).v against the RTL in $(SYNTH_DIR)/rtl"
	@EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v EQUIV_DIR=$(BUILD_DIR)/equiv RTL_COPY=$(SYNTH_DIR)/rtl \
	  RTL_FILES="$(RTL_FILES)" $(EQ_RUN)

# FENCE EDGES
# The ECO's own incremental global route, written by the stage in the form of the flow's.
pad-edge-usage: $(RESULTS_DIR)/12_pad.odb
	@echo "edge-usage: the ECO's global route against the limit of $(EDGE_LIMIT)%"
	python3 flow/edge_usage.py $(EDGE_GCELLS) --limit $(EDGE_LIMIT)

# MASKS
# Release 1.4's GDS against release 1.3's, layer by layer: only Via1 to Metal5 may differ (flow/mask_rules.mk).
MASK_BEFORE = $(PAD_START).gds
MASK_AFTER  = $(FINAL_DIR)/$(DESIGN_TOP).gds
MASK_REPORT = $(BUILD_DIR)/masks/compare.rpt
mask-compare mask-compare-trial: $(PAD_START).gds $(FINAL_DIR)/$(DESIGN_TOP).gds

# PICTURE
# The used spares and the rerouted nets on the final layout.
pad-picture: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $(PICTURE_DIR)/pad-eco.png
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_CHANGES=$(abspath $(REPORTS_DIR))/12_changes.rpt \
	  PICTURE_OUT=$(abspath $(PICTURE_DIR))/pad-eco.png \
	  $(VIEW_RUN) flow/pad_picture.tcl > $(LOG_DIR)/picture_pad.log 2>&1 || (tail -20 $(LOG_DIR)/picture_pad.log; exit 1)
	@grep '^picture' $(LOG_DIR)/picture_pad.log
	@test -s $(PICTURE_DIR)/pad-eco.png || { echo "picture: pad-eco.png is missing"; exit 1; }

# SIGN-OFF
# Release 1.4's run: the ECO layout and its views, the sign-off command with the release's configuration,
# and the own checks on the ECO layout with the patched testbench. Every part runs even when one before it
# fails, and any failure fails the target.
pad-signoff: gds
	@mkdir -p $(dir $(SIGNOFF_FULL_OUT))
	@status=0; \
	$(MAKE) --no-print-directory VARIANT=spare feed-points-check || status=1; \
	$(MAKE) --no-print-directory power-points || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_FULL_OUT) > $(SIGNOFF_FULL_OUT).log 2>&1 || status=1; \
	tail -n 60 $(SIGNOFF_FULL_OUT).log; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v SCAN_CHAIN_REPORT=$(PAD_START_DIR)/reports/5_scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory own-counts OWN_LAYOUT=$(FINAL_DIR)/$(DESIGN_TOP).odb || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory reset-seeds || status=1; \
	$(MAKE) --no-print-directory unit-in-patched || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory pin-table-check || status=1; \
	$(MAKE) --no-print-directory pad-edge-usage || status=1; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),$(MAKE) --no-print-directory $(check) || status=1;) \
	exit $$status

# WIRES
# Release 1.4's final DEF against release 1.3's, net by net on the whole text of each net: no clock net may
# differ, and no more nets than the plan allows. The stage's own count compares wire lengths only.
PAD_WIRES_REPORT = $(BUILD_DIR)/eco/wires.rpt
pad-wires: $(FINAL_DIR)/$(DESIGN_TOP).def
	python3 flow/def_wires.py $(PAD_START).def $(FINAL_DIR)/$(DESIGN_TOP).def --limit $(PAD_REROUTE_LIMIT) --report $(PAD_WIRES_REPORT)

# The comparison must fail on the final DEF with one clock wire moved by a track.
pad-wires-trial: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(BUILD_DIR)/eco/wires-trial
	python3 flow/def_wires_fault.py $(FINAL_DIR)/$(DESIGN_TOP).def $(BUILD_DIR)/eco/wires-trial/hstx.def
	@python3 flow/def_wires.py $(PAD_START).def $(BUILD_DIR)/eco/wires-trial/hstx.def --limit $(PAD_REROUTE_LIMIT) \
	  --report $(BUILD_DIR)/eco/wires-trial/wires.rpt > /dev/null; status=$$?; grep '^def-wires' $(BUILD_DIR)/eco/wires-trial/wires.rpt; \
	  if [ $$status -ne 1 ] || ! grep -q '^def-wires: clock nets differ' $(BUILD_DIR)/eco/wires-trial/wires.rpt; then \
	    echo "pad-wires-trial: the comparison did not fail on the moved clock wire"; exit 1; fi; \
	  echo "pad-wires-trial: the comparison failed as it must"

# BENCH TRIAL
# The pad run must fail on release 1.3's RTL, where a type 6 packet sets the malformed flag once the
# timing is set.
PAD_BENCH_TRIAL_DIR = $(BUILD_DIR)/bench-trial
pad-bench-trial:
	@$(MAKE) --no-print-directory VARIANT=spare spare-source
	@mkdir -p $(PAD_BENCH_TRIAL_DIR)
	@$(MAKE) --no-print-directory bench TB_DESIGN=build/spare/src/design.json TB_DIR=$(PAD_BENCH_TRIAL_DIR) TB_RUNS=pad \
	  > $(PAD_BENCH_TRIAL_DIR)/bench.log 2>&1; status=$$?; \
	  grep -m 2 'unexpected flag' $(PAD_BENCH_TRIAL_DIR)/bench.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'unexpected flag' $(PAD_BENCH_TRIAL_DIR)/bench.log; then \
	    tail -5 $(PAD_BENCH_TRIAL_DIR)/bench.log; echo "pad-bench-trial: the pad run did not fail on release 1.3's RTL"; exit 1; fi; \
	  echo "pad-bench-trial: the pad run failed on release 1.3's RTL as it must"
override SIGNOFF_OWN_CHECKS += pad-bench-trial
