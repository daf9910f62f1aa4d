# DESIGN
DESIGN_JSON ?= design.json
DESIGN_TOP   = hstx
SDC_FILE     = constraints/hstx.sdc
SIGNOFF_DIR  = /opt/signoff

# PLATFORM
# Liberty comes from the kit. LEF views come from the flow's platform where it has them, because
# sign-off reads the layout back with those. The 256x32 memory's LEF comes from the kit.
PDK_DIR         = $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW    = $(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS          = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS      = $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) \
                    $(PDK_DIR)/libs.ref/sg13g2_sram/lef/$(macro).lef))
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(PDK_DIR)/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RC_FILE         = $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE     = flow/tracks.tcl

# SYNTHESIS
SYNTH_LIB_SLOW = $(PDK_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Scan flops come in by the scan swap after the floorplan, and clock gates only where the RTL places them.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# FLOORPLAN
FLOORPLAN_PLAN = release
# Memory wrappers and units by role, the strips listed west to east.
TTI_NORTH           = u_tti3 u_tti4 u_tti5
TTI_SOUTH           = u_tti0 u_tti1 u_tti2
STAGING             = u_stg
WINDOW              = u_win
FABRIC_UNIT         = u_in
# The next-descriptor table is written once a TTI from the parser's 61-bit head word, and its registers
# feed selection and the combiner in parallel, 1,300 bits and more. Outside the fence its registers are
# placed beside their readers, so only the write word and the load enables cross the fence's edge.
FABRIC_FREE         = u_in.u_table
SEQUENCER_UNIT      = u_seq
# Every clock gate on clk outside the sequencer but u_in's reset request gate, by instance name. u_in's
# gate on fab_clk and that request gate stay beside the synchronizers, which the root clock reaches anyway.
ROOT_GATES          = *.u_cg_unit.u_cell *.u_cg_carrier.u_cell u_cg_tti_*.u_cell u_cg_staging.u_cell u_cg_window.u_cell u_cmb.u_cg_bound.u_cell u_cmb.u_sum.u_cg_strobe.u_cell
CORE_UTILIZATION    = 53
CORE_ASPECT         = 1.6
CORE_MARGIN         = 10
# The outline frozen with the RTL: the netlist of the freeze (2,480,999 um2 of cells and macros) at 53%
# and 1.6:1 gave this die and core (um), the core 2,736.48 x 1,708.56 on the site and row grid.
DIE_AREA            = 0 0 2756.75 1730.47
CORE_AREA           = 10.08 11.34 2746.56 1719.90
MACRO_HALO          = 10
MACRO_GAP           = 20
WINDOW_CHANNEL      = 120
STAGING_CHANNEL     = 0
STAGING_OFFSET      = 0
FENCE_CHANNEL       = 0
FENCED_PORT_BUFFERS =
# Fences whose new cells from repair and the tree builder stay in them (common.tcl: join_fences,
# pull_into_fences): all of them or only the clock tree's buffers, and how far outside a fence a cell
# that drives only its cells may stand and still be drawn in (um).
FENCE_KEEP          =
FENCE_KEEP_CELLS    = all
FENCE_REACH         = 40
# Where the compact plan puts the fabric fence's band box: west of the slot under the first north memory,
# east of it under the second, or a column west of the slot down to the staging memory.
FABRIC_FENCE_SHAPE  = west
# Global placement density along the fabric fence's south and east sides (0 leaves them to PLACE_DENSITY),
# the depth of those rows (um), and 1 to hold the rows inside the fence as well (global_place.tcl).
FENCE_EDGE_DENSITY  = 0
FENCE_EDGE_DEPTH    = 40
FENCE_EDGE_INSIDE   = 0
# Global placement density of a strip along the staging memory's east edge (0 leaves it to
# PLACE_DENSITY), and the strip's width (um).
STAGING_EAST_DENSITY = 0
STAGING_EAST_WIDTH   = 15
ROW_MIN_WIDTH       = 14
PIN_LAYERS_HORIZONTAL = Metal3
PIN_LAYERS_VERTICAL   = Metal2
DOUT_DEPTH          = 30
FABRIC_DENSITY      = 0.65
FABRIC_FENCE_FACTOR = 2.8

# POWER GRID
RAIL_WIDTH        = 0.44
STRAP_M5_WIDTH    = 2.2
STRAP_M5_PITCH    = 15.12
STRAP_TM1_WIDTH   = 2.2
STRAP_TM1_PITCH   = 30.24

# FEED POINTS
# The chip's TopMetal2 straps that the integration notes assume: east-west, 200 um apart for each net,
# the first of VDD 100 um and the first of VSS 200 um above the block's south edge.
CHIP_STRAP_PITCH = 200
CHIP_VDD_FIRST   = 100
CHIP_VSS_FIRST   = 200
FEEDS_FILE       = signoff/hstx.feeds.toml

# SCAN
# The clock of each chain, in chain order. The SDC times scan_in and scan_out by the same assignment.
SCAN_CHAINS = 8
SCAN_CLOCKS = clk clk clk clk clk clk clk fab_clk

# PLACEMENT
PLACE_DENSITY        = 0.60
# The fence's own density in global placement, which leaves room under FABRIC_DENSITY for repair buffers.
FABRIC_PLACE_DENSITY = 0.56
MIN_ROUTING_LAYER    = Metal2
MAX_ROUTING_LAYER    = Metal5
SETUP_SLACK_MARGIN   = 0.05
# Longest unbuffered wire at placement repair, um; empty is no limit. A variant's make calls another
# variant's, so every setting that a variant exports is given here too, or the called build would take
# the caller's value from the environment.
REPAIR_MAX_WIRE      =
SPARE_FLOP_PINS      =
SPARE_CELLS          =

# EQUIVALENCE
# Both clocks count, both resets are held low at the start and the test controls stay off. The chains
# drive scan_out only in the layout's netlist, so neither design compares it.
EQUIV_CLOCKS     = clk fab_clk
EQUIV_RESETS     = rst_n fab_rst_n
EQUIV_HOLD       = scan_en scan_mode
EQUIV_UNCOMPARED = scan_out
