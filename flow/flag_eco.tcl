source flow/common.tcl
source flow/corners.tcl
source flow/gcell_usage.tcl
source flow/eco_states.tcl

read_built_stage {slow fast}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# NAMES
# Netlist names carry no escapes, the database's do.
set insts_by_name [dict create]
foreach inst [$block getInsts] { dict set insts_by_name [plain_name $inst] $inst }
set nets_by_name [dict create]
foreach net [$block getNets] { dict set nets_by_name [string map {\\ ""} [$net getName]] $net }

proc find_inst {name} {
  if {![dict exists $::insts_by_name $name]} { error "flag-eco: no cell $name in the layout" }
  return [dict get $::insts_by_name $name]
}

proc find_net {name} {
  if {![dict exists $::nets_by_name $name]} { error "flag-eco: no net $name in the layout" }
  return [dict get $::nets_by_name $name]
}

# START STATE
set start_cells [cell_states]
set start_wires [wire_states]
set timing_before [time_layout before $::env(RESULTS_DIR)/12_flag_before.spef flag-eco]

# PATCH
# Written by the derivation: the new cells with their pins, and the pins to reconnect.
set cells {}
set cell_pins [dict create]
set reconnects {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    "" - changed {}
    cell { lappend cells [lrange $words 1 2] }
    pin { dict lappend cell_pins [lindex $words 1] [lrange $words 2 end] }
    reconnect { lappend reconnects [lrange $words 1 end] }
    default { error "flag-eco: unread line in the patch: $line" }
  }
}
close $handle
if {![llength $cells] || ![llength $reconnects]} { error "flag-eco: the patch has no cell or no reconnection" }

# NEW NETS
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    if {[dict exists $::nets_by_name $name]} { error "flag-eco: net $name is already in the layout" }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

# WHERE EACH CELL BELONGS
# The target of a new cell is the mean centre of the cells it connects to: for a new net, the cell
# that reconnects to it or the other new cells on it; for an existing net, its pin nearest to the
# reconnected cells. Targets of new cells are refined twice, so that a chain settles between its ends.
set anchor_x 0
set anchor_y 0
foreach item $reconnects {
  lassign [inst_centre [find_inst [lindex $item 0]]] x y
  set anchor_x [expr {$anchor_x + $x / [llength $reconnects]}]
  set anchor_y [expr {$anchor_y + $y / [llength $reconnects]}]
}

proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  if {$best eq ""} { error "flag-eco: net [$net getName] has no pins" }
  return $best
}

# Of the proved layout nets, the one with a pin nearest to the point.
proc nearest_net {names x y} {
  set best ""
  foreach name $names {
    set net [find_net $name]
    set distance [lindex [nearest_pin $net $x $y] 0]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [lindex $best 1]
}

set targets [dict create]
foreach cell $cells { dict set targets [lindex $cell 0] [list $anchor_x $anchor_y] }
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $cells {
    set name [lindex $cell 0]
    lassign [dict get $targets $name] x y
    set points {}
    foreach pin [dict get $cell_pins $name] {
      lassign $pin pin_name kind
      set names [lrange $pin 2 end]
      if {$kind eq "existing"} {
        lappend points [lrange [nearest_pin [nearest_net $names $x $y] $x $y] 1 2]
        continue
      }
      foreach other $cells {
        set other_name [lindex $other 0]
        if {$other_name eq $name} continue
        foreach other_pin [dict get $cell_pins $other_name] {
          if {[lrange $other_pin 1 end] eq [list new $names]} { lappend points [dict get $targets $other_name] }
        }
      }
      foreach item $reconnects {
        if {[lrange $item 2 end] eq [list new $names]} { lappend points [inst_centre [find_inst [lindex $item 0]]] }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set targets $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# FREE SITES
# A new cell takes sites where only fill cells stand, in one fence or outside all of them, nearest its
# target within ECO_SEARCH_UM. The fill cells under it are removed, and the rest of the last one's
# sites is filled again afterwards.
# The cells of each row, by the bottom of their boxes, gathered once and kept up to date.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc cells_between {bottom left right} {
  set found {}
  if {![dict exists $::row_cells $bottom]} { return $found }
  foreach item [dict get $::row_cells $bottom] {
    lassign $item cell_left cell_right inst
    if {$cell_right <= $left || $cell_left >= $right} continue
    lappend found $item
  }
  return $found
}

proc is_fill {inst} {
  return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

proc region_at {x0 y0 x1 y1} {
  set inside {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set overlap [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
      set within [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
      if {$within} { return $region }
      if {$overlap} { return "PARTLY" }
    }
  }
  return ""
}

# Placement blockages, such as the channels kept free beside the fabric fence.
set blockage_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc blocked {x0 y0 x1 y1} {
  foreach box $::blockage_boxes {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
  }
  return 0
}

# Clock wires on Metal1 and Metal2, by row. A new cell under one of them blocks its way to the pins,
# and the router then moves the clock net: on the first run it did so for two leaf nets of u_cmb and
# of the table. ECO_AVOID_CLOCK_WIRES = 0 lifts the rule, for the clock trial only.
set clock_shapes [dict create]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
    set box [$shape getBox]
    foreach bottom $row_bottoms {
      if {$bottom >= [$box yMax] || $bottom + $row_height <= [$box yMin]} continue
      dict lappend clock_shapes $bottom [list [$box xMin] [$box xMax]]
    }
  }
}

proc under_clock {bottom left right} {
  if {![dict exists $::clock_shapes $bottom]} { return 0 }
  foreach span [dict get $::clock_shapes $bottom] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $left} { return 1 }
  }
  return 0
}

proc free_spot {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set reach [dbu $::env(ECO_SEARCH_UM)]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} continue
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set cells [cells_between [$box yMin] [expr {$x - $reach - $width}] [expr {$x + $reach + $width}]]
    set first [expr {max([$box xMin], $x - $reach)}]
    set first [expr {$origin + (($first - $origin + $site_width - 1) / $site_width) * $site_width}]
    for {set left $first} {$left + $width <= min([$box xMax], $x + $reach)} {incr left $site_width} {
      set right [expr {$left + $width}]
      set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      set covered 0
      set blocked 0
      set fills {}
      foreach item $cells {
        lassign $item cell_left cell_right inst
        if {$cell_right <= $left || $cell_left >= $right} continue
        if {![is_fill $inst]} { set blocked 1; break }
        lappend fills $inst
        incr covered [expr {min($cell_right, $right) - max($cell_left, $left)}]
      }
      # The cell starts where a fill cell starts, so that only the far end of its gap needs filling again,
      # with three fill cells at most.
      if {$blocked || $covered != $width || $left ni [lmap fill $fills { [$fill getBBox] xMin }]} continue
      set region [region_at $left [$box yMin] $right [$box yMax]]
      if {$region eq "PARTLY" || [blocked $left [$box yMin] $right [$box yMax]]} continue
      if {$::env(ECO_AVOID_CLOCK_WIRES) && [under_clock [$box yMin] $left $right]} continue
      set best [list $distance $left [$box yMin] [$row getOrient] $fills $region]
    }
  }
  return $best
}

