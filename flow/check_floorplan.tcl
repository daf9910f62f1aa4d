source flow/common.tcl
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set findings {}
proc finding {text} {
  global findings
  lappend findings $text
  puts "FAIL $text"
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {object} {
  set box [$object getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set halo $::env(MACRO_HALO)

# UTILIZATION
# Cell and macro area of the synthesized netlist over the core, as the floorplan was sized.
set db [ord::get_db]
set handle [open $::env(NETLIST)]
set netlist_area 0.0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { finding "netlist cell $name has no LEF"; continue }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $handle
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "utilization %.2f %% (target %s), aspect %.3f (target %s)" $utilization $::env(CORE_UTILIZATION) $aspect $::env(CORE_ASPECT)]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 0.5} { finding [format "utilization %.2f %%" $utilization] }
set die [$block getDieArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die aspect %.3f" $die_aspect]
if {abs($aspect / $::env(CORE_ASPECT) - 1) > 0.01} { finding [format "core aspect ratio %.3f" $aspect] }
if {abs($die_aspect / $::env(CORE_ASPECT) - 1) > 0.01} { finding [format "die aspect ratio %.3f" $die_aspect] }

# MACROS
set north_strip $::env(TTI_NORTH)
set south_strip $::env(TTI_SOUTH)
set expected {}
foreach wrapper $north_strip { dict set expected $wrapper {R0 north} }
foreach wrapper $south_strip { dict set expected $wrapper {MX south} }
if {$::env(FLOORPLAN_PLAN) eq "compact"} {
  dict set expected $::env(STAGING) {R0 band}
} else {
  dict set expected $::env(STAGING) {R90 west}
}
dict set expected $::env(WINDOW) {R90 east}
dict for {wrapper plan} $expected {
  lassign $plan orient side
  set inst [wrapper_macro $wrapper]
  lassign [box_of $inst] x0 y0 x1 y1
  set macro($wrapper) [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] ne $orient} { finding "$wrapper is [$inst getOrient], not $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { finding "$wrapper is not fixed" }
  switch $side {
    north { if {$core_uy - $y1 > $row_height} { finding "$wrapper is not flush with the north edge" } }
    south { if {$y0 - $core_ly > $row_height} { finding "$wrapper is not flush with the south edge" } }
    west  { if {$x0 - $core_lx > $site_width} { finding "$wrapper is not flush with the west edge" } }
    east  { if {$x0 < $core_lx + 0.75 * $core_width} { finding "$wrapper is not at the band's east end" } }
    band  { if {$x0 > $core_lx + 0.25 * $core_width} { finding "$wrapper is not at the band's west end" } }
  }
}
# Strips run west to east in order, right-justified, at least two halos apart.
foreach strip [list $north_strip $south_strip] {
  set east [lindex $macro([lindex $strip end]) 2]
  if {$core_ux - $east > $site_width} { finding "strip $strip is not right-justified" }
  foreach west [lrange $strip 0 end-1] next [lrange $strip 1 end] {
    set gap [expr {[lindex $macro($next) 0] - [lindex $macro($west) 2]}]
    if {$gap < 2 * $halo} { finding "$west and $next are [format %.2f $gap] um apart" }
  }
}
# Band macros lie between the strips.
set band_y0 [lindex $macro([lindex $south_strip 0]) 3]
set band_y1 [lindex $macro([lindex $north_strip 0]) 1]
foreach wrapper [list $::env(STAGING) $::env(WINDOW)] {
  lassign $macro($wrapper) x0 y0 x1 y1
  if {$y0 < $band_y0 || $y1 > $band_y1} { finding "$wrapper leaves the band between the strips" }
}
if {[lindex $macro($::env(STAGING)) 1] - $band_y0 > ($band_y1 - $band_y0) / 2} { finding "$::env(STAGING) is not in the south part of the band" }

# KEEP-OUTS
# No row and no standard cell within a halo of a macro, no row piece narrower than the minimum.
foreach wrapper [dict keys $expected] {
  lassign $macro($wrapper) x0 y0 x1 y1
  set keepout($wrapper) [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
}
foreach row [$block getRows] {
  set box [box_of $row]
  if {[lindex $box 2] - [lindex $box 0] < $::env(ROW_MIN_WIDTH)} { finding "row [$row getName] is narrower than $::env(ROW_MIN_WIDTH) um" }
  foreach wrapper [dict keys $expected] {
    if {[boxes_overlap $box $keepout($wrapper)]} { finding "row [$row getName] enters the keep-out of $wrapper" }
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [box_of $inst]
  foreach wrapper [dict keys $expected] {
    if {[boxes_overlap $box $keepout($wrapper)]} { finding "[$inst getName] lies in the keep-out of $wrapper" }
  }
}
if {$unplaced} { finding "$unplaced cells are not placed" }

# FENCES
proc inside_any {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001} { return 1 }
  }
  return 0
}
# Regions must not overlap, and every member of a group must lie inside its region.
set regions [$block getRegions]
foreach region $regions {
  set boxes [lmap box [$region getBoundaries] { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }]
  foreach other $regions {
    if {$other eq $region || [$other getName] <= [$region getName]} continue
    foreach box $boxes {
      foreach peer [$other getBoundaries] {
        if {[boxes_overlap $box [list [um [$peer xMin]] [um [$peer yMin]] [um [$peer xMax]] [um [$peer yMax]]]]} {
          finding "regions [$region getName] and [$other getName] overlap"
        }
      }
    }
  }
  set strays 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [box_of $inst] x0 y0 x1 y1
      foreach corner [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]] {
        if {![inside_any $corner $boxes]} { incr strays; break }
      }
    }
  }
  if {$strays} { finding "$strays members of [$region getName] lie outside it" }
}

