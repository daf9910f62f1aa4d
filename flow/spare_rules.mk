# SPARE-CELL REVISION RULES
.PHONY: spare-check spare-check-trial spare-find spare-source spare-picture

# RELEASE 1.1'S PINS
# The compact build of the same checkout writes release 1.1's floorplan, or finds it up to date.
$(eval $(call stage_rules,1_pins))

$(SPARE_PIN_SOURCE): FORCE
	@$(MAKE) --no-print-directory VARIANT=compact $(SPARE_PIN_SOURCE:.def=.odb) THREADS=$(THREADS)

# SPARE CLUSTERS
$(eval $(call stage_rules,5_spares))

# SPARE CHECK
# Every spare by kind and cluster on the final layout, free or used, and the farthest logic cell from a
# complete cluster. SPARE_USED names spares that a later change has taken into use.
SPARE_CHECK_DEF    ?= $(FINAL_DIR)/$(DESIGN_TOP).def
SPARE_CHECK_REPORT ?= $(BUILD_DIR)/spares/check.rpt
SPARE_USED         ?=
SPARE_PLAN         ?= $(RESULTS_DIR)/5_spares/plan.tsv
SPARE_NETLIST      ?= $(NETLIST)
spare_check_args = --lef $(SC_LEF) --netlist $(SPARE_NETLIST) --plan $(SPARE_PLAN) --mix $(SPARE_MIX) \
  --hold-tie $(SPARE_HOLD_TIE) --fanout $(SPARE_TIE_FANOUT) --rows $(SPARE_ROWS) --reach $(SPARE_REACH) \
  $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_REACH_USED),--reach-used $(SPARE_REACH_USED))

spare-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(dir $(SPARE_CHECK_REPORT))
	python3 flow/spare_check.py $(SPARE_CHECK_DEF) $(spare_check_args) --report $(SPARE_CHECK_REPORT)

# The check must fail on each kind of fault, planted in copies of the final DEF.
spare-check-trial: $(SPARE_CHECK_DEF)
	@mkdir -p $(BUILD_DIR)/spares/trial
	python3 flow/spare_faults.py $(SPARE_CHECK_DEF) $(BUILD_DIR)/spares/trial -- python3 flow/spare_check.py $(spare_check_args)

# SPARE FINDER
# The nearest free spares of each kind that a change asks for, with the wire each would take to its pins.
SPARE_REQUEST ?= tests/spares/release12.txt
SPARE_FIND_ARGS ?=
SPARE_FIND_REPORT ?= $(BUILD_DIR)/spares/find.rpt
spare-find: $(SPARE_CHECK_DEF)
	@mkdir -p $(BUILD_DIR)/spares $(dir $(SPARE_FIND_REPORT))
	python3 flow/spare_find.py $(SPARE_CHECK_DEF) $(SPARE_REQUEST) --lef $(SC_LEF) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) $(SPARE_FIND_ARGS) > $(SPARE_FIND_REPORT).part; \
	  status=$$?; cat $(SPARE_FIND_REPORT).part; test $$status -eq 0 && mv $(SPARE_FIND_REPORT).part $(SPARE_FIND_REPORT)

# PATCHED SOURCES
spare-source:
	@echo "eco-source: $(ECO_SOURCE) holds the sources with $(ECO_PATCHES)"

# PICTURE
# The whole die with every spare cell highlighted.
spare-picture: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(PICTURE_DIR) $(LOG_DIR)
	rm -f $(PICTURE_DIR)/spare-clusters.png
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_OUT=$(abspath $(PICTURE_DIR))/spare-clusters.png \
	  $(VIEW_RUN) flow/spare_picture.tcl > $(LOG_DIR)/picture_spare.log 2>&1 || (tail -20 $(LOG_DIR)/picture_spare.log; exit 1)
	@grep '^picture' $(LOG_DIR)/picture_spare.log
	@test -s $(PICTURE_DIR)/spare-clusters.png || { echo "picture: spare-clusters.png is missing"; exit 1; }

# FROZEN START
# Sign-off compares the outline and pins with release 1.1's final DEF, which the compact build of the
# same checkout rebuilds or finds up to date.
.PHONY: spare-start
spare-start:
	$(MAKE) --no-print-directory VARIANT=compact gds THREADS=$(THREADS)

SPARE_SIGNOFF_START ?= spare-start
signoff: $(SPARE_SIGNOFF_START)

# METAL-ONLY TRIAL
# A change made in the metal layers alone on the final layout: two spare inverters of the nearest cluster
# go in series ahead of SPARE_TRIAL_LOAD's pin, their ties cut. The stage fails if a cell is added,
# removed, moved or resized, or a clock wire moves, and sign-off's frozen check then compares the base
# layers of the result with the final layout's. The trial writes only to SPARE_TRIAL_DIR.
SPARE_TRIAL_DIR  = $(BUILD_DIR)/spare-trial
SPARE_TRIAL_LOAD = u_in.flags_q\[0\]$$_DFF_PP0_
SPARE_TRIAL_PIN  = D
SPARE_TRIAL_MOVE = 0
SPARE_TRIAL_CONFIG ?= signoff/hstx_spare_trial.toml

