# HAND-OFF VIEWS
# The block as a hard macro for the chip: merged GDS, LEF abstract, Liberty models and SPEF at three
# corners, both netlists, the SDC of each mode and corner and the power reports. Every view comes from
# the final layout in FINAL_DIR, whichever stage wrote it, from sign-off's extraction of that layout
# and from the power runs of make power-points on it.
HANDOFF_DIR      ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK     ?= $(BUILD_ROOT)/handoff_work
HANDOFF_SIGNOFF  ?= $(BUILD_ROOT)/signoff/handoff-rc
HANDOFF_POWER    ?= $(BUILD_ROOT)/signoff/power
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS   = slow typ fast
HANDOFF_MODES     = func shift
# Corners that also get a timing model of mode shift, for the chip's scan shift. The release writes
# none, and a derivative sets its own.
HANDOFF_SHIFT_CORNERS ?=
ifneq ($(filter-out $(HANDOFF_CORNERS),$(HANDOFF_SHIFT_CORNERS)),)
  $(error HANDOFF_SHIFT_CORNERS names a corner outside $(HANDOFF_CORNERS))
endif
HANDOFF_DB        = $(FINAL_DIR)/$(DESIGN_TOP).odb
HANDOFF_DEF       = $(FINAL_DIR)/$(DESIGN_TOP).def
# Sign-off names its extraction by the kit's corner names.
HANDOFF_RC_slow   = slow_1p08V_125C
HANDOFF_RC_typ    = typ_1p20V_25C
HANDOFF_RC_fast   = fast_1p32V_m40C
HANDOFF_CELL_LEFS = $(SC_LEF) $(MACRO_LEFS)
HANDOFF_RUN       = HANDOFF_DB=$(HANDOFF_DB) $(PNR_RUN)

# Views committed under views/ and held equal to the built ones by sign-off's rebuilt check.
VIEWS_DIR  ?= views
VIEWS_FILES = $(DESIGN_TOP).lef $(HANDOFF_CORNERS:%=$(DESIGN_TOP)_%.lib)
ifneq ($(HANDOFF_SHIFT_CORNERS),)
  VIEWS_FILES += $(HANDOFF_SHIFT_CORNERS:%=$(DESIGN_TOP)_shift_%.lib)
endif

.PHONY: handoff handoff-views handoff-check

# Sign-off's parasitics group alone extracts every corner, so the views can be built ahead of the
# whole sign-off run, whose rebuilt check compares them with the committed ones.
handoff: THREADS = $(HANDOFF_THREADS)
handoff:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff_files.py fresh --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) --def-key $(HANDOFF_DEF) \
	  --corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RC_$(corner))) \
	  || signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_SIGNOFF) \
	  > $(HANDOFF_WORK)/parasitics.log 2>&1 || (tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1)
	python3 flow/handoff_files.py inputs --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) --def-key $(HANDOFF_DEF) \
	  --corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RC_$(corner))) \
	  --files $(HANDOFF_DB) $(HANDOFF_DEF) $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).gds > $(HANDOFF_WORK)/provenance.txt
	@cat $(HANDOFF_WORK)/provenance.txt
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/power
# Abstract, netlists and pin nets. The netlist written here must be the flow's own.
	HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_RUN) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	$(PNR_CHECK) $(HANDOFF_WORK)/abstract.log
	cmp $(HANDOFF_WORK)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).v
	python3 flow/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --pin-nets $(HANDOFF_WORK)/pin_nets.tsv \
	  --tech-lef $(TECH_LEF) --cell-lefs $(HANDOFF_CELL_LEFS) --out $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --compare $(HANDOFF_WORK)/antenna_compare.tsv
# Reference arrivals, the SDC of each mode and corner, and the models' SDC without clock drivers.
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) rc=$(HANDOFF_RC_slow);; typ) rc=$(HANDOFF_RC_typ);; fast) rc=$(HANDOFF_RC_fast);; esac; \
	  for mode in $(HANDOFF_MODES); do \
	    refs=$(HANDOFF_WORK)/refs_$${mode}_$$corner.tsv; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$rc.spef HANDOFF_REFS=$$refs \
	      $(HANDOFF_RUN) -log $(HANDOFF_WORK)/refs_$${mode}_$$corner.log flow/handoff_refs.tcl > /dev/null 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/refs_$${mode}_$$corner.log; exit 1; }; \
	    $(PNR_CHECK) $(HANDOFF_WORK)/refs_$${mode}_$$corner.log || exit 1; \
	    grep '^handoff:' $(HANDOFF_WORK)/refs_$${mode}_$$corner.log; \
	    tclsh flow/handoff_sdc.tcl $(SDC_FILE) $$mode $$corner $$refs $(HANDOFF_DIR)/$(DESIGN_TOP)_$${mode}_$$corner.sdc \
	      handoff "$$(cat $(HANDOFF_WORK)/provenance.txt)" || exit 1; \
	  done; \
	  tclsh flow/handoff_sdc.tcl $(SDC_FILE) func $$corner $(HANDOFF_WORK)/refs_func_$$corner.tsv \
	    $(HANDOFF_WORK)/model_$$corner.sdc model "$$(cat $(HANDOFF_WORK)/provenance.txt)" || exit 1; \
	done