# ROUTING SESSION
# The router follows every edit from here on, and updates the guides of what they touched at the end.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CELLS
set removed_fills {}
set added {}
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "flag-eco: no master $master_name" }
  lassign [dict get $targets $name] x y
  set spot [free_spot $master $x $y]
  if {$spot eq ""} { error "flag-eco: no free sites for $name within $::env(ECO_SEARCH_UM) um of its target" }
  lassign $spot distance left bottom orient fills region
  set row_list {}
  foreach item [dict get $row_cells $bottom] {
    if {[lindex $item 2] ni $fills} { lappend row_list $item }
  }
  foreach fill $fills {
    lappend removed_fills [$fill getName]
    odb::dbInst_destroy $fill
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend row_list [list $left [expr {$left + [$master getWidth]}] $inst]
  dict set row_cells $bottom $row_list
  set where "outside the fences"
  if {$region ne ""} {
    [$block findGroup [$region getName]] addInst $inst
    set where "in [$region getName]"
  }
  dict set insts_by_name $name $inst
  lappend added $name
  puts [format "flag-eco: %s %s at %.2f %.2f, %.1f um from its target, %s, over %d fill cells" $name $master_name \
    [um $left] [um $bottom] [um $distance] $where [llength $fills]]
}

# CONNECTIONS
set touched [dict create]
foreach cell $cells {
  set name [lindex $cell 0]
  set inst [find_inst $name]
  lassign [inst_centre $inst] x y
  foreach pin [dict get $cell_pins $name] {
    lassign $pin pin_name kind
    set names [lrange $pin 2 end]
    set net [expr {$kind eq "new" ? [new_net $names] : [nearest_net $names $x $y]}]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "flag-eco: $name has no pin $pin_name" }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
foreach item $reconnects {
  lassign $item inst_name pin_name kind
  set names [lrange $item 3 end]
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "flag-eco: $inst_name has no pin $pin_name" }
  set old [$iterm getNet]
  lassign [inst_centre $inst] x y
  set net [expr {$kind eq "new" ? [new_net $names] : [nearest_net $names $x $y]}]
  # Clock gates are kept from repairs by dont_touch, which the edit lifts for its one pin.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
  puts "flag-eco: $inst_name/$pin_name moved from [$old getName] to [$net getName]"
}
global_connect

# FILL
# The parts of the removed fill cells' gaps that the new cells leave open.
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/12_check_placement.rpt

