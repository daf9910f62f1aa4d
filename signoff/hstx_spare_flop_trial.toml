include = ["signoff/hstx.limits.toml", "signoff/hstx_compact.feeds.toml"]
name = "hstx-spare-flop-trial"
design = "build/spare/src/design.json"

# The spare flop trial's result, which make spare-flop-trial writes from release 1.3's final layout.
[files]
synth = "build/spare/flow/synth/hstx.v"
def = "build/spare/flop-trial/hstx.def"

[[mode]]
name = "func"
sdc = ["constraints/hstx.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# FROZEN BASE LAYERS AND CLOCK TREE
# The trial may change wires and vias only: every cell, fill included, keeps its master and place. The
# clock tree is kept as well, so that the flop joining a leaf shows as its one change.
[frozen]
start = "build/spare/flow/final/hstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