# UNITS IN THEIR CORNERS
proc region_boxes {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} { finding "region $name is missing"; return {} }
  lmap box [$region getBoundaries] { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
}
# The first-level clock gates of clk (ROOT_GATES) belong to the sequencer's corner whatever unit they
# come from, so they are judged there and left out of their own unit's count.
set root_gates {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern [plain_name $inst]]} { lappend root_gates $inst; break }
  }
}
if {![llength $root_gates]} { finding "no instance matches ROOT_GATES" }
proc outside_count {insts boxes} {
  set outside 0
  foreach inst $insts {
    lassign [box_of $inst] x0 y0 x1 y1
    if {![inside_any [list $x0 $y0] $boxes] || ![inside_any [list $x1 $y1] $boxes]} { incr outside }
  }
  return $outside
}
foreach {unit region free} [list $::env(FABRIC_UNIT) fabric_fence $::env(FABRIC_FREE) $::env(SEQUENCER_UNIT) sequencer_fence {}] {
  set boxes [region_boxes $region]
  set insts [fenced_insts $unit $root_gates $free]
  if {![llength $insts]} { finding "$unit has no cells" }
  set outside [outside_count $insts $boxes]
  if {$outside} { finding "$outside cells of $unit lie outside $region" }
}
set outside [outside_count $root_gates [region_boxes sequencer_fence]]
puts "first-level clock gates: [llength $root_gates], $outside outside sequencer_fence"
if {$outside} { finding "$outside first-level clock gates lie outside sequencer_fence" }
# Density over the fabric fence in square bins of twenty rows, as the area of cells over the area of
# rows, each clipped to the fence and the bin.
set bin [expr {20 * $row_height}]
set fence [region_boxes fabric_fence]
proc add_clipped {name box} {
  global core_lx core_ly bin fence
  upvar #0 $name total
  lassign $box x0 y0 x1 y1
  foreach part $fence {
    lassign $part fx0 fy0 fx1 fy1
    set cx0 [expr {max($x0, $fx0)}]; set cx1 [expr {min($x1, $fx1)}]
    set cy0 [expr {max($y0, $fy0)}]; set cy1 [expr {min($y1, $fy1)}]
    if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
    for {set column [expr {int(floor(($cx0 - $core_lx) / $bin))}]} {$core_lx + $column * $bin < $cx1} {incr column} {
      set bx0 [expr {$core_lx + $column * $bin}]
      set width [expr {min($cx1, $bx0 + $bin) - max($cx0, $bx0)}]
      if {$width <= 0} continue
      for {set line [expr {int(floor(($cy0 - $core_ly) / $bin))}]} {$core_ly + $line * $bin < $cy1} {incr line} {
        set by0 [expr {$core_ly + $line * $bin}]
        set height [expr {min($cy1, $by0 + $bin) - max($cy0, $by0)}]
        if {$height <= 0} continue
        set key $column,$line
        set total($key) [expr {([info exists total($key)] ? $total($key) : 0.0) + $width * $height}]
      }
    }
  }
}
array unset used
array unset room
foreach row [$block getRows] { add_clipped room [box_of $row] }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  add_clipped used [box_of $inst]
}
set densest 0.0
set fence_used 0.0
set fence_room 0.0
foreach {key area} [array get used] {
  set fence_used [expr {$fence_used + $area}]
}
foreach {key area} [array get room] {
  set fence_room [expr {$fence_room + $area}]
}
puts [format "fabric fence: %.2f on average" [expr {$fence_used / $fence_room}]]
foreach {key area} [array get used] {
  if {![info exists room($key)] || $room($key) < 0.5 * $bin * $bin} continue
  if {$area / $room($key) > $densest} {
    set densest [expr {$area / $room($key)}]
    set densest_bin "$key ([format %.0f $area] um2 on [format %.0f $room($key)] um2)"
  }
}
puts [format "fabric fence: densest bin %.2f (limit %s)" $densest $::env(FABRIC_DENSITY)]
if {[info exists densest_bin]} { puts "fabric fence: densest bin at $densest_bin" }
if {$densest > $::env(FABRIC_DENSITY)} { finding [format "the fabric fence reaches a density of %.2f" $densest] }