# ROUTE
# Only the touched nets lose their wires. Global route updates their guides and the detailed router
# routes them again. The route is judged on the grid's own usage after this update, never on a
# congestion report, which an earlier route may have left.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flag-eco: [dict size $touched] nets lose their wires"
global_route -end_incremental
write_gcell_usage $reports/12_gcells
set overflow [judge_route flag-eco]

# The clock nets are named to the router as the nets that give way last, so that it moves other wires
# before them to make room for the new ones.
file delete $reports/12_route_drc.rpt
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
puts "flag-eco: [llength $clock_nets] clock nets give way last"
proc route_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/12_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -first_nets $::clock_nets -verbose 1
}
route_detail

# Rerouted nets can break the antenna ratio again. Each round of repair adds diodes and routes again.
set antennas [check_antennas -report_file $reports/12_antenna.rpt]
for {set repair 0} {$antennas > 0 && $repair < $::env(ECO_ANTENNA_ROUNDS)} {incr repair} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  route_detail
  set antennas [check_antennas -report_file $reports/12_antenna.rpt]
}

if {![file exists $reports/12_route_drc.rpt]} { error "flag-eco: the router wrote no report of violations" }
set violations 0
set handle [open $reports/12_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle

# CHANGES
# Against release 1.1's layout: cells added, removed, resized and moved, and the nets whose wires differ.
set end_cells [cell_states]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name now} $end_cells {
  if {![dict exists $start_cells $name]} { dict lappend changes added "$name [lindex $now 0]"; continue }
  set was [dict get $start_cells $name]
  if {[lindex $was 0] ne [lindex $now 0]} { dict lappend changes resized "$name [lindex $was 0] [lindex $now 0]" }
  if {[lrange $was 1 2] ne [lrange $now 1 2]} { dict lappend changes moved $name }
}
dict for {name was} $start_cells {
  if {![dict exists $end_cells $name]} { dict lappend changes removed "$name [lindex $was 0]" }
}
set end_wires [wire_states]
set rerouted {}
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} { lappend rerouted $name }
}
set list [open $reports/12_changes.rpt w]
foreach kind {added removed resized moved} {
  foreach item [dict get $changes $kind] { puts $list "$kind $item" }
  puts "flag-eco: [llength [dict get $changes $kind]] cells $kind"
}
foreach name [lsort $rerouted] { puts $list "rerouted $name[expr {[dict exists $touched $name] ? "" : " (not touched)"}]" }
close $list
set moved_by_router [llength [lmap name $rerouted { if {[dict exists $touched $name]} continue; set name }]]
puts "flag-eco: [llength $rerouted] nets with other wires, $moved_by_router of them not touched by the change"

# The clock nets are those of signal type CLOCK. On release 1.1's layout they are exactly the nets that
# clk and fab_clk reach through buffers and clock gates (2997). A new net could join the tree only by
# rewiring one of them, which then counts here.
set moved_clocks [lsort [lmap name $rerouted { if {$name ni $clock_nets} continue; set name }]]
puts "flag-eco: [llength $moved_clocks] clock nets with other wires"
puts "flag-eco: router violations $violations, antenna violations $antennas"

# TIMING AFTER
set timing_after [time_layout after $::env(RESULTS_DIR)/12_flag_after.spef flag-eco]
set summary [open $reports/12_summary.rpt w]
foreach scene [dict keys $timing_before] {
  lassign [dict get $timing_before $scene] setup_before hold_before
  lassign [dict get $timing_after $scene] setup_after hold_after
  set line [format "%s setup %.3f to %.3f hold %.3f to %.3f" $scene $setup_before $setup_after $hold_before $hold_after]
  puts "flag-eco: $line"
  puts $summary $line
}
foreach kind {added removed resized moved} { puts $summary "$kind [llength [dict get $changes $kind]]" }
puts $summary "rerouted [llength $rerouted]"
puts $summary "overflow $overflow"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
write_worst_paths $reports/12_flag
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.rpt

# JUDGEMENT
# The clock tree stays as it was, wires included, since sign-off's frozen check compares only its cells,
# places and sinks.
if {[llength $moved_clocks]} {
  error "flag-eco: the router moved the wires of [llength $moved_clocks] clock nets: [join $moved_clocks {, }]"
}
set misses {}
dict for {scene figures} $timing_after {
  lassign $figures setup hold
  if {$setup < 0 || $hold < 0} { lappend misses $scene }
}
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]]} {
  error "flag-eco: start cells were moved or resized"
}
if {[llength [lmap item [dict get $changes removed] { if {[string match "* sg13g2_fill_*" $item]} continue; set item }]]} {
  error "flag-eco: cells other than fill cells were removed"
}
if {$violations > 0 || $antennas > 0} { error "flag-eco: the route ends with $violations router and $antennas antenna violations" }
if {[llength $misses]} { error "flag-eco: setup or hold misses in [join $misses {, }]" }

# OUTPUTS
save_stage
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_TOP).v
write_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
