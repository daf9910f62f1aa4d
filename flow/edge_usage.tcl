proc box_microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# The viewer stays open after a failed command, so every step runs under catch and the script always
# ends with an exit code of its own.
proc edge_usage {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(EDGE_DEF)
  set block [ord::get_db_block]

  # THE VIEWER'S OWN ROUTE
  # The viewer's global router, with the flow's layers and adjustments, routes the saved DEF again. It
  # assigns layers its own way, so its figures are reported beside the flow's route and judged by nothing.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion

  # FENCE EDGE
  # The south edge of the fabric fence's band part, over the band's whole width.
  set region [$block findRegion fabric_fence]
  if {$region eq "NULL"} { error "the layout has no fabric_fence" }
  set units [$block getDbUnitsPerMicron]
  set edge_y {}
  foreach box [$region getBoundaries] {
    set y [expr {double([$box yMin]) / $units}]
    if {$edge_y eq "" || $y < $edge_y} { set edge_y $y }
  }
  if {$edge_y eq ""} { error "fabric_fence has no boxes" }
  set edge_x0 {}
  set edge_x1 {}
  foreach box [$region getBoundaries] {
    if {abs([$box yMin] / double($units) - $edge_y) > 0.01} continue
    set edge_x0 [expr {[$box xMin] / double($units)}]
    set edge_x1 [expr {[$box xMax] / double($units)}]
  }
  puts [format "edge: fabric fence south edge at y = %.2f um, x = %.2f to %.2f um" $edge_y $edge_x0 $edge_x1]

  # FENCE, ROWS AND GCELLS
  # The check takes the outline of the fence's boxes and keeps the sides that have rows just outside. The
  # heat maps give gcell corners to four significant digits only, so the exact grid is written too.
  set geometry [open $::env(EDGE_DIR)/geometry.txt w]
  puts $geometry "die [box_microns [$block getDieArea]]"
  foreach box [$region getBoundaries] {
    puts $geometry "fence [box_microns $box]"
  }
  set rows 0
  foreach row [$block getRows] {
    puts $geometry "row [box_microns [$row getBBox]]"
    incr rows
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "global route left no gcell grid" }
  puts $geometry "grid x [lmap x [$grid getGridX] { format %.3f [expr {$x / double($units)}] }]"
  puts $geometry "grid y [lmap y [$grid getGridY] { format %.3f [expr {$y / double($units)}] }]"
  close $geometry
  if {$rows == 0} { error "the layout has no rows" }
  puts "edge: fabric fence [llength [$region getBoundaries]] boxes, $rows rows"

  # USAGE BY LAYER
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} continue
    set name [$layer getName]
    gui::set_heatmap Routing Layer $name
    gui::set_heatmap Routing rebuild
    set csv $::env(EDGE_DIR)/$name.csv
    gui::dump_heatmap Routing $csv
    puts "edge: layer $name $csv"
  }
  puts "edge: y $edge_y x0 $edge_x0 x1 $edge_x1"
}

if {[catch edge_usage message]} {
  puts "edge: failed: $message"
  exit 1
}
exit 0
