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
spare_check_args = --lef $(SC_LEF) --netlist $(NETLIST) --plan $(SPARE_PLAN) --mix $(SPARE_MIX) \
  --hold-tie $(SPARE_HOLD_TIE) --fanout $(SPARE_TIE_FANOUT) --rows $(SPARE_ROWS) --reach $(SPARE_REACH) \
  $(if $(SPARE_USED),--used $(SPARE_USED))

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
spare-find: $(SPARE_CHECK_DEF)
	@mkdir -p $(BUILD_DIR)/spares
	python3 flow/spare_find.py $(SPARE_CHECK_DEF) $(SPARE_REQUEST) --lef $(SC_LEF) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) | tee $(BUILD_DIR)/spares/find.rpt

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

signoff: spare-start
