source flow/common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
require_constrained

# OUTLINE
# The outline is fixed since the RTL freeze. Without DIE_AREA it follows the netlist's area at
# CORE_UTILIZATION and CORE_ASPECT, which is how the fixed one was found. initialize_floorplan takes
# the aspect as height over width.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  initialize_floorplan -site CoreSite -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
  initialize_floorplan -site CoreSite \
    -utilization $::env(CORE_UTILIZATION) \
    -aspect_ratio [expr {1.0 / $::env(CORE_ASPECT)}] \
    -core_space $::env(CORE_MARGIN)
}
source $::env(TRACKS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set halo $::env(MACRO_HALO)
set gap $::env(MACRO_GAP)
puts [format "core %.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

proc snap_x {x direction} {
  global core_lx site_width
  set steps [expr {($x - $core_lx) / $site_width}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_lx + $steps * $site_width}]
}

proc snap_y {y direction} {
  global core_ly row_height
  set steps [expr {($y - $core_ly) / $row_height}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_ly + $steps * $row_height}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# TTI STRIPS
# Set B runs along the north edge with its pins facing south, set A along the south edge mirrored so
# that its pins face north. Both strips end flush with the east edge.
set plan $::env(FLOORPLAN_PLAN)
set north_strip $::env(TTI_NORTH)
set south_strip $::env(TTI_SOUTH)
set tti_width [um [[[wrapper_macro [lindex $south_strip 0]] getMaster] getWidth]]
set tti_height [um [[[wrapper_macro [lindex $south_strip 0]] getMaster] getHeight]]
set north_y [snap_y [expr {$core_uy - $tti_height}] down]
set south_y $core_ly
set x $core_ux
foreach north [lreverse $north_strip] south [lreverse $south_strip] {
  set x [snap_x [expr {$x - $tti_width}] down]
  put_macro [wrapper_macro $north] $x $north_y R0
  put_macro [wrapper_macro $south] $x $south_y MX
  set x [expr {$x - $gap}]
}
set strip_x0 [expr {$x + $gap}]

# In the compact outline the strips fill their edges but for 96 um. The north strip's first memory
# moves flush west, which opens the fabric slot between it and the second, and the south strip's
# free 56 um stay at the southwest corner for the clock pins and the sequencer.
if {$plan eq "compact"} {
  set first [wrapper_macro [lindex $north_strip 0]]
  $first setPlacementStatus PLACED
  put_macro $first $core_lx $north_y R0
  set slot_x0 [um [[$first getBBox] xMax]]
  set slot_x1 [um [[[wrapper_macro [lindex $north_strip 1]] getBBox] xMin]]
  puts [format "fabric slot %.2f um wide, southwest column %.2f um wide" [expr {$slot_x1 - $slot_x0}] [expr {$strip_x0 - $core_lx}]]
}

# BAND MACROS
# The staging memory stands at the west edge above the south strip's level, pins facing east. The window
# memory sits at the band's east end, pins facing east, with a channel to the sample pins for u_cmb.
set band_y0 [expr {$core_ly + $tti_height}]
set band_y1 $north_y
set staging [wrapper_macro $::env(STAGING)]
if {$plan eq "compact"} {
  # Turned, the staging memory would need 884 um of band between both strips' read-register strips,
  # and the compact band has 843. It lies upright over the south strip's west end instead, pins facing
  # south across a channel that collection shares with that strip's pin edge. It stands a little east
  # of that memory, so that the column's nets have a wider way north along the west edge.
  set staging_width [um [[$staging getMaster] getWidth]]
  set staging_height [um [[$staging getMaster] getHeight]]
  set staging_y [snap_y [expr {$band_y0 + 2 * ($halo + $::env(DOUT_DEPTH)) + $::env(STAGING_CHANNEL)}] up]
  put_macro $staging [snap_x [expr {$strip_x0 + $::env(STAGING_OFFSET)}] up] $staging_y R0
} else {
  set staging_width [um [[$staging getMaster] getHeight]]
  set staging_height [um [[$staging getMaster] getWidth]]
  set staging_y [snap_y [expr {$band_y0 + $gap}] up]
  put_macro $staging $core_lx $staging_y R90
}

set window [wrapper_macro $::env(WINDOW)]
set window_width [um [[$window getMaster] getHeight]]
set window_height [um [[$window getMaster] getWidth]]
set window_x [snap_x [expr {$core_ux - $::env(WINDOW_CHANNEL) - $window_width}] down]
set window_y [snap_y [expr {($band_y0 + $band_y1 - $window_height) / 2}] down]
put_macro $window $window_x $window_y R90

# MACRO LEGALITY
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set peer [$other getBBox]
    set apart_x [expr {max([$box xMin] - [$peer xMax], [$peer xMin] - [$box xMax])}]
    set apart_y [expr {max([$box yMin] - [$peer yMax], [$peer yMin] - [$box yMax])}]
    if {max($apart_x, $apart_y) < [dbu [expr {2 * $halo}]]} {
      error "macros [$inst getName] and [$other getName] are closer than two halos"
    }
  }
}

