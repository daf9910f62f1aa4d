source flow/common.tcl

# TOP WITH THE BLOCK AS A MACRO
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_TOP_DEF)
set block [ord::get_db_block]
set work $::env(CHECK_WORK)

# PINS OF THE PLACED MACRO
set macro [$block findInst u_block]
if {$macro eq "NULL" || $macro eq ""} { error "the top has no u_block" }
if {![[$macro getMaster] isBlock]} { error "u_block is not a block macro" }
set out [open $work/placed_pins.tsv w]
set transform [$macro getTransform]
set shapes 0
foreach mterm [[$macro getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$mterm getName] [[$box getTechLayer] getName] \
        [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
      incr shapes
    }
  }
}
close $out
puts "handoff-check: [llength [[$macro getMaster] getMTerms]] pins and $shapes pin shapes on the placed macro"

# ROUTING TO THE BLOCK'S PINS
source $::env(TRACKS_FILE)
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $work/top_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
puts "handoff-check: detailed route of [llength [$block getNets]] nets left $violations violations"

# ANTENNAS
# The block's pins carry its gate, diffusion and metal areas, which the check adds to the top's wires.
check_antennas -report_file $work/top_antenna.rpt -verbose
puts "handoff-check: antenna violations [ant::antenna_violation_count]"
write_def $work/chip_routed.def
