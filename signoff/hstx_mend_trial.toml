include = ["signoff/hstx.limits.toml", "signoff/hstx_compact.feeds.toml"]
name = "hstx-mend-trial"
design = "build/mend/src/design.json"

# The metal-only trial's result, which make spare-eco-trial writes from release 1.5's final layout.
[files]
synth = "build/mend/flow/synth/hstx.v"
def = "build/mend/flow/spare-trial/hstx.def"

[[mode]]
name = "func"
sdc = ["constraints/hstx.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# FROZEN BASE LAYERS
# The trial may change wires and vias only: every cell, fill included, keeps its master and place.
[frozen]
start = "build/mend/flow/final/hstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
