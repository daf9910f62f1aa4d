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
set fabric_density [expr {round(100 * $::env(FABRIC_PLACE_DENSITY))}]
set fabric_boxes {}
foreach box [[$block findRegion fabric_fence] getBoundaries] {
  lappend fabric_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# FENCE SIDES
# Where FENCE_EDGE_DENSITY is above 0, the rows along the south and east sides of the fence's lowest
# box are held to that density too: FENCE_EDGE_DEPTH um beyond the channel outside, and where
# FENCE_EDGE_INSIDE is 1 as deep inside. The cells that connect across a side gather there, and on
# the compact floorplan their pins left no Metal2 or Metal3 tracks free for the wires that cross it.
set edge_boxes {}
if {$::env(FENCE_EDGE_DENSITY) > 0} {
  set depth $::env(FENCE_EDGE_DEPTH)
  set channel $::env(FENCE_CHANNEL)
  set band [lindex [lsort -real -index 1 $fabric_boxes] 0]
  lassign $band x0 y0 x1 y1
  lappend edge_boxes [list $x0 [expr {$y0 - $channel - $depth}] [expr {$x1 + $channel + $depth}] [expr {$y0 - $channel}]]
  lappend edge_boxes [list [expr {$x1 + $channel}] [expr {$y0 - $channel}] [expr {$x1 + $channel + $depth}] $y1]
  if {$::env(FENCE_EDGE_INSIDE)} {
    set index [lsearch -exact $fabric_boxes $band]
    set fabric_boxes [lreplace $fabric_boxes $index $index [list $x0 [expr {$y0 + $depth}] [expr {$x1 - $depth}] $y1]]
    lappend edge_boxes [list $x0 $y0 $x1 [expr {$y0 + $depth}]]
    lappend edge_boxes [list [expr {$x1 - $depth}] [expr {$y0 + $depth}] $x1 $y1]
  }
}
set fabric_blockages {}
foreach box $fabric_boxes {
  lappend fabric_blockages [create_blockage -region $box -max_density $fabric_density]
}
foreach box $edge_boxes {
  lappend fabric_blockages [create_blockage -region $box -max_density [expr {round(100 * $::env(FENCE_EDGE_DENSITY))}]]
}
puts "fence side blockages: [llength $edge_boxes]"

# STAGING MEMORY'S EAST END
# Where STAGING_EAST_DENSITY is above 0, a strip STAGING_EAST_WIDTH um wide along the staging memory's
# east edge, from the foot of its read registers to its top, is held to that density. The memory's
# pin nets along its read registers meet there the wires that pass the memory's east end from south
# to north, and the cells beside that end take the tracks that both need.
if {$::env(STAGING_EAST_DENSITY) > 0} {
  set box [[wrapper_macro $::env(STAGING)] getBBox]
  set east_box [list [um [$box xMax]] [expr {[um [$box yMin]] - $::env(MACRO_HALO) - $::env(DOUT_DEPTH)}] \
                     [expr {[um [$box xMax]] + $::env(STAGING_EAST_WIDTH)}] [um [$box yMax]]]
  lappend fabric_blockages [create_blockage -region $east_box -max_density [expr {round(100 * $::env(STAGING_EAST_DENSITY))}]]
  puts [format "staging east strip: %.2f %.2f %.2f %.2f" {*}$east_box]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)
foreach blockage $fabric_blockages { odb::dbBlockage_destroy $blockage }

save_stage
