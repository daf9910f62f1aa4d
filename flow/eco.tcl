source flow/common.tcl
source flow/corners.tcl

# LIBRARIES
# Sign-off times the standard cells with the platform's Liberty, an older revision than the kit's that
# the stages before read. With the kit's, fast-corner hold on the run-12 layout read 43 ps below
# sign-off's, so this stage takes the platform's. The memories' views are the same in both.
set ::env(STD_LIB_SLOW) $::env(ECO_STD_LIB_SLOW)
set ::env(STD_LIB_FAST) $::env(ECO_STD_LIB_FAST)
read_built_stage {slow fast}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# PARASITICS
# Each corner's file serves both modes of that corner. Every driver of a net with a load must be annotated.
# Unused memory outputs and tie cells that the scan stitch freed drive no net with a load, so they have
# nothing to extract.
proc unloaded_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [lmap term [$net getBTerms] { if {[$term getIoType] ne "OUTPUT"} continue; set term }]]
    set sources {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend sources $iterm }
    }
    if {$loads > 0} continue
    foreach iterm $sources { dict set drivers [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] 1 }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        dict set drivers [plain_name $inst]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  return $drivers
}

# Returns the drivers of loaded nets that have no parasitics.
proc read_corner_parasitics {files} {
  foreach {corner file} $files {
    read_spef -corner $corner $file
    read_spef -corner ${corner}_shift $file
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "eco: cannot read the annotation report:\n$text"
  }
  if {$partial > 0} { error "eco: $partial drivers have only some of their parasitics" }
  set unloaded [unloaded_drivers]
  set listed 0
  set bare {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} continue
    incr listed
    if {![dict exists $unloaded $line]} { lappend bare $line }
  }
  if {$listed != $missing} { error "eco: the annotation report lists $listed of $missing unannotated drivers" }
  puts "eco: [expr {$missing - [llength $bare]}] drivers of unloaded nets and [llength $bare] of loaded nets without parasitics"
  return $bare
}

# MISSES
# For each scene: worst and total negative slack and failing endpoints on each side, and the pins over
# their slew, capacitance and fanout limits. A line of the limit report that is not understood stops the
# stage, because a miss could hide in it.
proc failing_endpoints {side scene label} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max -1e-6] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $pins $pin]} continue
    dict set pins $pin 1
    puts $::failing [format "%s %s %s %.3f %s from %s" $label $scene $side [get_property $end slack] $pin \
      [get_full_name [get_property $end startpoint]]]
  }
  return [dict size $pins]
}

proc limit_misses {scene} {
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
  }
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [string match "Pin *" $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
    if {$kind ne "" && [string match "*(VIOLATED)" $line]} {
      dict incr counts $kind
      continue
    }
    error "eco: unread line in the limit report of $scene: $line"
  }
  return $counts
}

# The limit counts of every scene, which together must agree with the timer's own totals. Where
# FREE_TEST_CONTROLS is 1 they are taken with the test controls free, as sign-off measures them.
proc scene_limit_misses {} {
  set counts [dict create]
  set limits 0
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set misses [limit_misses $scene]
    dict set counts $scene $misses
    incr limits [expr {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout]}]
  }
  set total [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {($total > 0) != ($limits > 0)} {
    error "eco: the timer counts $total limit misses and the scene reports $limits"
  }
  return $counts
}

proc all_limit_misses {} {
  if {$::env(FREE_TEST_CONTROLS)} {
    with_test_controls_free { set counts [scene_limit_misses] }
    return $counts
  }
  return [scene_limit_misses]
}

proc repair_limits {} {
  if {$::env(FREE_TEST_CONTROLS)} {
    with_test_controls_free { repair_design }
  } else {
    repair_design
  }
}

