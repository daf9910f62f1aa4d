source flow/common.tcl
source flow/corners.tcl
source flow/gcell_usage.tcl
source flow/eco_states.tcl

read_built_stage {slow typ fast}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set label pad-eco

# START
# The database must be release 1.3's own: its DEF, written afresh here, must have the recorded sha256
# once the writer's line naming the tool, which release 1.3's final DEF lacks, is taken out.
write_def $::env(RESULTS_DIR)/12_pad_start.def
set handle [open $::env(PAD_START_SHA)]
set expected [string trim [read $handle]]
close $handle
set found [lindex [exec sh -c "grep -v '^# generated-by:' $::env(RESULTS_DIR)/12_pad_start.def | sha256sum"] 0]
if {$found ne $expected} { error "$label: the start database writes a DEF of sha256 $found, not release 1.3's $expected" }
puts "$label: the start database is release 1.3's ($found)"

# TIMING
# Every corner in both modes, from the router's extractor with sign-off's rules.
proc time_corners {label spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow typ fast} {
    read_spef -corner $corner $spef
    read_spef -corner ${corner}_shift $spef
  }
  set figures [dict create]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    dict set figures $scene [list $setup $hold]
    puts [format "pad-eco: %s %s setup %.3f hold %.3f" $label $scene $setup $hold]
  }
  return $figures
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
}

set start_cells [cell_states 0]
set start_wires [wire_states]
set timing_before [time_corners before $::env(RESULTS_DIR)/12_pad_before.spef]
set electrical_before [electrical_count]

# PATCH AND SPARES
# The patch's cells, in file order, take the spares that the finder chose for its request lines, in the
# same order and of the same kinds.
proc words_of {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text ne ""} { lappend lines $text }
  }
  close $handle
  return $lines
}

set patch_cells {}
set patch_pins [dict create]
set moves {}
foreach line [words_of $::env(PAD_PATCH)] {
  switch -- [lindex $line 0] {
    cell { lappend patch_cells [lrange $line 1 2] }
    pin { dict lappend patch_pins [lindex $line 1] [lrange $line 2 3] }
    move { lappend moves [lrange $line 1 2] }
    default { error "$label: cannot read '$line' in $::env(PAD_PATCH)" }
  }
}
set chosen [lmap line [words_of $::env(PAD_SPARES)] { lrange $line 1 2 }]
if {[llength $chosen] != [llength $patch_cells]} {
  error "$label: [llength $patch_cells] patch cells but [llength $chosen] spares chosen"
}
set spare_of [dict create]
foreach cell $patch_cells pick $chosen {
  lassign $cell name kind
  lassign $pick picked_kind spare
  if {$kind ne $picked_kind} { error "$label: $name is a $kind, but the finder chose a $picked_kind ($spare)" }
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $kind} { error "$label: no spare $spare of kind $kind" }
  dict set spare_of $name $inst
  puts "$label: $name is $spare ($kind)"
}

proc pin_net {reference} {
  set block [ord::get_db_block]
  if {[string match "net:*" $reference]} {
    set name [string range $reference 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }
  set split [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "pad-eco: no cell for $reference" }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pad-eco: $reference has no net" }
  return [$iterm getNet]
}

proc cluster_of {name} {
  if {![regexp {^spare_(\d+)_} $name -> cluster]} { error "pad-eco: $name is no spare" }
  return $cluster
}

# THE CHANGE
# Every net that gains or loses a pin is touched and routed again. A spare's input that the patch leaves
# unused stays on its own cluster's tie.
global_route -start_incremental
set touched [dict create]
set targets [dict create]
dict for {name pins} $patch_pins {
  foreach item $pins {
    lassign $item pin reference
    dict set targets $name/$pin [pin_net $reference]
  }
}
foreach move $moves {
  lassign $move reference target
  dict set targets move/$reference [pin_net $target]
}

dict for {name inst} $spare_of {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $targets $name/$pin]} {
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        set driver [[lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0] getInst]
        if {[cluster_of [$driver getName]] ne [cluster_of [$inst getName]]} {
          error "$label: $name/$pin stays on a tie of another cluster"
        }
      }
      continue
    }
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      dict set touched [$net getName] 1
      $iterm disconnect
    }
    set target [dict get $targets $name/$pin]
    $iterm connect $target
    dict set touched [$target getName] 1
  }
}
foreach move $moves {
  lassign $move reference target
  set split [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $targets move/$reference]
  $inst setDoNotTouch $kept
}
dict for {name inst} $spare_of { $inst setDoNotTouch 1 }
puts "$label: [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"

