source flow/common.tcl
read_stage
require_constrained

# CLOCK GATES
# The clock gates that the RTL places stay where global placement put them, between their enable logic
# and their registers, and repair may neither resize nor remove them.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} { set_dont_touch $gates }

# ELECTRICAL REPAIR
# Slew, capacitance and fanout repair also builds the buffer tree of scan_en. A variant may cap the
# length of an unbuffered wire (REPAIR_MAX_WIRE, um).
set wire_limit {}
if {[info exists ::env(REPAIR_MAX_WIRE)] && $::env(REPAIR_MAX_WIRE) ne ""} {
  set wire_limit [list -max_wire_length $::env(REPAIR_MAX_WIRE)]
}
estimate_parasitics -placement
repair_design {*}$wire_limit
join_fences
pull_into_fences
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design {*}$wire_limit
join_fences
pull_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_check_placement.rpt

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
set summary [open $reports/6_summary.rpt w]
puts $summary [format "setup_worst_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_worst_slack_ns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary
report_design_area
report_design_area > $reports/6_area.rpt

# ROUTING ESTIMATE
# A global route with overflow allowed tells whether the placement will route. Its report lists each
# overflowing gcell and is written only when there is one.
# The report of an earlier run would be counted, so it goes first.
file delete -force $reports/6_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/6_congestion.rpt
set overflow 0
if {[file exists $reports/6_congestion.rpt]} {
  set handle [open $reports/6_congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr overflow }
  }
  close $handle
}
set summary [open $reports/6_summary.rpt a]
puts $summary "congested_gcells $overflow"
close $summary

# READ REGISTERS
# Read data leaves a memory late in the cycle, so each wrapper's dout_q registers are reported with their
# worst setup slack and their distance from the macro pin that drives them, through buffers if any.
proc pin_place {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc macro_source {term} {
  for {set hop 0} {$hop < 4} {incr hop} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach peer [$net getITerms] { if {[$peer isOutputSignal]} { set driver $peer } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return $driver }
    set term [$inst findITerm A]
    if {$term eq "NULL"} { return "" }
  }
  return ""
}

set block [ord::get_db_block]
set report [open $reports/6_dout.rpt w]
puts $report [format "%-8s %9s %9s %9s %9s" wrapper registers slack_ns mean_um max_um]
foreach wrapper [concat $::env(TTI_SOUTH) $::env(TTI_NORTH) $::env(STAGING) $::env(WINDOW)] {
  set worst inf
  set total 0.0
  set farthest 0.0
  set count 0
  foreach pin [get_pins -hierarchical $wrapper.dout_q*/D] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set data [$inst findITerm D]
    set source [macro_source $data]
    if {$source eq ""} { error "[$inst getName] is not fed by a macro pin" }
    lassign [pin_place $data] x0 y0
    lassign [pin_place $source] x1 y1
    set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
  if {!$count} { error "$wrapper has no dout_q registers" }
  puts $report [format "%-8s %9d %9.3f %9.1f %9.1f" $wrapper $count $worst [expr {$total / $count}] $farthest]
}
close $report

save_stage
write_verilog $::env(RESULTS_DIR)/6_place.v
