set_thread_count $::env(THREADS)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names as the RTL spells them, without the escapes that bus brackets get in the database.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The macro that a memory wrapper holds, found by its instance path and LEF class.
proc wrapper_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[plain_name $inst] in [list $wrapper.u_ram $wrapper/u_ram]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro under $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

# Instances whose hierarchical name starts with a unit's name.
proc unit_insts {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string first $unit. $name] == 0 || [string first $unit/ $name] == 0} { lappend found $inst }
  }
  return $found
}

# A unit's cells for its fence, less the first-level clock gates and the parts that are placed freely.
proc fenced_insts {unit excluded free} {
  set found {}
  foreach inst [unit_insts $unit] {
    if {$inst in $excluded} continue
    set name [plain_name $inst]
    set placed_freely 0
    foreach part $free {
      if {[string first $part. $name] == 0 || [string first $part/ $name] == 0} { set placed_freely 1 }
    }
    if {!$placed_freely} { lappend found $inst }
  }
  return $found
}

# The spot for a cell of the given size beside a port's pin: {x y fence} in database units, where fence is
# the region of the nearest fence within two halos of the pin's spot in the core (its group must take the
# cell, since legalization keeps a cell without a group out of every fence), or empty where none is.
proc pin_spot {bterm width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  set nearest [dbu [expr {2 * $::env(MACRO_HALO)}]]
  set spot [list $x $y {}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set fence_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      set distance [expr {abs($fence_x - $x) + abs($fence_y - $y)}]
      if {$distance <= $nearest} {
        set nearest $distance
        set spot [list $fence_x $fence_y $region]
      }
    }
  }
  return $spot
}

# The spot beside an input's pin, inside the fence FENCED_PORT_BUFFERS, for a cell of the given size:
# {x y} in database units, or empty where the pin lies farther than two halos and 20 um from the fence.
proc fence_spot {bterm width height} {
  if {$::env(FENCED_PORT_BUFFERS) eq "" || [$bterm getIoType] ne "INPUT"} { return {} }
  set region [[ord::get_db_block] findRegion $::env(FENCED_PORT_BUFFERS)]
  set reach [dbu [expr {2 * $::env(MACRO_HALO)}]]
  set pin [$bterm getBBox]
  foreach box [$region getBoundaries] {
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$box yMin]), [$box yMax] - $height)}]
    if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) > $reach + [dbu 20]} continue
    return [list $x $y]
  }
  return {}
}

# An input's port buffer joins the fence FENCED_PORT_BUFFERS and stands beside its pin, where the pin has
# a spot in the fence. Returns 1 if it joined.
proc fence_port_buffer {bterm buffer} {
  set spot [fence_spot $bterm [[$buffer getMaster] getWidth] [[$buffer getMaster] getHeight]]
  if {![llength $spot]} { return 0 }
  [[ord::get_db_block] findGroup $::env(FENCED_PORT_BUFFERS)] addInst $buffer
  $buffer setLocation {*}$spot
  return 1
}

# NEW CELLS IN FENCES
# Repair and the tree builder create cells that join no group, and legalization keeps a cell without a
# group out of every fence. On the compact floorplan the fabric fence's cells of that kind therefore
# piled up in the first free rows past its channel: 322 cells in 7.6 um of rows south of it (97% of the
# rows' area), and 232 clock nets crossed its sides from a buffer outside to sinks inside. Two
# procedures keep such cells with the fences named in FENCE_KEEP, either every new cell
# (FENCE_KEEP_CELLS = all) or only the clock tree's buffers (clock). Both do nothing where FENCE_KEEP
# is empty.

proc kept_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach name $::env(FENCE_KEEP) {
    set region [$block findRegion $name]
    set group [$block findGroup $name]
    if {$region eq "NULL" || $group eq "NULL"} { error "FENCE_KEEP names $name, which is no fence" }
    lappend fences $group [$region getBoundaries]
  }
  return $fences
}