# KEEP-OUTS
# Rows stop a halo short of every macro, and pieces under the minimum width go, so no short rows stay
# beside a macro.
foreach inst $macros {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# FENCES
# The fabric unit (u_in) takes the northwest corner and the north part of the band's west end. The
# sequencer (u_seq) takes the southwest corner. Each wrapper's output register lies along its macro's
# pins.
proc fence {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  return $region
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Fences find a unit's cells by the module path in their names. Where synthesis names logic cells by
# number alone, a fence would hold little more than the unit's registers, and the rest of its logic would
# pile up against the fence's edge. So the stage stops if over a tenth of the cells carry no path.
set cells 0
set pathless 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string first . [plain_name $inst]] < 0} { incr pathless }
}
puts [format "cells without a module path: %d of %d" $pathless $cells]
if {$pathless > 0.1 * $cells} {
  error "$pathless of $cells cells carry no module path, so the fences cannot hold whole units"
}

# The first-level clock gates of clk sit beside the clock pins with the sequencer, so that the part of
# the tree that runs at idle stays in that corner and each gate's long branch runs only when it is open.
set root_gates {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern [plain_name $inst]]} { lappend root_gates $inst }
  }
}
puts "first-level clock gates beside the clock pins: [llength $root_gates]"
if {[llength $root_gates] == 0} { error "no instance matches ROOT_GATES" }

set fabric_insts [fenced_insts $::env(FABRIC_UNIT) $root_gates $::env(FABRIC_FREE)]
set fabric_area [cell_area $fabric_insts]
# The fence is a multiple of the unit's synthesized area, which leaves room for scan flops and repair
# buffers under the fabric density limit. Its band part stops short of the north strip's output-register
# fences.
set fence_area [expr {$::env(FABRIC_FENCE_FACTOR) * $fabric_area}]
set fabric_y1 [expr {$band_y1 - $halo - $::env(DOUT_DEPTH)}]
if {$plan eq "compact"} {
  # The slot's rows and a box under the north strip's first memory, from the west edge to the slot's
  # east side and as deep as the area asks.
  set corner_box [list [expr {$slot_x0 + $halo}] $fabric_y1 [expr {$slot_x1 - $halo}] $core_uy]
  set corner_area [expr {([lindex $corner_box 2] - [lindex $corner_box 0]) * ([lindex $corner_box 3] - [lindex $corner_box 1])}]
  switch $::env(FABRIC_FENCE_SHAPE) {
    west {
      set band_x0 $core_lx
      set band_x1 [lindex $corner_box 2]
      set band_width [expr {$band_x1 - $band_x0}]
      set band_depth [expr {($fence_area - $corner_area) / $band_width}]
    }
    east {
      set band_x0 [lindex $corner_box 0]
      set band_width [expr {[lindex $corner_box 2] - $core_lx}]
      set band_x1 [expr {$band_x0 + $band_width}]
      set band_depth [expr {($fence_area - $corner_area) / $band_width}]
    }
    column {
      set band_x1 [lindex $corner_box 2]
      set band_depth [expr {$fabric_y1 - ($staging_y + $staging_height + $halo + $::env(FENCE_CHANNEL))}]
      set band_width [expr {($fence_area - $corner_area) / $band_depth}]
      set band_x0 [expr {$band_x1 - $band_width}]
    }
    default { error "FABRIC_FENCE_SHAPE $::env(FABRIC_FENCE_SHAPE) is none of west, east, column" }
  }
  set band_box [list $band_x0 [expr {$fabric_y1 - $band_depth}] $band_x1 $fabric_y1]
} else {
  set fabric_y0 [expr {$staging_y + $staging_height + 2 * $halo}]
  set corner_box [list $core_lx $fabric_y0 [expr {$strip_x0 - $halo}] $core_uy]
  set corner_area [expr {([lindex $corner_box 2] - [lindex $corner_box 0]) * ([lindex $corner_box 3] - [lindex $corner_box 1])}]
  set band_depth [expr {$fabric_y1 - $fabric_y0}]
  set band_width [expr {max(100.0, ($fence_area - $corner_area) / $band_depth)}]
  set band_box [list [expr {$strip_x0 - $halo}] $fabric_y0 [expr {$strip_x0 - $halo + $band_width}] $fabric_y1]
}
fence fabric_fence [list $corner_box $band_box] $fabric_insts
puts [format "fabric unit: %.0f um2 of cells in %.0f um2 of fence" $fabric_area [expr {$corner_area + $band_width * $band_depth}]]