# Every scene's counts are printed and added to the summary.
proc report_misses {label} {
  set all [dict create]
  set limit_counts [all_limit_misses]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set misses [dict get $limit_counts $scene]
    foreach side {max min} {
      dict set misses ${side}_wns [worst_slack -$side -scene $scene]
      dict set misses ${side}_tns [total_negative_slack -$side -scene $scene]
      dict set misses ${side}_ends [failing_endpoints $side $scene $label]
    }
    dict set all $scene $misses
    set line [format "%s %s setup_wns %.3f setup_tns %.3f setup_ends %d hold_wns %.3f hold_tns %.3f hold_ends %d slew %d cap %d fanout %d" \
      $label $scene [dict get $misses max_wns] [dict get $misses max_tns] [dict get $misses max_ends] \
      [dict get $misses min_wns] [dict get $misses min_tns] [dict get $misses min_ends] \
      [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
    puts "eco: $line"
    puts $::summary $line
  }
  return $all
}

# A slack under ::miss_below counts as a miss when the stage decides what to repair. It is 0 on sign-off's
# parasitics and ECO_GUARD after a round, when the stage's view is no longer exact. In the trial,
# sign-off's fresh extraction read hold at the fast corner 11 ps below the stage on a path through
# rerouted nets, and 5 ps below on a path whose own nets had kept their wires beside changed ones.
set miss_below 0

proc any_miss {all kind} {
  dict for {scene misses} $all {
    switch $kind {
      setup { if {[dict get $misses max_wns] < $::miss_below} { return 1 } }
      hold { if {[dict get $misses min_wns] < $::miss_below} { return 1 } }
      limits { if {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0} { return 1 } }
    }
  }
  return 0
}

# REPAIR TARGETS
# Only endpoints that miss are repaired. The others are set aside by false paths while a repair runs,
# and the exceptions are taken back before the timing after the round. Without that, a hold margin pads
# every endpoint under it, most of which sign-off passes as they are. A setup path with no cell between
# its start and end (a memory's read data into its dout_q register) is out of reach of any repair, and
# the repair gives up early when its worst endpoints are such, so those are set aside too.
proc no_cell_between {end} {
  set ends [list [get_property $end startpoint] [get_property $end endpoint]]
  set own [lmap cell [get_cells -quiet -of_objects $ends] { get_full_name $cell }]
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [get_full_name $cell] ni $own} { return 0 }
  }
  return 1
}

# For each mode, the endpoints to set aside, as pin objects, and how many miss out of reach.
proc endpoints_aside {side} {
  set state [dict create]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set mode [sta::scene_mode_name [sta::find_scene $scene]]
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {![dict exists $state $mode $name]} { dict set state $mode $name [list $pin aside] }
      if {[get_property $end slack] >= $::miss_below || [lindex [dict get $state $mode $name] 1] eq "repair"} continue
      if {$side eq "max" && [no_cell_between $end]} {
        dict set state $mode $name [list $pin unreachable]
      } else {
        dict set state $mode $name [list $pin repair]
      }
    }
  }
  set aside [dict create]
  dict for {mode ends} $state {
    set counts [dict create aside 0 unreachable 0 repair 0]
    set pins {}
    dict for {name entry} $ends {
      lassign $entry pin kind
      dict incr counts $kind
      if {$kind ne "repair"} { lappend pins $pin }
    }
    puts [format "eco: %s of mode %s under %.3f ns, %d endpoints to repair, %d with no cell on their path and %d others set aside" \
      [expr {$side eq "max" ? "setup" : "hold"}] $mode $::miss_below [dict get $counts repair] \
      [dict get $counts unreachable] [dict get $counts aside]]
    dict set aside $mode $pins
  }
  return $aside
}

proc repair_aside {side args} {
  set flag [expr {$side eq "max" ? "-setup" : "-hold"}]
  set aside [endpoints_aside $side]
  dict for {mode pins} $aside {
    if {![llength $pins]} continue
    set_mode $mode
    set_false_path $flag -to $pins
  }
  set_mode func
  repair_timing $flag {*}$args
  dict for {mode pins} $aside {
    if {![llength $pins]} continue
    set_mode $mode
    unset_path_exceptions $flag -to $pins
  }
  set_mode func
}