# Timing models, one session a corner.
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) rc=$(HANDOFF_RC_slow);; typ) rc=$(HANDOFF_RC_typ);; fast) rc=$(HANDOFF_RC_fast);; esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$rc.spef HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$$corner.sdc \
	    HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	    $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_$$corner.log flow/handoff_model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	  $(PNR_CHECK) $(HANDOFF_WORK)/model_$$corner.log || exit 1; \
	  grep '^handoff:' $(HANDOFF_WORK)/model_$$corner.log; \
	done
# Timing models of mode shift, from its model SDC made the same way, one session a corner.
ifneq ($(HANDOFF_SHIFT_CORNERS),)
	@for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  case $$corner in slow) rc=$(HANDOFF_RC_slow);; typ) rc=$(HANDOFF_RC_typ);; fast) rc=$(HANDOFF_RC_fast);; esac; \
	  tclsh flow/handoff_sdc.tcl $(SDC_FILE) shift $$corner $(HANDOFF_WORK)/refs_shift_$$corner.tsv \
	    $(HANDOFF_WORK)/model_shift_$$corner.sdc model "$$(cat $(HANDOFF_WORK)/provenance.txt)" || exit 1; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=shift HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$rc.spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_shift_$$corner.sdc HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN_TOP)_shift_$$corner.lib \
	    $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_shift_$$corner.log flow/handoff_model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_shift_$$corner.log; exit 1; }; \
	  $(PNR_CHECK) $(HANDOFF_WORK)/model_shift_$$corner.log || exit 1; \
	  grep '^handoff:' $(HANDOFF_WORK)/model_shift_$$corner.log; \
	done
endif
# Copies of the stream, the netlists and sign-off's parasitics.
	cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(HANDOFF_WORK)/$(DESIGN_TOP).v $(HANDOFF_WORK)/$(DESIGN_TOP).pg.v $(HANDOFF_DIR)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_RC_$(corner)).spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef;)
# Power at the three operating points, with their activity.
	python3 flow/handoff_power.py --power-dir $(HANDOFF_POWER) --def $(HANDOFF_DEF) --def-key $(HANDOFF_DEF) \
	  --out $(HANDOFF_DIR)/power
	python3 flow/handoff_files.py manifest $(HANDOFF_DIR)

# The built LEF and Liberty files, copied for a commit.
handoff-views:
	@for file in $(VIEWS_FILES); do test -s $(HANDOFF_DIR)/$$file || { echo "handoff-views: $(HANDOFF_DIR)/$$file is missing"; exit 1; }; done
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FILES:%=$(HANDOFF_DIR)/%) $(VIEWS_DIR)/

# CHIP-LEVEL LOAD
# The views as the chip reads them: LEF and a small top in the router, the GDS merged into that top,
# the Liberty and SDC in a fresh timing session against the interface note's budgets, and the
# activity files against the power reports. Scratch files go to the build's handoff_check folder.
HANDOFF_CHECK_DIR ?= $(BUILD_ROOT)/handoff_check
HANDOFF_ROUTER_THREADS ?= 4

handoff-check: THREADS = $(HANDOFF_ROUTER_THREADS)
handoff-check:
	@for file in $(DESIGN_TOP).lef $(DESIGN_TOP).gds $(DESIGN_TOP).v manifest.tsv; do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff-check: $(HANDOFF_DIR)/$$file is missing, run make handoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF_CHECK_DIR)
	TECH_LEF=$(TECH_LEF) TRACKS_FILE=$(TRACKS_FILE) python3 flow/handoff_check.py --handoff $(HANDOFF_DIR) \
	  --work $(HANDOFF_CHECK_DIR) --top $(DESIGN_TOP) --pnr "$(PNR_RUN)" --pnr-check $(PNR_CHECK) \
	  --router-threads $(HANDOFF_ROUTER_THREADS) --threads $(HANDOFF_THREADS) --block-def $(HANDOFF_DEF) \
	  --gds-tech-lef $(firstword $(GDS_LEFS)) --layer-map $(GDS_MAP) --sdc $(SDC_FILE) --note doc/interface.rst \
	  --shift-corners $(HANDOFF_SHIFT_CORNERS)
