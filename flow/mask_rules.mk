# MASK COMPARISON RULES
.PHONY: mask-compare mask-compare-trial mask-stream

MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_DIR    ?= $(BUILD_ROOT)/masks
MASK_LYP    ?= $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.lyp

# COMPARISON
# Every layer whose merged shapes or labels differ between the two GDS files, and every instance of the
# top cell that moved, came or went. A layer outside MASK_LAYERS that differs fails the target, and so
# does any placed cell that differs, whatever the list. A name in MASK_LAYERS allows every purpose of
# that layer (drawing, pin, text), a name.purpose only that one. The router's vias are reported by count
# and judged by their layers alone.
MASK_BEFORE ?= build/spare/flow/final/$(DESIGN_TOP).gds
MASK_AFTER  ?= $(FINAL_DIR)/$(DESIGN_TOP).gds
MASK_LAYERS ?= Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASK_REPORT ?= $(MASK_DIR)/compare.rpt
mask_compare = $(MASK_PYTHON) flow/gds_layers.py --top $(DESIGN_TOP) --layer-properties $(MASK_LYP) \
  --threads $(THREADS) --allow $(MASK_LAYERS)

mask-compare:
	@mkdir -p $(dir $(MASK_REPORT))
	$(mask_compare) --report $(MASK_REPORT) $(MASK_BEFORE) $(MASK_AFTER)

# FAILURE TRIAL
# A copy of MASK_BEFORE with one logic cell moved east by one site must fail the comparison with exit
# status 1 and name that instance as moved. Exit status 2, a comparison that could not run, fails the trial.
MASK_TRIAL_DIR = $(MASK_DIR)/trial

mask-compare-trial:
	rm -rf $(MASK_TRIAL_DIR)
	mkdir -p $(MASK_TRIAL_DIR)
	$(MASK_PYTHON) flow/gds_move_cell.py $(MASK_BEFORE) $(MASK_TRIAL_DIR)/moved.gds --top $(DESIGN_TOP) \
	  --lef $(SC_LEF) --name-file $(MASK_TRIAL_DIR)/expected.txt
	$(mask_compare) --report $(MASK_TRIAL_DIR)/compare.rpt $(MASK_BEFORE) $(MASK_TRIAL_DIR)/moved.gds \
	  > $(MASK_TRIAL_DIR)/compare.log 2>&1; status=$$?; \
	  grep -E '^gds-layers: (FAIL|verdict|ERROR)' $(MASK_TRIAL_DIR)/compare.log; \
	  test $$status -eq 1 || { echo "mask-compare-trial: the comparison exited with $$status, not 1"; exit 1; }; \
	  grep -F -q -f $(MASK_TRIAL_DIR)/expected.txt $(MASK_TRIAL_DIR)/compare.rpt \
	  || { echo "mask-compare-trial: the report does not name the moved instance"; exit 1; }
	@echo "mask-compare-trial: PASS, the comparison failed on the moved cell"

# GDS OF ANOTHER DEF
# The flow's own GDS step on any DEF of the block, such as the metal-only trial's. The cells' LEFs are
# given by path, so the DEF need not lie in the final folder.
MASK_DEF ?= build/spare/flow/spare-trial/$(DESIGN_TOP).def
MASK_GDS ?= $(MASK_DIR)/metal-trial.gds

mask-stream:
	@mkdir -p $(dir $(MASK_GDS))
	klayout -zz -r flow/stream_gds.py -rd def_file=$(MASK_DEF) -rd out=$(MASK_GDS) -rd top=$(DESIGN_TOP) \
	  -rd layer_map=$(GDS_MAP) -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(MASK_GDS:.gds=.log) 2>&1 || (tail -20 $(MASK_GDS:.gds=.log); rm -f $(MASK_GDS); exit 1)
	@tail -1 $(MASK_GDS:.gds=.log)