# PORT BUFFERS
# Every port that switches must meet a buffer. Setup repair before the tree can take a port buffer out
# and leave the port on logic: on the compact layout of run 22 it left fab_data[7] on four flops. And an
# input whose pin opens into a fence (FENCED_PORT_BUFFERS) should meet a buffer beside the pin, but hold
# repair had put delay cells in front of some fabric inputs' buffers, or made the buffer a delay cell:
# on run 23's layout fab_data[36] reached its first gate, such a delay cell 54 um away, on Metal2 alone
# and its diode only through Metal3, at an antenna ratio of 116 (make input-antennas). Where
# ECO_PORT_BUFFERS is 1 a port that meets anything but buffers, delay cells outside fences, and its
# antenna diode gets a new PORT_BUFFER in front of those loads, beside its pin and in the pin's fence.
# Clock ports are left to the tree.
#
# An input whose loads lie far from its pin carries that whole wire on the gates at its end: on run 24's
# layout scan_in[7] reached its first buffer 820 um away, at an antenna ratio of 903 of 200 inside the
# block, protected only by the diode at its pin, and eight inputs stood over 100 (make input-antennas).
# Where ECO_PORT_REACH is set, an input with a load (its diode aside) farther than that many microns
# from the pin, centre to centre and along both axes, also gets the buffer beside its pin, so that the
# port's own wire is short and the long wire is driven.
proc load_distance {bterm iterm} {
  set pin [$bterm getBBox]
  set cell [[$iterm getInst] getBBox]
  return [um [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
    abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
}

proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  set fenced [llength [fence_spot $bterm [$master getWidth] [$master getHeight]]]
  set reach [expr {[$bterm getIoType] eq "INPUT" ? $::env(ECO_PORT_REACH) : ""}]
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {$name eq $::env(ANTENNA_DIODE)} continue
    if {$reach ne "" && [load_distance $bterm $iterm] > $reach} { return 1 }
    if {[string match "sg13g2_buf_*" $name]} continue
    if {$fenced || ![string match "sg13g2_dlygate*" $name]} { return 1 }
  }
  return 0
}

proc unbuffered_ports {} {
  return [lmap bterm [[ord::get_db_block] getBTerms] { if {![port_needs_buffer $bterm]} continue; set bterm }]
}

proc buffer_bare_ports {} {
  if {!$::env(ECO_PORT_BUFFERS)} return
  foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} continue
      lappend loads [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    }
    set buffer_name [string map {[ _ ] _} ${name}]_eco_port
    set inserted [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads -buffer_name $buffer_name \
      -net_name ${buffer_name}_net]
    set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} { error "eco: no buffer was put in front of port $name" }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set fenced [expr {$::env(FENCED_PORT_BUFFERS) ne "" && [fence_port_buffer $bterm $buffer]}]
    set where [expr {$fenced ? " in $::env(FENCED_PORT_BUFFERS)" : ""}]
    # A buffer for a far load stands beside its pin, in the pin's fence where there is one: without the
    # fence's group, legalization took the strobe and scan inputs' buffers out of the sequencer's column
    # to 370 um from their pins.
    if {!$fenced && $::env(ECO_PORT_REACH) ne ""} {
      lassign [pin_spot $bterm [[$buffer getMaster] getWidth] [[$buffer getMaster] getHeight]] x y region
      $buffer setLocation $x $y
      if {$region ne ""} {
        [[ord::get_db_block] findGroup [$region getName]] addInst $buffer
        set where " in [$region getName]"
      }
    }
    puts "eco: port $name needs a buffer; [$buffer getName] put in front of [llength $loads] loads$where"
  }
}

proc ports_miss {} {
  return [expr {$::env(ECO_PORT_BUFFERS) && [llength [unbuffered_ports]] > 0}]
}

set summary [open $reports/11_summary.rpt w]
set failing [open $reports/11_failing.rpt w]
if {[llength [read_corner_parasitics [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]]]} {
  error "eco: sign-off's parasitics leave loaded nets bare, so they are not of this layout"
}
set misses [report_misses signoff]
set before $misses

proc write_outputs {} {
  set final $::env(FINAL_DIR)
  file mkdir $final
  write_def $final/$::env(DESIGN_TOP).def
  write_verilog $final/$::env(DESIGN_TOP).v
}

