source flow/common.tcl
source flow/corners.tcl

read_built_stage {slow fast}
set reports $::env(REPORTS_DIR)

# ROUTING RESOURCES
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Congestion is allowed here so that the overflow can be counted and reported before the stage stops.
file delete $reports/8_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/8_congestion.rpt

# HOLD ON ROUTED WIRES
# Wires along their routes add to the memories' clock pins and to the paths into them, so hold is
# repaired again on the global route's parasitics and the moved cells are routed again.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose -report_file_name $reports/8_check_placement.rpt

# REPORTS
estimate_parasitics -global_routing
write_worst_paths $reports/8_global_route
write_timing_summary $reports/8_summary.rpt
report_design_area > $reports/8_area.rpt
set overflow 0
if {[file exists $reports/8_congestion.rpt]} {
  set handle [open $reports/8_congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr overflow }
  }
  close $handle
}
set summary [open $reports/8_summary.rpt a]
puts $summary "congested_gcells $overflow"
close $summary

save_stage

# JUDGEMENT
# Detailed routing starts only from a global route without overflow and with setup in reach.
set setup [worst_slack -max -corner slow]
if {$overflow > 0} {
  error "global route overflows at $overflow gcells, see $reports/8_congestion.rpt"
}
if {$setup < $::env(GRT_SETUP_LIMIT)} {
  error "setup slack is [format %.3f $setup] ns at global route, under the limit of $::env(GRT_SETUP_LIMIT) ns"
}