# A bad input for the judgement: PAD_MOVE = 1 moves the first spare by one site, which only a change of
# the base layers could do.
if {[info exists ::env(PAD_MOVE)] && $::env(PAD_MOVE)} {
  set inst [dict get $spare_of [lindex $patch_cells 0 0]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
  $inst setPlacementStatus FIRM
  puts "$label: [$inst getName] moved by one site, as a bad input"
}

# ROUTE
set length_before [dict create]
foreach name [dict keys $touched] {
  dict set length_before $name [wire_length [$block findNet $name]]
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
write_gcell_usage $reports/12_gcells
set overflow [judge_route $label]

set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
proc route_detail {} {
  file delete $::env(REPORTS_DIR)/12_route_drc.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/12_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -first_nets $::clock_nets -verbose 1
}
route_detail

# ANTENNAS
# A new wire that breaks the antenna ratio gets a free diode of the cluster that serves the change,
# joined by wire alone, and the net is routed again.
proc antenna_nets {report} {
  set nets [dict create]
  set net ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} { dict set nets $net {} }
    if {$net ne "" && [regexp {^\s*Pin:?\s+(\S+)/\S+} $line -> inst]} { dict lappend nets $net $inst }
  }
  close $handle
  return $nets
}
set antennas [check_antennas -report_file $reports/12_antenna.rpt]
set diodes {}
for {set round 0} {$antennas > 0 && $round < 2} {incr round} {
  set nets [antenna_nets $reports/12_antenna.rpt]
  if {![dict size $nets]} { error "$label: $antennas antenna violations, but no net named in the report" }
  global_route -start_incremental
  dict for {name pins} $nets {
    # The free spare diode nearest the first pin that breaks the ratio, of any cluster.
    set anchor [expr {[llength $pins] ? [$block findInst [lindex $pins 0]] : [[lindex [[$block findNet $name] getITerms] 0] getInst]}]
    lassign [inst_centre $anchor] ax ay
    set diode ""
    set best 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(ANTENNA_DIODE) || ![string match spare_*_k* [$inst getName]]} continue
      if {[[$inst findITerm A] getNet] ne "NULL" || [$inst getName] in $diodes} continue
      lassign [inst_centre $inst] dx dy
      set distance [expr {abs($dx - $ax) + abs($dy - $ay)}]
      if {$diode eq "" || $distance < $best} { set diode $inst; set best $distance }
    }
    if {$diode eq ""} { error "$label: no free spare diode is left for $name" }
    $diode setDoNotTouch 0
    [$diode findITerm A] connect [$block findNet $name]
    $diode setDoNotTouch 1
    lappend diodes [$diode getName]
    dict set touched $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "$label: [$diode getName] guards $name"
  }
  global_route -end_incremental
  route_detail
  set antennas [check_antennas -report_file $reports/12_antenna.rpt]
}

# A bad input for the clock judgement: PAD_TOUCH_CLOCK = 1 takes the wire off the flag register's clock
# leaf net once the change is routed. Routed again with the change, the leaf came back exactly as it was.
if {[info exists ::env(PAD_TOUCH_CLOCK)] && $::env(PAD_TOUCH_CLOCK)} {
  set leaf [[[$block findInst {u_in.flags_q[1]$_DFF_PP0_}] findITerm CLK] getNet]
  odb::dbWire_destroy [$leaf getWire]
  puts "$label: the wire of clock net [$leaf getName] taken off, as a bad input"
}

