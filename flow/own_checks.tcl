source flow/common.tcl
read_libraries
set layout $::env(OWN_LAYOUT)
if {![file exists $layout]} { error "$layout is missing" }
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set db [ord::get_db]

# UTILIZATION
# Cell and macro area of the synthesized netlist over the core, as the floorplan was sized from it.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} { error "$layout has no core area" }
set netlist_area 0.0
set netlist_cells 0
set handle [open $::env(NETLIST)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\($} $line -> name] || $name eq "module"} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "$::env(NETLIST): cell $name has no LEF view" }
  set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr netlist_cells
}
close $handle
if {$netlist_cells == 0} { error "$::env(NETLIST) holds no cell" }
set utilization [expr {100.0 * $netlist_area / $core_area}]

# The layout's own cells, fill and taps aside, for comparison. Spare cells (SPARE_CELLS) are counted
# apart, since they are no part of the engine.
set spare_pattern ""
if {[info exists ::env(SPARE_CELLS)]} { set spare_pattern $::env(SPARE_CELLS) }
proc is_spare {inst} {
  return [expr {$::spare_pattern ne "" && [string match $::spare_pattern [$inst getName]]}]
}
set placed_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]

puts [format "utilization: %.2f %% = %.0f um2 of %d cells in %s over a core of %.0f um2 (%.2f x %.2f um) in %s" \
  $utilization $netlist_area $netlist_cells $::env(NETLIST) $core_area [um [$core dx]] [um [$core dy]] $layout]
puts [format "utilization of the layout's own cells, fill and taps aside: %.2f %%" $placed_utilization]
if {$spare_pattern ne ""} {
  puts [format "utilization: spares %d cells, %.0f um2; the layout's own cells without them %.2f %%" \
    $spare_cells $spare_area [expr {100.0 * ($placed_area - $spare_area) / $core_area}]]
}

# CLOCK GATING
# A flop counts as gated when its clock pin traces back through buffers and inverters alone to the
# output of a clock-gate cell. Each net is classified once.
proc cell_class {master} {
  global class_of
  set name [$master getName]
  if {![info exists class_of($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
      set class_of($name) other
    } elseif {[get_property $lib_cell is_clock_gate]} {
      set class_of($name) gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set class_of($name) pass
    } else {
      set class_of($name) other
    }
  }
  return $class_of($name)
}

proc net_source {net} {
  global source_of
  if {$net eq "NULL"} { return "unconnected" }
  set id [$net getId]
  if {[info exists source_of($id)]} { return $source_of($id) }
  set source_of($id) "loop at [$net getName]"
  set found "undriven net [$net getName]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set found "port [$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    switch [cell_class [$inst getMaster]] {
      gate { set found "gate [plain_name $inst]" }
      pass {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin getIoType] eq "INPUT" && [$pin getSigType] in {SIGNAL CLOCK}} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { error "[plain_name $inst] has [llength $inputs] inputs" }
        set found [net_source [[lindex $inputs 0] getNet]]
      }
      default { set found "logic [plain_name $inst] ([[$inst getMaster] getName])" }
    }
  }
  set source_of($id) $found
  return $found
}

# Spare flops are clocked by nothing and are counted apart.
set flops 0
set gated 0
set spare_flops 0
array set ungated_by {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "clock pin [get_full_name $pin] is not in the database" }
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  if {[is_spare [$iterm getInst]]} {
    incr spare_flops
    continue
  }
  incr flops
  set source [net_source [$iterm getNet]]
  if {[string match "gate *" $source]} {
    incr gated
  } else {
    set unit [lindex [split [plain_name [$iterm getInst]] ./] 0]
    set key "$unit, $source"
    if {[info exists ungated_by($key)]} { incr ungated_by($key) } else { set ungated_by($key) 1 }
  }
}
if {$flops == 0} { error "$layout holds no flop" }
set gates 0
foreach inst [$block getInsts] { if {[cell_class [$inst getMaster]] eq "gate"} { incr gates } }
set share [expr {100.0 * $gated / $flops}]
set limit $::env(GATING_MIN)

puts [format "gating: %.2f %% = %d of %d flops behind %d clock gates in %s (limit %s %%)" \
  $share $gated $flops $gates $layout $limit]
if {$spare_pattern ne ""} {
  puts [format "gating: %d spare flops left out, clocked by nothing; counted as ungated the share would be %.2f %%" \
    $spare_flops [expr {100.0 * $gated / ($flops + $spare_flops)}]]
}
foreach key [lsort [array names ungated_by]] {
  puts [format "gating: ungated %5d  %s" $ungated_by($key) $key]
}
if {$share < $limit} {
  puts "own-counts: FAIL, gating share under $limit %"
  exit 1
}
puts "own-counts: PASS"