# NOTHING TO CHANGE
# The routed database is copied as it is, so that the final layout is the one that sign-off extracted.
puts "eco: [llength [unbuffered_ports]] ports need a buffer in front of their loads"
if {![any_miss $misses setup] && ![any_miss $misses hold] && ![any_miss $misses limits] && ![ports_miss]} {
  puts "eco: no setup, hold, slew, capacitance or fanout miss in any scene, the routed layout passes unchanged"
  puts $summary "changed 0"
  close $summary
  close $failing
  write_outputs
  file copy -force $::env(STAGE_IN) $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
  file copy -force $::env(STAGE_IN) $::env(RESULTS_DIR)/$::env(STAGE).odb
  write_def $::env(RESULTS_DIR)/$::env(STAGE).def
  exit
}

# CELL STATES
# Master, place, orientation and connections of every cell, to find afterwards what the repairs touched.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName]=[$net getName]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $pins]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set states [$inst getName] [cell_state $inst] }
  return $states
}

# Cells added, resized, moved and removed since the given states, and the nets to route again: all nets
# of such cells, and of a cell that stayed as it was, the old and new net of each pin that changed net.
proc changes_since {before} {
  set changes [dict create added {} resized {} moved {} removed {} nets {}]
  set after [cell_states]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added "$name [lindex $now 0]"
      foreach pin [lindex $now 3] { dict set changes nets [lindex [split $pin =] 1] 1 }
      continue
    }
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 0 2] eq [lrange $now 0 2]} {
      set old [lindex $was 3]
      set new [lindex $now 3]
      foreach pin [concat [lmap pin $old { if {$pin in $new} continue; set pin }] [lmap pin $new { if {$pin in $old} continue; set pin }]] {
        dict set changes nets [lindex [split $pin =] 1] 1
      }
      continue
    }
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes resized "$name [lindex $was 0] [lindex $now 0]"
    } else {
      dict lappend changes moved $name
    }
    foreach pin [concat [lindex $was 3] [lindex $now 3]] { dict set changes nets [lindex [split $pin =] 1] 1 }
  }
  dict for {name was} $before {
    if {[dict exists $after $name]} continue
    dict lappend changes removed "$name [lindex $was 0]"
    foreach pin [lindex $was 3] { dict set changes nets [lindex [split $pin =] 1] 1 }
  }
  return $changes
}

# Length and size of each signal net's wire, to find the nets whose wires the router changed.
proc wire_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set states [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length]"}]
  }
  return $states
}

