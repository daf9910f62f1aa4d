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

# FABRIC EDGE
# The unit's outputs leave the fence through its south edge, and the gcells there came out one track
# over at global route. A strip of low density just outside that edge leaves their tracks to the wires.
set edge_y {}
set edge_x0 {}
set edge_x1 {}
foreach box [[$block findRegion fabric_fence] getBoundaries] {
  set y [um [$box yMin]]
  if {$edge_y eq "" || $y < $edge_y - 0.01} {
    set edge_y $y
    set edge_x0 [um [$box xMin]]
    set edge_x1 [um [$box xMax]]
  } elseif {abs($y - $edge_y) < 0.01} {
    set edge_x0 [expr {min($edge_x0, [um [$box xMin]])}]
    set edge_x1 [expr {max($edge_x1, [um [$box xMax]])}]
  }
}
lappend fabric_blockages [create_blockage \
  -region [list $edge_x0 [expr {$edge_y - $::env(FABRIC_EDGE_DEPTH)}] $edge_x1 $edge_y] \
  -max_density [expr {round(100 * $::env(FABRIC_EDGE_DENSITY))}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
foreach blockage $fabric_blockages { odb::dbBlockage_destroy $blockage }

save_stage