proc in_boxes {boxes x y} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# A movable cell without a group whose centre a tool put inside a kept fence joins that fence's group,
# before each legalization.
proc join_fences {} {
  if {$::env(FENCE_KEEP) eq ""} return
  set fences [kept_fences]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$::env(FENCE_KEEP_CELLS) eq "clock" && ![drives_clock $inst]} continue
    lassign [inst_centre $inst] x y
    foreach {group boxes} $fences {
      if {[in_boxes $boxes $x $y]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "new cells joined to kept fences: $joined"
}

# The tree builder and timing repair legalize their own cells, so theirs are already outside. A buffer,
# inverter, delay or tie cell without a group that stands within FENCE_REACH um of a kept fence, has no
# block port on its input and drives only cells of that fence moves in: it joins the group and goes to
# its loads' centre, held a cell's size inside the fence's nearest box. Its one input wire then crosses
# the side in place of its output's. Passes repeat until none moves, so the tree's upper levels follow
# their leaves. Legalization comes after.
proc pull_into_fences {} {
  if {$::env(FENCE_KEEP) eq ""} return
  set block [ord::get_db_block]
  set fences [kept_fences]
  set reach [dbu $::env(FENCE_REACH)]
  set pulled 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
      }
      if {[llength $inputs] > 1 || [llength $outputs] != 1} continue
      if {[llength $inputs] == 1} {
        set in_net [[lindex $inputs 0] getNet]
        if {$in_net eq "NULL" || [llength [$in_net getBTerms]]} continue
      }
      set net [[lindex $outputs 0] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      if {$::env(FENCE_KEEP_CELLS) eq "clock" && [$net getSigType] ne "CLOCK"} continue
      # Every load in one kept fence.
      set load_group ""
      set loads 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL" || ($load_group ne "" && $group ne $load_group)} { set load_group NONE; break }
        set load_group $group
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      if {$loads == 0 || $load_group eq "NONE" || ![dict exists $fences $load_group]} continue
      set boxes [dict get $fences $load_group]
      # Near the fence: the distance from the cell's centre to the nearest box.
      lassign [inst_centre $inst] x y
      set nearest ""
      set nearest_distance ""
      foreach box $boxes {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {$dx + $dy}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $box
          set nearest_distance $distance
        }
      }
      if {$nearest_distance > $reach} continue
      set width [$master getWidth]
      set height [$master getHeight]
      set target_x [expr {$sum_x / $loads - $width / 2}]
      set target_y [expr {$sum_y / $loads - $height / 2}]
      set target_x [expr {min(max($target_x, [$nearest xMin] + $width), [$nearest xMax] - 2 * $width)}]
      set target_y [expr {min(max($target_y, [$nearest yMin] + $height), [$nearest yMax] - 2 * $height)}]
      $load_group addInst $inst
      $inst setLocation $target_x $target_y
      incr moved
    }
    incr pulled $moved
    if {$moved == 0} break
  }
  puts "cells pulled into kept fences: $pulled"
}

proc read_libraries {} {
  read_liberty $::env(STD_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
}

# Stages after the floorplan start from the saved database.
proc read_stage {} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Mission mode is named, so that shift mode can be added beside it later without replacing it.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  source $::env(RC_FILE)
}

# A spare flop is clocked by nothing until a change takes it into use. Its clock pin, which
# SPARE_FLOP_PINS matches, is left out of the constraint and clock checks only while a tie cell (a
# driver without inputs) holds it.
proc held_spare_clock {name} {
  if {![info exists ::env(SPARE_FLOP_PINS)] || $::env(SPARE_FLOP_PINS) eq ""} { return 0 }
  if {![string match $::env(SPARE_FLOP_PINS) $name]} { return 0 }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach peer [[$iterm getNet] getITerms] {
    if {![$peer isOutputSignal]} continue
    set inputs [lmap pin [[$peer getInst] getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    return [expr {[llength $inputs] == 0}]
  }
  return 0
}

# A gap in the constraints stops the stage.
proc require_constrained {} {
  set report $::env(REPORTS_DIR)/$::env(STAGE)_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  if {[info exists ::env(SPARE_FLOP_PINS)] && $::env(SPARE_FLOP_PINS) ne ""} {
    set handle [open $report]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set kept {}
    set heading ""
    set spares 0
    foreach line $lines {
      if {![string match " *" $line]} {
        set heading $line
        continue
      }
      if {[held_spare_clock [string trim $line]]} {
        incr spares
        continue
      }
      if {$heading ne ""} { lappend kept $heading; set heading "" }
      lappend kept $line
    }
    set handle [open $report w]
    if {[llength $kept]} { puts $handle [join $kept "\n"] }
    close $handle
    puts "check_setup: $spares clock pins of spare flops held by tie cells left out"
  }
  if {[file size $report] > 0} {
    error "the constraints leave gaps, see $report"
  }
}

proc save_stage {} {
  set base $::env(RESULTS_DIR)/$::env(STAGE)
  write_db $base.odb
  write_def $base.def
}