# A placement blockage outside each side of the fence that faces other cells leaves a channel for the
# wires that cross it, since the cells beside the sides of the compact fence filled Metal2 and Metal3
# along them at global route.
if {$::env(FENCE_CHANNEL) > 0} {
  set channel $::env(FENCE_CHANNEL)
  lassign $band_box bx0 by0 bx1 by1
  lassign $corner_box cx0 cy0 cx1 cy1
  set channels [list [list $bx0 [expr {$by0 - $channel}] [expr {$bx1 + $channel}] $by0] \
                     [list $bx1 $by0 [expr {$bx1 + $channel}] $by1] \
                     [list [expr {$cx0 - $channel}] $cy0 $cx0 [expr {$cy0 + 2 * $halo + $::env(DOUT_DEPTH)}]]]
  if {$bx0 > $core_lx + 1} {
    lset channels 0 0 [expr {$bx0 - $channel}]
    lappend channels [list [expr {$bx0 - $channel}] $by0 $bx0 $by1]
  }
  foreach box $channels {
    odb::dbBlockage_create $block {*}[lmap value $box { dbu $value }]
  }
  puts "fabric fence channels: [llength $channels] of $channel um"
}

if {$plan eq "compact"} {
  set sequencer_box [list $core_lx $core_ly [expr {$strip_x0 - $halo}] [expr {$band_y0 + $halo + $::env(DOUT_DEPTH)}]]
} else {
  set sequencer_box [list $core_lx $core_ly [expr {$strip_x0 - 2 * $halo}] [expr {$staging_y - 2 * $halo}]]
}
fence sequencer_fence [list $sequencer_box] [concat [unit_insts $::env(SEQUENCER_UNIT)] $root_gates]

set depth $::env(DOUT_DEPTH)
set wrapper_number 0
foreach wrapper [concat $south_strip $north_strip $::env(STAGING) $::env(WINDOW)] {
  set inst [wrapper_macro $wrapper]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  switch [$inst getOrient] {
    R0 { set edge [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]] }
    MX { set edge [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]] }
    R90 { set edge [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1] }
    default { error "no pin edge for orientation [$inst getOrient]" }
  }
  set registers [lmap cell [unit_insts $wrapper] {
    if {[string match *dout_q* [$cell getName]]} { set cell } else continue
  }]
  if {![llength $registers]} { error "$wrapper has no dout_q registers" }
  fence dout_fence_[incr wrapper_number] [list $edge] $registers
}

# PINS
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
if {$plan eq "compact"} {
  set clock_edge [list [expr {$die_lx + 12}] [expr {$strip_x0 - $halo}]]
  set fabric_edge [list [expr {$slot_x0 + 2}] [expr {$slot_x1 - 2}]]
} else {
  set clock_edge [list [expr {$die_lx + 20}] [expr {$die_lx + 140}]]
  set fabric_edge [list [expr {$die_lx + 20}] [expr {$strip_x0 - $halo}]]
}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" {*}$clock_edge] \
  -pin_names {clk rst_n tm_frame tm_tti}
set_io_pin_constraint -region [format "top:%.2f-%.2f" {*}$fabric_edge] \
  -pin_names [get_ports {fab_clk fab_rst_n fab_valid fab_data[*] fab_ready fab_err[*]}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$band_y0 + 2 * $halo}] [expr {$band_y1 - 2 * $halo}]] \
  -pin_names [get_ports {smp_valid smp_carrier[*] smp_i[*] smp_q[*]}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$die_ly + 20}] [expr {$staging_y - 2 * $halo}]] \
  -pin_names [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

save_stage
