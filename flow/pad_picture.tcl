# The viewer stays open after a failed command, so every step runs under catch and the script always
# ends the viewer itself.
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # USED SPARES AND REROUTED NETS
  set used {}
  set rerouted {}
  set handle [open $::env(PICTURE_CHANGES)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^used (\S+)} $line -> name]} { lappend used $name }
    if {[regexp {^rerouted (\S+)} $line -> name]} { lappend rerouted $name }
  }
  close $handle
  if {![llength $used]} { error "no used spare in $::env(PICTURE_CHANGES)" }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set cx 0
  set cy 0
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    gui::highlight_inst $name 1
    set box [$inst getBBox]
    set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $used]}]
    set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $used]}]
  }

  # The frame holds the pins of the rerouted nets within 300 um of the spares, so that a net's far loads
  # (net2516 runs on to u_sel) do not shrink the change to a dot.
  set reach [expr {300 * $dbu}]
  set x0 $cx
  set y0 $cy
  set x1 $cx
  set y1 $cy
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    gui::highlight_net $name 4
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {abs([$box xMin] - $cx) + abs([$box yMin] - $cy) > $reach} continue
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }

  # The frame with 20 um all round.
  set margin [expr {20 * $dbu}]
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
  }]
  set width [expr {($x1 - $x0 + 2 * $margin) / double($dbu)}]
  save_image -area $area -resolution [expr {$width / 1600.0}] $::env(PICTURE_OUT)
  puts "picture: [llength $used] used spares and [llength $rerouted] rerouted nets in [format {%.1f x %.1f} $width [expr {($y1 - $y0 + 2 * $margin) / double($dbu)}]] um"
} message]} {
  puts "picture: failed: $message"
  exit 1
}
exit 0
