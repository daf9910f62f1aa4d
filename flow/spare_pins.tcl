source flow/common.tcl
read_stage

# PINS
# Every signal pin takes the layer, shape and place that release 1.1's floorplan gave it, since pin
# placement follows the netlist and the patched netlist would move most of the fabric pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(SPARE_PIN_SOURCE)]
set text [read $handle]
close $handle
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "spare pins: no PINS section in $::env(SPARE_PIN_SOURCE)" }

set placed 0
set name ""
foreach line [split $pins "\n"] {
  if {[regexp {^\s*- (\S+) \+ NET} $line -> found]} { set name $found; set shape {} }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape [list $layer $x0 $y0 $x1 $y1]
  }
  if {![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y] || $name eq ""} continue
  if {[llength $shape] != 5} { error "spare pins: $name has no single shape" }
  lassign $shape layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "spare pins: no port $name in the design" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus PLACED
  incr placed
  set name ""
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
}
puts "spare pins: $placed of $signal_ports signal pins placed as in $::env(SPARE_PIN_SOURCE)"
if {$placed != $signal_ports} { error "spare pins: $placed pins placed for $signal_ports signal ports" }

save_stage
