# COMPACT DERIVATIVE
# The release's netlist in an outline 20% smaller, with its own floorplan, feed points, sign-off
# configuration, views and build folder. The settings below replace the release's wherever they are
# set later, so every file of the flow keeps its release value for the default build.
override BUILD_ROOT = build/compact

# LIBRARIES
# Synthesis keeps the kit's cell Liberty, so that the netlist is the release's own. The layout stages
# read the cell views that sign-off reads.
override STD_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
override STD_LIB_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
override STD_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# OUTLINE
# 2,470.40 x 1,544.00 um (3,814,298 um2, 1.600), around a core of 5,104 sites by 402 rows.
override DIE_AREA  = 0 0 2470.40 1544.00
override CORE_AREA = 10.08 11.34 2460.00 1530.90

# FLOORPLAN
# The 72 fabric pins share the 76 um slot in the north strip on two vertical layers.
override FLOORPLAN_PLAN        = compact
override CORE_UTILIZATION      = 66.64
override PIN_LAYERS_VERTICAL   = Metal2 Metal4
# Rows between the south strip's and the staging memory's read-register strips.
override STAGING_CHANNEL       = 120
# The way north along the west edge, beside the staging memory, is 106 um wide.
override STAGING_OFFSET        = 60
# No cell within 12 um outside the fabric fence, so that the wires across its sides find free tracks.
override FENCE_CHANNEL         = 12
# The fabric inputs' buffers stay in the fence, beside the slot's pins.
override FENCED_PORT_BUFFERS   = fabric_fence
# The fabric clock tree's buffers stay in the fence with their sinks. Kept out, 232 of them stood in
# the rows past the channel and each one's clock net crossed the side. Keeping every new cell in the
# fence crowded its edge rows instead and left more gcells full along its sides.
override FENCE_KEEP            = fabric_fence
override FENCE_KEEP_CELLS      = clock
# The 40 um of rows beyond the channel along the south and east sides take 45% in global placement, so
# that the cells that connect across a side leave tracks for the wires that cross it.
override FENCE_EDGE_DENSITY    = 0.45
override FENCE_EDGE_DEPTH      = 40
override FENCE_EDGE_INSIDE     = 0

# ECO
# The last stage also repairs the slew and load of the test controls' nets, which both modes hold
# constant and sign-off's electrical check still measures, and puts back a port buffer that repair took
# out.
override FREE_TEST_CONTROLS = 1
override ECO_PORT_BUFFERS   = 1
# An input whose loads lie more than 120 um from its pin gets its buffer beside the pin, so that no
# input's own wire inside the block runs far (on run 24's layout the strobe, reset and scan inputs and
# three fabric inputs reached their first buffer 147 to 820 um away, at antenna ratios up to 903).
override ECO_PORT_REACH     = 120

# ANTENNAS
# The scan, strobe and reset pins open into the sequencer's column and their first gates lie up to
# 1.3 mm away, so every input gets a diode beside its pin.
override INPUT_DIODES = 1

# FEED POINTS AND SIGN-OFF
override FEEDS_FILE     = signoff/hstx_compact.feeds.toml
override SIGNOFF_CONFIG = signoff/hstx_compact.toml
override VIEWS_DIR      = views/compact
override SIGNOFF_OWN_CHECKS = input-antennas

# FENCE EDGE
# No side of the fabric fence may reach full usage on any layer in the flow's global route. The release's
# hot span lies elsewhere in this outline, so its table is left out.
override EDGE_LIMIT    = 100
override EDGE_HOT_SPAN =

# HAND-OFF VIEWS
# The chip times its scan shift on the compact block from timing models of mode shift.
override HANDOFF_SHIFT_CORNERS = slow fast

# INTEGRATION NOTES
override PIN_TABLE_NAME = compact