if {![file exists $reports/12_route_drc.rpt]} { error "$label: the router wrote no report of violations" }
set violations 0
set handle [open $reports/12_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle

# CHANGES
# Against release 1.3's layout: every cell keeps its master, place and orientation, and the nets whose
# wires differ are listed.
set end_cells [cell_states 0]
set changed_cells {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} { lappend changed_cells $name }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} { lappend changed_cells $name }
}
set end_wires [wire_states]
set rerouted {}
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} { lappend rerouted $name }
}
set moved_clocks [lsort [lmap name $rerouted { if {$name ni $clock_nets} continue; set name }]]
set list [open $reports/12_changes.rpt w]
dict for {name inst} $spare_of { puts $list "used [$inst getName] [[$inst getMaster] getName] $name" }
foreach name $diodes { puts $list "used $name $::env(ANTENNA_DIODE) diode" }
foreach name [lsort $changed_cells] { puts $list "changed $name" }
foreach name [lsort $rerouted] {
  set note [expr {[dict exists $touched $name] ? "" : " (not touched)"}]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : [dict get $start_wires $name]}]
  puts $list [format "rerouted %s%s wire %s to %.1f um" $name $note $before [wire_length [$block findNet $name]]]
}
close $list
set untouched [llength [lmap name $rerouted { if {[dict exists $touched $name]} continue; set name }]]
puts "$label: [llength $changed_cells] cells changed, [llength $rerouted] nets with other wires ($untouched not touched),\
  [llength $moved_clocks] clock nets moved, router violations $violations, antenna violations $antennas"

# A change of the base layers or of a clock wire stops the stage before the layout is timed.
if {[llength $changed_cells]} {
  error "$label: [llength $changed_cells] cells were added, removed, moved or resized: [lrange [lsort $changed_cells] 0 9]"
}
if {[llength $moved_clocks]} {
  error "$label: the router moved the wires of [llength $moved_clocks] clock nets: [join $moved_clocks {, }]"
}

# TIMING AFTER
set timing_after [time_corners after $::env(RESULTS_DIR)/12_pad_after.spef]
set electrical_after [electrical_count]
puts "$label: slew, load and fanout violations $electrical_before before, $electrical_after after"

# The paths through the patch, at the slow corner for setup and the fast corner for hold.
set paths [open $reports/12_pad_paths.rpt w]
foreach cell $patch_cells {
  set inst [dict get $spare_of [lindex $cell 0]]
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set pin [$inst getName]/[[$output getMTerm] getName]
  foreach {delay scene} {max slow min fast max slow_shift min fast_shift} {
    with_output_to_variable text { report_checks -through [get_pins $pin] -path_delay $delay -corner $scene -format full -digits 3 }
    puts $paths "THROUGH $pin $delay $scene\n$text"
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { error "$label: no path through $pin at $scene ($delay)" }
    puts "$label: through $pin $delay $scene slack $slack"
  }
}
close $paths
set summary [open $reports/12_summary.rpt w]
foreach scene [dict keys $timing_before] {
  lassign [dict get $timing_before $scene] setup_before hold_before
  lassign [dict get $timing_after $scene] setup_after hold_after
  set line [format "%s setup %.3f to %.3f hold %.3f to %.3f" $scene $setup_before $setup_after $hold_before $hold_after]
  puts "$label: $line"
  puts $summary $line
}
puts $summary "cells_changed [llength $changed_cells]"
puts $summary "rerouted [llength $rerouted]"
puts $summary "touched [dict size $touched]"
puts $summary "overflow $overflow"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "electrical_before $electrical_before"
puts $summary "electrical_after $electrical_after"
close $summary
write_worst_paths $reports/12_pad
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.rpt

# JUDGEMENT
if {$violations > 0 || $antennas > 0} { error "$label: the route ends with $violations router and $antennas antenna violations" }
if {$electrical_after > $electrical_before} { error "$label: slew, load or fanout violations rose from $electrical_before to $electrical_after" }
if {[llength $rerouted] > $::env(PAD_REROUTE_LIMIT)} {
  error "$label: [llength $rerouted] nets were rerouted, over the plan's $::env(PAD_REROUTE_LIMIT)"
}
set misses {}
dict for {scene figures} $timing_after {
  lassign $figures setup hold
  if {$setup < 0 || $hold < 0} { lappend misses $scene }
}
if {[llength $misses]} { error "$label: setup or hold misses in [join $misses {, }]" }

# OUTPUTS
set list [open $::env(RESULTS_DIR)/12_pad_used.txt w]
foreach cell $patch_cells {
  lassign $cell name kind
  puts $list "[[dict get $spare_of $name] getName] $name ($kind), release 1.4 pad packet"
}
foreach name $diodes { puts $list "$name antenna diode, release 1.4 pad packet" }
close $list
save_stage
file mkdir $::env(FINAL_DIR)
write_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_TOP).v
write_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
puts "$label: PASS"
