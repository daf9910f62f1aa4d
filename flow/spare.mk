# SPARE-CELL REVISION (RELEASE 1.3)
# Release 1.2's function laid out afresh in release 1.1's outline, pins and floorplan, with clusters of
# spare cells for later changes in the metal layers alone. The sources are release 1.2's patched copy.
include flow/compact.mk
override BUILD_ROOT = build/spare

# PATCHED SOURCES
# The same patches as release 1.2, applied to a copy of this build's own.
ECO_SOURCE = build/spare/src
include flow/patched.mk

# PINS
# The pins and their order are release 1.1's. Stage 1_pins puts every signal pin where release 1.1's
# floorplan put it, since pin placement follows the netlist and the patched netlist moved 117 of them.
SPARE_PIN_SOURCE = build/compact/flow/results/1_floorplan.def
stage_inputs_1_pins = flow/spare_pins.tcl $(RESULTS_DIR)/1_floorplan.odb $(SPARE_PIN_SOURCE)
override stage_inputs_2_pdn = flow/pdn.tcl $(RESULTS_DIR)/1_pins.odb
export SPARE_PIN_SOURCE

# SPARE CELLS
# The plan is derived in the specification's section on spare cells. Each cluster holds SPARE_MIX (cell
# and count), in SPARE_ROWS rows, and its inputs are held low by SPARE_HOLD_TIE cells, dealt in turn so
# that none holds more than SPARE_TIE_FANOUT. The antenna diodes of the mix stay unconnected. The clusters
# are spread over SPARE_UNITS in proportion to their synthesized cells, clock gates aside, SPARE_CLUSTERS
# of them at least, and more are added until every synthesized cell lies within SPARE_REACH um of a
# cluster's centre, less SPARE_PLACE_MARGIN at placement for the moves that come later. No cluster stands
# within SPARE_PIN_KEEPOUT um of a signal pin, where the port buffers and their diodes go, nor within
# SPARE_EDGE_KEEPOUT um of the fabric fence's south and east sides, whose crossing wires need the rows
# along them: with a cluster 17 um inside the fence's southeast corner, the south side reached 100% on
# Metal5 on five gcells (run 38).
SPARE_MIX = sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1 \
            sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 1 sg13g2_nand3_1 1 \
            sg13g2_nor3_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
            sg13g2_a22oi_1 1 sg13g2_dlygate4sd3_1 1 sg13g2_tiehi 1 sg13g2_antennanp 2
SPARE_HOLD_TIE     = sg13g2_tielo
SPARE_TIE_FANOUT   = 8
SPARE_UNITS        = u_sel u_cmb u_in u_col u_rd u_seq
SPARE_CLUSTERS     = 35
SPARE_REACH        = 200
SPARE_PLACE_MARGIN = 20
SPARE_ROWS         = 3
SPARE_PIN_KEEPOUT  = 60
SPARE_GAP          = 2
SPARE_EDGE_KEEPOUT = 40

export SPARE_MIX SPARE_HOLD_TIE SPARE_TIE_FANOUT SPARE_UNITS SPARE_CLUSTERS SPARE_REACH SPARE_PLACE_MARGIN
export SPARE_ROWS SPARE_PIN_KEEPOUT SPARE_GAP SPARE_EDGE_KEEPOUT

# REPAIR MARGIN
# A spare leg may add 0.3 ns to a path, so placement and tree repair leave 0.4 ns of setup margin where
# the release leaves 0.05 ns. With release 1.1's pins, u_seq's paths to u_cmb's unit gate enable ran
# 1.3 mm from x1 inverters, which the estimate at placement took for fast enough, and ended at +0.33 ns
# and, with the margin alone, +0.38 ns. No wire now runs more than 600 um, three reaches, before a
# buffer. At 400 um the extra buffers lengthened clk's tree to 2.61 ns of the 2.7 ns allowed.
override SETUP_SLACK_MARGIN = 0.4
override REPAIR_MAX_WIRE = 600

# FENCE SIDES
# The rows beyond the fabric fence's channel along its south and east sides take 40% in global placement,
# where release 1.1 takes 45%. With the patched netlist and the spares the flow's route reached 100% on
# Metal4 on the south side and on Metal5 on the north side even with no cluster near them (run 39's first
# layout). At 40% every side stays at 94.1% or under.
override FENCE_EDGE_DENSITY = 0.40

# Spare flops are clocked by nothing, so the stages' check of the constraints leaves their clock pins out.
override SPARE_FLOP_PINS = spare_*_k*/CLK

# The own counts give the utilization and the gating share without the spares, and the spares apart.
override SPARE_CELLS = spare_*

# The spares are placed after scan stitching, so that no chain takes a spare flop.
override stage_inputs_6_place = flow/place.tcl $(RESULTS_DIR)/5_spares.odb
stage_inputs_5_spares = flow/spare_cells.tcl $(RESULTS_DIR)/5_scan_stitch.odb flow/spare_plan.py

# SIGN-OFF AND VIEWS
override SIGNOFF_CONFIG     = signoff/hstx_spare.toml
override VIEWS_DIR          = views/spare
override SIGNOFF_OWN_CHECKS = input-antennas spare-check spare-check-trial spare-find spare-eco-trial

VARIANT_RULES = flow/spare_rules.mk
