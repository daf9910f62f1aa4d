include flow/route_config.mk

export STD_LIB_TYP STD_LIB_FAST MACRO_LIBS_TYP MACRO_LIBS_FAST RCX_RULES
export PORT_BUFFER CONSTANT_PORTS CLOCK_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT
export HOLD_SLACK_MARGIN LAYER_ADJUSTMENTS GRT_SETUP_LIMIT
export ANTENNA_DIODE ANTENNA_MARGIN ROUTE_END_ITERATION FILL_CELLS FINAL_DIR

ROUTE_STAGES = 7_cts 8_global_route 9_route 10_finish
ROUTE_COMMON = flow/corners.tcl flow/route_config.mk flow/route.mk

# LAYOUT STAGES AFTER PLACEMENT
# The Makefile's stage rule takes the script first and the database before it. The files common to
# these stages follow, so that they count in each stage's sum too.
stage_inputs_7_cts            = flow/cts.tcl $(RESULTS_DIR)/6_place.odb $(ROUTE_COMMON)
stage_inputs_8_global_route   = flow/global_route.tcl $(RESULTS_DIR)/7_cts.odb $(ROUTE_COMMON)
stage_inputs_9_route          = flow/route.tcl $(RESULTS_DIR)/8_global_route.odb $(ROUTE_COMMON)
stage_inputs_10_finish        = flow/finish.tcl $(RESULTS_DIR)/9_route.odb $(ROUTE_COMMON)
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,$(stage))))

# CLOCK CHECKS
# Insertion and skew at three corners, after the tree and on the finished layout.
check_inputs_7_cts    = flow/clock_check.tcl $(RESULTS_DIR)/7_cts.odb $(ROUTE_COMMON)
check_inputs_10_finish = flow/clock_check.tcl $(RESULTS_DIR)/10_finish.odb $(ROUTE_COMMON)

define clock_check_rules
$(SUM_DIR)/$(1)_clocks.sum: FORCE $(check_inputs_$(1)) | $(SUM_DIR)
	@flow/update_sum.sh $$@ $(check_inputs_$(1)) $(COMMON)

$(REPORTS_DIR)/$(1)_clocks.rpt: $(SUM_DIR)/$(1)_clocks.sum
	STAGE=$(1)_clocks CHECK_DB=$(filter %.odb,$(check_inputs_$(1))) CLOCK_REPORT=$$@ \
	  $(PNR_RUN) -log $(LOG_DIR)/$(1)_clocks.log flow/clock_check.tcl > /dev/null 2>&1 \
	  || (tail -12 $(LOG_DIR)/$(1)_clocks.log; rm -f $$@; exit 1)
	$(PNR_CHECK) $(LOG_DIR)/$(1)_clocks.log || (rm -f $$@; exit 1)
	@cat $$@
endef
$(foreach stage,7_cts 10_finish,$(eval $(call clock_check_rules,$(stage))))

# GDS
# KLayout merges the cells' and memories' GDS into the final DEF, with the kit's layer map.
gds_inputs = flow/stream_gds.py $(FINAL_DIR)/$(DESIGN_TOP).def $(GDS_FILES) $(GDS_LEFS) $(GDS_MAP) $(ROUTE_COMMON)

$(SUM_DIR)/gds.sum: FORCE $(gds_inputs) | $(SUM_DIR)
	@flow/update_sum.sh $@ $(gds_inputs)

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(SUM_DIR)/gds.sum
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DIR)/$(DESIGN_TOP).def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd layer_map=$(GDS_MAP) -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1)
	@tail -3 $(LOG_DIR)/gds.log

$(FINAL_DIR)/$(DESIGN_TOP).def: $(RESULTS_DIR)/10_finish.odb

.PHONY: cts global-route route finish gds
cts: $(RESULTS_DIR)/7_cts.odb $(REPORTS_DIR)/7_cts_clocks.rpt
global-route: cts $(RESULTS_DIR)/8_global_route.odb
route: global-route $(RESULTS_DIR)/9_route.odb
finish: route $(RESULTS_DIR)/10_finish.odb $(REPORTS_DIR)/10_finish_clocks.rpt
gds: finish $(FINAL_DIR)/$(DESIGN_TOP).gds
