include = ["signoff/hstx.limits.toml", "signoff/hstx_compact.feeds.toml"]
name = "hstx-pad"
design = "build/pad/src/design.json"

# The power check runs the workload unless -D power_run names another run of the bench. Every run is
# averaged over its steady-state TTI, the first TTI on air while the second is built, whose start and
# end the bench prints.
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The patched RTL, testbench and model are the copy that make writes from eco/ and eco/pad/. The layout
# is release 1.3's with the pad patch joined to its spares in the metal layers.
[files]
synth = "build/pad/flow/synth/hstx.v"
def = "build/pad/flow/final/hstx.def"
gds = "build/pad/flow/final/hstx.gds"

[[mode]]
name = "func"
sdc = ["constraints/hstx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hstx.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
# In shift mode the scan controls hold both resets steady and drive them straight from the ports.
[[crossing]]
modes = ["shift"]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the resets steady while it shifts"

[[crossing]]
modes = ["func"]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.stage1_q", "u_rst_clk.stage2_q"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of clk"

[[crossing]]
modes = ["func"]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_rst_fab.stage1_q", "u_rst_fab.stage2_q"]
reason = "fab_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_in.flags_q", "u_in.u_fifo.rd_gray_q", "u_in.u_fifo.wr_gray_q", "u_in.u_reset.clk_req_q", "u_in.u_reset.fab_req_q", "u_in.u_reset.u_clk_req.stage2_q", "u_in.u_reset.u_fab_req.stage2_q"]
reason = "sticky error flags, the FIFO's Gray-coded pointers and the reset handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_in.u_fifo.g_entry[*].entry_q"]
to = ["u_in.u_fifo.head_q"]
reason = "a FIFO entry is read into the head register only after the synchronized write pointer has passed it, except that fab_rst_n clears the entries while the clk side may read on for two to three cycles, a fault of releases 1.0 to 1.4 that release 1.5 repairs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# HAND-OFF VIEWS
# The abstract and the timing models that the chip reads, committed from make handoff, with the
# models of mode shift at the slow and fast corners.
[[rebuilt]]
committed = "views/pad/hstx.lef"
built = "build/pad/handoff/hstx.lef"

[[rebuilt]]
committed = "views/pad/hstx_slow.lib"
built = "build/pad/handoff/hstx_slow.lib"

[[rebuilt]]
committed = "views/pad/hstx_typ.lib"
built = "build/pad/handoff/hstx_typ.lib"

[[rebuilt]]
committed = "views/pad/hstx_fast.lib"
built = "build/pad/handoff/hstx_fast.lib"

[[rebuilt]]
committed = "views/pad/hstx_shift_slow.lib"
built = "build/pad/handoff/hstx_shift_slow.lib"

[[rebuilt]]
committed = "views/pad/hstx_shift_fast.lib"
built = "build/pad/handoff/hstx_shift_fast.lib"

# OUTLINE
# The compact derivative's bound, 20% under release 1.0's die of 4,770,470 um2.
[[goal]]
figure = "die_area_um2"
max = 3816000

# FROZEN BASE LAYERS AND CLOCK TREE
# A metal-only change on release 1.3's final layout: every cell, fill included, keeps its master and place,
# the clock tree keeps its cells, places and sinks, and the layers above Metal5 keep their shapes. Metal1
# is not listed: this check counts each new Via1 on a spare's Metal1 pin as a Metal1 change (9 of them in
# the first run), though each lies inside the pin's own metal. make mask-compare holds the merged Metal1
# of the GDS unchanged instead.
[frozen]
start = "build/spare/flow/final/hstx.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The three spares touch 16 nets, and the router may move a few neighbours.
[[goal]]
figure = "nets_rerouted"
max = 40

# FAULTS
# Planted faults of the new logic: the pad decoded as type 7, and the pad left in the unknown-type term.
# Reading flow/pad.mk writes the patched copy again, and the bench must then fail.
[[fault]]
patch = "tests/faults/pad_as_type7.patch"
build = "make VARIANT=pad pad-source"
fails = "bench"

[[fault]]
patch = "tests/faults/pad_sets_malformed.patch"
build = "make VARIANT=pad pad-source"
fails = "bench"
