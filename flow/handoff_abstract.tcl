source flow/common.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set work $::env(HANDOFF_WORK)

# ABSTRACT AND NETLISTS
# The abstract gives the outline and the pins. Its obstructions and antenna figures are replaced
# by handoff_lef.py from the pin nets written below.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
write_verilog $work/$::env(DESIGN_TOP).v
write_verilog -include_pwr_gnd $work/$::env(DESIGN_TOP).pg.v

# PIN NETS
# Every shape of each signal port's net, vias taken apart into their layers, and the pins of the
# instances on it in master coordinates with the placement that maps them onto the die.
proc box_line {kind layer box {dx 0} {dy 0}} {
  format "%s\t%s\t%d\t%d\t%d\t%d" $kind $layer \
    [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

set out [open $work/pin_nets.tsv w]
puts $out "units\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out [box_line die - $die]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  incr ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { puts $out [box_line pin [[$box getTechLayer] getName] $box] }
  }

  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        puts $out [box_line wire [[$shape getTechLayer] getName] $shape]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
      set center [$shape getViaXY]
      foreach box [$via getBoxes] {
        puts $out [box_line wire [[$box getTechLayer] getName] $box [lindex $center 0] [lindex $center 1]]
      }
    }
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mterm [$iterm getMTerm]
    set origin [$inst getOrigin]
    puts $out [format "iterm\t%s\t%s\t%s\t%s\t%s\t%d\t%d" [$inst getName] [$master getName] [$mterm getName] \
      [$mterm getIoType] [$inst getOrient] [lindex $origin 0] [lindex $origin 1]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        puts $out [box_line term [[$box getTechLayer] getName] $box]
      }
    }
  }
}
close $out
puts "handoff: abstract, netlists and $ports pin nets of [$block getName] written to $work"
