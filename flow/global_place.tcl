source flow/common.tcl
read_stage

# CLOCK GATES
# Repair may neither resize nor remove the clock gates that the RTL places.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# FABRIC DENSITY
# Partial blockages over the fabric fence hold global placement there to a lower density, which leaves
# room under the fabric limit for repair buffers. They are removed again before the database is saved,
# because the detailed placer takes them for full blockages.
set block [ord::get_db_block]
set fabric_blockages {}
foreach box [[$block findRegion fabric_fence] getBoundaries] {
  lappend fabric_blockages [create_blockage -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
    -max_density [expr {round(100 * $::env(FABRIC_PLACE_DENSITY))}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
foreach blockage $fabric_blockages { odb::dbBlockage_destroy $blockage }

save_stage
