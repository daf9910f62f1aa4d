# CORNERS
# The tree and the repairs after it are timed at the slow and fast corners, the clock check also at the
# typical one. Each corner takes the memories' views of the same corner.
STD_LIB_TYP      = $(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_FAST     = $(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_TYP   = $(foreach macro,$(MACROS),$(PDK_DIR)/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST  = $(foreach macro,$(MACROS),$(PDK_DIR)/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

# PORT BUFFERS
PORT_BUFFER    = sg13g2_buf_4
CONSTANT_PORTS = scan_en scan_mode

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
CLOCK_GATE_CELL       = sg13g2_slgcp_1
CTS_ROOT_BUFFER       = sg13g2_buf_16
CTS_BUFFERS           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE      = 8
CTS_MAX_SKEW          = 0.2
CLOCK_INSERTION_LIMIT = 2.7
CLOCK_SKEW_LIMIT      = 0.6

# REPAIR AFTER THE TREE
# Hold into the memories needs a margin of 0.1 ns at the fast corner.
HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTING
# Each routing layer keeps part of its tracks for detailed routing. The kit's usual 0.3 left 48 gcell
# edges in the fabric band's north half over their reduced capacity, each by one track, and 0.2 left
# none. With the unit gates, 0.2 left one vertical edge at the band's south edge over by one track, so
# Metal4, the upper vertical layer, keeps 0.15. Keeping 0.65 on Metal2 and 0.5 on Metal3 overflowed
# 1,419 gcells. Detailed routing does not start when the global route overflows or setup misses by
# more than the limit below.
LAYER_ADJUSTMENTS    = Metal2 0.2 Metal3 0.2 Metal4 0.15 Metal5 0.2
GRT_SETUP_LIMIT      = -0.3
ANTENNA_DIODE        = sg13g2_antennanp
ANTENNA_MARGIN       = 10
# 1 puts a diode beside every input pin at global route, 0 leaves the pins as the release has them.
INPUT_DIODES         = 0

# DETAILED ROUTING AND FILL
ROUTE_END_ITERATION = 64
# Decap cells break the Metal1 spacing rule, so only plain fill cells go into the gaps.
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS
FINAL_DIR  = $(BUILD_DIR)/final
GDS_MAP    = $(PDK_DIR)/libs.tech/klayout/tech/sg13g2.map
GDS_FILES  = $(PDK_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach macro,$(MACROS),$(PDK_DIR)/libs.ref/sg13g2_sram/gds/$(macro).gds)
GDS_LEFS   = $(PDK_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(PDK_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(MACROS),$(PDK_DIR)/libs.ref/sg13g2_sram/lef/$(macro).lef)
# The memories' GDS hold placeholder cells of the bit array that have no shapes of their own.
GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_.*

# ECO
# The last stage times the finished layout with sign-off's own parasitics and Liberty, and repairs what
# misses there. Sign-off reads the platform's standard-cell Liberty and the kit's memory views.
ECO_SIGNOFF_CONFIG = $(SIGNOFF_CONFIG)
ECO_SPEF_OUT       = $(BUILD_ROOT)/signoff/eco-parasitics
ECO_SPEF_SLOW      = $(ECO_SPEF_OUT)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST      = $(ECO_SPEF_OUT)/parasitics/fast_1p32V_m40C.spef
ECO_STD_LIB_SLOW   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_STD_LIB_FAST   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ECO_SETUP_MARGIN   = 0.05
ECO_HOLD_MARGIN    = 0.03
# After a round, a slack under the guard counts as a miss, because the stage's own extraction of the
# rerouted nets and the wires beside them read hold up to 11 ps above sign-off's in the trial.
ECO_GUARD          = 0.015
ECO_ROUNDS         = 3
ECO_ANTENNA_ROUNDS = 3
# 1 lets the stage's electrical check and repair see the test controls' nets, which both modes hold
# constant (corners.tcl: with_test_controls_free), and puts a buffer in front of any port that meets logic.
FREE_TEST_CONTROLS = 0
ECO_PORT_BUFFERS   = 0
# Microns: an input with a load farther than this from its pin gets a port buffer beside the pin too
# (eco.tcl, port buffers). Empty: no such bound.
ECO_PORT_REACH     =
