include = ["signoff/hstx.limits.toml", "signoff/hstx_compact.feeds.toml"]
name = "hstx-flag"
design = "build/flag/src/design.json"

# The power check runs the workload unless -D power_run names another run of the bench. Every run is
# averaged over its steady-state TTI, the first TTI on air while the second is built, whose start and
# end the bench prints.
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The patched RTL, testbench and model are the copy that make writes from eco/. The equivalence check
# compares the ECO's netlist with the patched RTL's synthesis.
[files]
synth = "build/flag/flow/synth/hstx.v"
def = "build/flag/flow/final/hstx.def"
gds = "build/flag/flow/final/hstx.gds"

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
committed = "views/flag/hstx.lef"
built = "build/flag/handoff/hstx.lef"

[[rebuilt]]
committed = "views/flag/hstx_slow.lib"
built = "build/flag/handoff/hstx_slow.lib"

[[rebuilt]]
committed = "views/flag/hstx_typ.lib"
built = "build/flag/handoff/hstx_typ.lib"

[[rebuilt]]
committed = "views/flag/hstx_fast.lib"
built = "build/flag/handoff/hstx_fast.lib"

[[rebuilt]]
committed = "views/flag/hstx_shift_slow.lib"
built = "build/flag/handoff/hstx_shift_slow.lib"

[[rebuilt]]
committed = "views/flag/hstx_shift_fast.lib"
built = "build/flag/handoff/hstx_shift_fast.lib"

# OUTLINE
# The compact derivative's bound, 20% under release 1.0's die of 4,770,470 um2.
[[goal]]
figure = "die_area_um2"
max = 3816000

# FROZEN LAYOUT
# Release 1.1's final layout is the start. Only the new cells and the wires of the nets that the change
# touched may differ, and the fill cells that the new cells stand on are the only ones removed.
# Sign-off leaves fill cells out of the placement it compares, so the fill cells that the new cells
# stand on need no exception (run 29: 15 removed, 13 added).
[frozen]
start = "build/compact/flow/final/hstx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# From the plan in the specification, set before the first ECO run.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "nets_rerouted"
max = 60

# FAULTS
# A mutant of the new logic, added as a third patch: the flag is set at the table clear, 32 cycles after
# the TTI starts, instead of at the switch point. Reading flow/flag.mk writes the patched copy again, and
# the bench must then fail.
[[fault]]
patch = "tests/faults/flag_at_clear.patch"
build = "make VARIANT=flag flag-source"
fails = "bench"