proc route_detail {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/11_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

# ROUNDS
# A round repairs what misses, legalizes, routes the touched nets again and extracts the new wires with
# the router's extractor and the rules that sign-off uses. Only the nets whose wires changed take those
# values, and the others keep sign-off's. That extraction has one set of wire values for both corners,
# where sign-off scales capacitance for each, and on the whole layout it moved the clock arrivals at the
# fast corner by up to 40 ps against sign-off's. A later round starts from the timing after the one before.
remove_fillers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set routed_states [cell_states]
set rerouted [dict create]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set start [clock seconds]
  set round_states [cell_states]
  set round_wires [wire_states]
  global_route -start_incremental
  buffer_bare_ports
  if {[any_miss $misses limits]} { repair_limits }
  if {[any_miss $misses setup]} { repair_aside max -setup_margin $::env(ECO_SETUP_MARGIN) }
  if {[any_miss $misses hold]} { repair_aside min -hold_margin $::env(ECO_HOLD_MARGIN) }

  # Cells that the repairs left alone are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_states $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $round_states $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fences
  pull_into_fences
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Every net whose pins changed, moved or were resized loses its wires and is routed again. A round that
  # changed nothing ends the rounds.
  set changes [changes_since $round_states]
  if {[dict size [dict get $changes nets]] == 0} {
    puts "eco: round $round changed nothing"
    break
  }
  set nets 0
  foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set rerouted $name 1
    incr nets
  }
  puts "eco: round $round added [llength [dict get $changes added]], resized [llength [dict get $changes resized]],\
    moved [llength [dict get $changes moved]], removed [llength [dict get $changes removed]] cells, $nets nets to route"
  global_route -end_incremental -congestion_report_file $reports/11_congestion.rpt
  file delete $reports/11_route_drc.rpt
  route_detail

  # Long nets routed again can break the antenna ratio. Each round of repair adds diodes and routes again.
  set antennas [check_antennas -report_file $reports/11_antenna.rpt]
  for {set repair 0} {$antennas > 0 && $repair < $::env(ECO_ANTENNA_ROUNDS)} {incr repair} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    route_detail
    set antennas [check_antennas -report_file $reports/11_antenna.rpt]
  }

  # The extraction leaves the database as it is: DEF written before and after it were equal.
  set new_wires {}
  dict for {name wire} [wire_states] {
    if {![dict exists $round_wires $name] || [dict get $round_wires $name] ne $wire} { lappend new_wires $name }
  }
  puts "eco: round $round changed the wires of [llength $new_wires] nets"
  set spef $::env(RESULTS_DIR)/11_eco_round$round.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef -nets $new_wires $spef
  set bare [read_corner_parasitics [list slow $spef fast $spef]]

  # A repair step that was taken back can leave a net without parasitics and with its old wire.
  if {[llength $bare]} {
    set nets [lsort -unique [lmap pin $bare { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
    puts "eco: round $round extracts [llength $nets] more nets whose parasitics the repairs dropped"
    set spef $::env(RESULTS_DIR)/11_eco_round${round}_dropped.spef
    write_spef -nets $nets $spef
    if {[llength [read_corner_parasitics [list slow $spef fast $spef]]]} { error "eco: loaded nets remain without parasitics" }
  }
  set misses [report_misses round$round]
  set miss_below $::env(ECO_GUARD)
  puts "eco: round $round took [expr {[clock seconds] - $start}] s"
  if {![any_miss $misses setup] && ![any_miss $misses hold] && ![any_miss $misses limits] && ![ports_miss]} break
}
close $failing

# BEFORE AND AFTER
dict for {scene was} $before {
  set now [dict get $misses $scene]
  puts [format "eco: %s setup wns %.3f to %.3f, tns %.3f to %.3f, failing %d to %d; hold wns %.3f to %.3f, tns %.3f to %.3f, failing %d to %d" \
    $scene [dict get $was max_wns] [dict get $now max_wns] [dict get $was max_tns] [dict get $now max_tns] \
    [dict get $was max_ends] [dict get $now max_ends] [dict get $was min_wns] [dict get $now min_wns] \
    [dict get $was min_tns] [dict get $now min_tns] [dict get $was min_ends] [dict get $now min_ends]]
}
if {[any_miss $misses setup] || [any_miss $misses hold] || [any_miss $misses limits]} {
  puts "eco: misses or slacks under $miss_below ns remain after the last round, see $reports/11_failing.rpt"
}
if {[ports_miss]} { puts "eco: ports still need a buffer: [lmap bterm [unbuffered_ports] { $bterm getName }]" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/11_check_placement.rpt

# ROUTER REPORT
if {![file exists $reports/11_route_drc.rpt]} { error "eco: the router wrote no report of violations" }
set violations 0
set handle [open $reports/11_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $handle

# CHANGE LIST
# Against the routed layout, fill aside.
set changes [changes_since $routed_states]
foreach kind {added removed} {
  dict set changes $kind [lsearch -all -inline -not [dict get $changes $kind] "FILLER_*"]
}
set list [open $reports/11_changes.rpt w]
foreach kind {added resized moved removed} {
  foreach item [dict get $changes $kind] { puts $list "$kind $item" }
  puts "eco: [llength [dict get $changes $kind]] cells $kind"
  puts $summary "$kind [llength [dict get $changes $kind]]"
}
foreach name [lsort [dict keys $rerouted]] { puts $list "rerouted $name" }
close $list
set masters [dict create]
foreach item [dict get $changes added] { dict incr masters [lindex $item 1] }
dict for {master count} $masters { puts "eco: added $count $master" }
puts "eco: [dict size $rerouted] nets rerouted, router violations $violations, antenna violations $antennas"
puts $summary "rerouted [dict size $rerouted]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
write_worst_paths $reports/11_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical.rpt
if {$violations > 0 || $antennas > 0} {
  error "eco: the route ends with $violations router and $antennas antenna violations"
}

# OUTPUTS
save_stage
write_outputs
write_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