# Each wrapper's output register lies along its macro's pin edge.
set reach [expr {$halo + $::env(DOUT_DEPTH) + $row_height}]
dict for {wrapper plan} $expected {
  lassign $macro($wrapper) x0 y0 x1 y1
  set orient [lindex $plan 0]
  set count 0
  foreach inst [unit_insts $wrapper] {
    if {![string match *dout_q* [$inst getName]]} continue
    incr count
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    switch $orient {
      R0  { set distance [expr {$y0 - $cy1}] }
      MX  { set distance [expr {$cy0 - $y1}] }
      R90 { set distance [expr {$cx0 - $x1}] }
    }
    if {$distance < 0 || $distance > $reach} { finding "[$inst getName] is [format %.1f $distance] um from the pins of $wrapper" }
  }
  if {!$count} { finding "$wrapper has no dout_q registers" }
}

# PINS
set die [$block getDieArea]
set edges {
  bottom {clk rst_n tm_frame tm_tti}
  top    {fab_clk fab_rst_n fab_valid fab_data* fab_ready fab_err*}
  right  {smp_valid smp_carrier* smp_i* smp_q*}
  left   {scan_en scan_mode scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
  }
  if {$side eq ""} { finding "port $name has no planned edge"; continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} { finding "port $name is not placed"; continue }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  switch $side {
    bottom { set on [expr {[$box yMin] == [$die yMin]}] }
    top    { set on [expr {[$box yMax] == [$die yMax]}] }
    left   { set on [expr {[$box xMin] == [$die xMin]}] }
    right  { set on [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$on} { finding "port $name is not on the $side edge" }
  if {$layer ni [concat $::env(PIN_LAYERS_HORIZONTAL) $::env(PIN_LAYERS_VERTICAL)]} { finding "port $name is on $layer" }
  if {$side eq "bottom" && [um [$box xMax]] > [um [$die xMin]] + 0.1 * $core_width} { finding "port $name is not at the southwest corner" }
  # A pin above or below a memory could reach the core only across it.
  if {$side in {top bottom}} {
    foreach wrapper [expr {$side eq "top" ? $north_strip : $south_strip}] {
      lassign $macro($wrapper) x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1} { finding "port $name lies across the edge from $wrapper" }
    }
  }
}

# ROUTING LAYERS AND SUPPLY PINS
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MIN_ROUTING_LAYER) ni $signal_layers || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  finding "signal routing runs $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within Metal1 to Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { finding "supply [$net getName] uses TopMetal2"; break }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { finding "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    finding "signal [$net getName] is already routed"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[n] to scan_out[n] through SCD and Q, holds flops of one clock only, and
# does not end on a synchronizer's first stage. Every scan flop lies on exactly one chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set next ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
# Repair may put buffers or inverter pairs on a scan net. A hop counts if its inversions cancel.
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return 0 }
  if {[regexp {^sg13g2_inv_} $master]} { return 1 }
  return ""
}
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SCD"} {
      if {!$inverted} { lappend found $inst }
      continue
    }
    set kind [repeater_kind $inst]
    if {$kind eq ""} continue
    set out [output_net $inst]
    if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$inverted ^ $kind}]] }
  }
  return $found
}
proc reaches_port {net port {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} continue
    set out [output_net $inst]
    if {$out ne "NULL" && [reaches_port $out $port [expr {$inverted ^ $kind}]]} { return 1 }
  }
  return 0
}
set chain_clocks $::env(SCAN_CLOCKS)
if {[llength $chain_clocks] != 8 || $::env(SCAN_CHAINS) != 8} { finding "the plan has [llength $chain_clocks] chains, not eight" }
set on_chain 0
for {set number 0} {$number < [llength $chain_clocks]} {incr number} {
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { finding "scan_in\[$number\] is missing or open"; continue }
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { finding "chain $number forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    set last [lindex $next 0]
    if {[info exists seen($last)]} { finding "chain $number loops at [$last getName]"; break }
    set seen($last) $number
    incr length
    lappend clocks [clock_port [[$last findITerm CLK] getNet]]
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} { finding "chain $number stops at [$last getName]"; break }
  }
  set clocks [lsort -unique $clocks]
  puts "chain $number: $length flops, clocks $clocks"
  incr on_chain $length
  if {!$length} { finding "chain $number holds no flop"; continue }
  if {[llength $clocks] != 1} { finding "chain $number mixes clocks $clocks" }
  if {[lindex $clocks 0] ne [lindex $chain_clocks $number]} { finding "chain $number runs on [lindex $clocks 0], the plan says [lindex $chain_clocks $number]" }
  if {[string match *stage1_q* [$last getName]]} { finding "chain $number ends on [$last getName]" }
  if {![reaches_port $net "scan_out\[$number\]"]} { finding "chain $number does not reach scan_out\[$number\]" }
}
# Spare flops (SPARE_CELLS) are held by tie cells and stand in no chain.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists ::env(SPARE_CELLS)] && [string match $::env(SPARE_CELLS) [$inst getName]]} {
    if {[string match sg13g2_sdf* $master]} { incr spare_flops }
    continue
  }
  if {[string match sg13g2_sdf* $master]} { incr flops } elseif {[regexp {^sg13g2_df} $master]} { finding "[$inst getName] is no scan flop" }
}
if {$spare_flops} { puts "spare flops outside the chains: $spare_flops" }
if {$flops != $on_chain} { finding "$on_chain of $flops scan flops are on chains" }

# VERDICT
if {[llength $findings]} {
  puts "check_floorplan: [llength $findings] findings"
  exit 1
}
puts "check_floorplan: pass"
