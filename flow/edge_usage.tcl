# The viewer stays open after a failed command, so every step runs under catch and the script always
# ends with an exit code of its own.
proc edge_usage {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(EDGE_DEF)
  set block [ord::get_db_block]

  # ROUTE AS THE FLOW DOES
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
  set edge_x0 {}
  set edge_x1 {}
  foreach box [$region getBoundaries] {
    if {abs([$box yMin] / double($units) - $edge_y) > 0.01} continue
    set edge_x0 [expr {[$box xMin] / double($units)}]
    set edge_x1 [expr {[$box xMax] / double($units)}]
  }
  puts [format "edge: fabric fence south edge at y = %.2f um, x = %.2f to %.2f um" $edge_y $edge_x0 $edge_x1]

  # USAGE BY LAYER
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set csv $::env(EDGE_DIR)/$layer.csv
    gui::dump_heatmap Routing $csv
    puts "edge: $layer $csv"
  }
  puts "edge: y $edge_y x0 $edge_x0 x1 $edge_x1"
}

if {[catch edge_usage message]} {
  puts "edge: failed: $message"
  exit 1
}
exit 0