.PHONY: spare-eco-trial
spare-eco-trial: $(FINAL_DIR)/$(DESIGN_TOP).def
	rm -rf $(SPARE_TRIAL_DIR)
	mkdir -p $(SPARE_TRIAL_DIR)
	STAGE=spare_trial STAGE_IN=$(FINAL_DIR)/$(DESIGN_TOP).odb TRIAL_DIR=$(SPARE_TRIAL_DIR) \
	  TRIAL_LOAD='$(SPARE_TRIAL_LOAD)' TRIAL_PIN=$(SPARE_TRIAL_PIN) TRIAL_MOVE=$(SPARE_TRIAL_MOVE) \
	  $(PNR_RUN) -log $(SPARE_TRIAL_DIR)/trial.log flow/spare_eco_trial.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SPARE_TRIAL_DIR)/trial.log; exit 1; }
	@grep '^spare-eco-trial' $(SPARE_TRIAL_DIR)/trial.log
	signoff run $(SPARE_TRIAL_CONFIG) --only frozen -j $(THREADS) --out $(SPARE_TRIAL_DIR)/signoff \
	  > $(SPARE_TRIAL_DIR)/signoff.log 2>&1; grep -E '^(PASS|FAIL|SIGNOFF)|fail ' $(SPARE_TRIAL_DIR)/signoff.log; \
	  grep -q '^PASS  frozen' $(SPARE_TRIAL_DIR)/signoff.log

# SPARE FLOP TRIAL
# A change that needs state, made in the metal layers alone on the final layout: a spare flop of
# SPARE_FLOP_CLUSTER joins the nearest leaf net of its unit's gated clock and its unit's reset, and with
# the cluster's or2 holds a sticky copy of a register of the unit. A net already at SPARE_FLOP_FANOUT,
# Liberty's limit, is passed over for the next nearest. The stage fails if a cell is added, removed,
# moved or resized, or the router leaves a violation. The clock check and sign-off's frozen check then
# read the result. The trial writes only to SPARE_FLOP_DIR.
SPARE_FLOP_DIR     = $(BUILD_ROOT)/flop-trial
SPARE_FLOP_CLUSTER = 1
SPARE_FLOP_FANOUT  = 8
SPARE_FLOP_MOVE    = 0
# Sign-off's clock_tree item fails on the new sink, which is a change of the tree. The others must pass.
SPARE_FLOP_KEPT    = ports pins pin_order outline placement base_layers

.PHONY: spare-flop-trial
spare-flop-trial: $(FINAL_DIR)/$(DESIGN_TOP).def $(REPORTS_DIR)/11_eco_clocks.rpt
	rm -rf $(SPARE_FLOP_DIR)
	mkdir -p $(SPARE_FLOP_DIR)
	STAGE=spare_flop_trial STAGE_IN=$(FINAL_DIR)/$(DESIGN_TOP).odb TRIAL_DIR=$(SPARE_FLOP_DIR) \
	  REPORTS_DIR=$(SPARE_FLOP_DIR) TRIAL_PLAN_REPORT=$(REPORTS_DIR)/5_spares.rpt TRIAL_CLUSTER=$(SPARE_FLOP_CLUSTER) \
	  TRIAL_FANOUT=$(SPARE_FLOP_FANOUT) TRIAL_MOVE=$(SPARE_FLOP_MOVE) \
	  $(PNR_RUN) -log $(SPARE_FLOP_DIR)/trial.log flow/spare_flop_trial.tcl > /dev/null 2>&1 \
	  || { grep -E '^(spare-flop-trial|Error)' $(SPARE_FLOP_DIR)/trial.log; exit 1; }
	$(PNR_CHECK) $(SPARE_FLOP_DIR)/trial.log
	@grep '^spare-flop-trial' $(SPARE_FLOP_DIR)/trial.log
	STAGE=flop_trial_clocks CHECK_DB=$(SPARE_FLOP_DIR)/hstx.odb RESULTS_DIR=$(SPARE_FLOP_DIR) \
	  CLOCK_REPORT=$(SPARE_FLOP_DIR)/clocks.rpt \
	  $(PNR_RUN) -log $(SPARE_FLOP_DIR)/clocks.log flow/clock_check.tcl > /dev/null 2>&1 \
	  || { tail -12 $(SPARE_FLOP_DIR)/clocks.log; exit 1; }
	$(PNR_CHECK) $(SPARE_FLOP_DIR)/clocks.log
	@echo "spare-flop-trial: clock check of the final layout"; cat $(REPORTS_DIR)/11_eco_clocks.rpt
	@echo "spare-flop-trial: clock check of the result"; cat $(SPARE_FLOP_DIR)/clocks.rpt
	signoff run signoff/hstx_spare_flop_trial.toml --only frozen -v -j $(THREADS) --out $(SPARE_FLOP_DIR)/signoff \
	  > $(SPARE_FLOP_DIR)/signoff.log 2>&1; grep -E '^(PASS|FAIL|SIGNOFF|figures)|^ +(pass|fail|note)' $(SPARE_FLOP_DIR)/signoff.log
	@for item in $(SPARE_FLOP_KEPT); do \
	  grep -q "^ *pass $$item: " $(SPARE_FLOP_DIR)/signoff.log \
	    || { echo "spare-flop-trial: sign-off's frozen check did not pass $$item"; exit 1; }; \
	done
	@echo "spare-flop-trial: PASS"
