THREADS ?= 8

# SYNTHESIS
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# LAYOUT
PNR_TOOL  = laypnr
PNR_RUN   = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
PNR_CHECK = tools/check_pnr_log.sh

# PICTURES
# laypnr draws nothing, so OpenROAD's viewer draws the saved DEF, off screen. The script ends the
# viewer itself, and the time limit stops it if a command fails inside the viewer's loop.
VIEW_RUN = QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash -threads $(THREADS)

# EQUIVALENCE
EQ_TOOL      = eqcheck
EQ_TEMPLATE  = tools/eqcheck.yml.in
EQ_BUDGET_S ?= 300
EQ_RUN       = EQ_TOOL=$(EQ_TOOL) EQ_TEMPLATE=$(EQ_TEMPLATE) EQ_BUDGET_S=$(EQ_BUDGET_S) SYNTH_TOOL=$(SYNTH_TOOL) \
               EQ_LIBS="$(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)" tools/equiv.sh

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) $(PNR_CHECK)

# SIMULATION
# A target sets SIM_TOP, SIM_TIMESCALE, SIM_DEFINES and SIM_INCLUDES for SIM_LIST, which writes the
# file list. Each run command ends in the word that reads a list, so the list's name must come next.
SIM_TOOL = poppy
SIM_LIST = tools/sim_list.sh
SIM_RUN  = $(SIM_TOOL) sim --threads 1 -f

# Four-state runs start every register and memory word at x, the simulator's default.
SIM_X_RUN = $(SIM_TOOL) sim --threads 1 -f

# Gate-level runs read the kit's cell models with their specify blocks left out, so every cell
# switches at zero delay. Shift timing is sign-off's.
SIM_GATE_RUN = $(SIM_TOOL) sim --threads 1 -nospecify -f
