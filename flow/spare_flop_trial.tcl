source flow/common.tcl
source flow/corners.tcl
source flow/gcell_usage.tcl
source flow/eco_states.tcl

set corners {slow typ fast}
read_built_stage $corners
set block [ord::get_db_block]
set work $::env(TRIAL_DIR)
file mkdir $work
set fanout_limit $::env(TRIAL_FANOUT)
set figures [open $work/figures.rpt w]

proc say {text} {
  puts "spare-flop-trial: $text"
  puts $::figures $text
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance to a net's nearest pin
proc net_distance {iterm net} {
  lassign [pin_centre $iterm] x y
  set nearest ""
  foreach peer [$net getITerms] {
    lassign [pin_centre $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc unit_of {inst} {
  return [lindex [split [plain_name $inst] ./] 0]
}

# Clock input of a tree cell
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} { return [$iterm getNet] }
  }
  return NULL
}

# Root port and lowest gate
proc clock_root {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gate] }
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} break
    if {$gate eq "" && [[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)} { set gate $driver }
    set net [clock_input $driver]
    if {$net eq "NULL"} break
  }
  return [list "" $gate]
}

proc is_logic_flop {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] eq $::env(CLOCK_GATE_CELL)} { return 0 }
  return [expr {![string match spare_* [$inst getName]]}]
}

# Rising clock arrival, early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "spare-flop-trial: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Worst slack of the named paths
proc path_slack {side scene args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 4 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "spare-flop-trial: no $side path $args in $scene" }
  return [format %.3f $worst]
}

# Every signal net's wire, opcode by opcode. Lengths alone miss a jog that the router moves along its
# track: in this trial u_sel.u_table._0151_ kept its length, and sign-off counted it as rerouted.
proc wire_paths {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set path {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend path [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set states [$net getName] $path
  }
  return $states
}

# Extraction for every scene
proc extract_all {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
  set worst [dict create]
  foreach scene [sta::scenes] {
    dict set worst [$scene name] [list [worst_slack -max -scene [$scene name]] [worst_slack -min -scene [$scene name]]]
  }
  return $worst
}

# THE SPARE FLOP
# The first free spare flop of the cluster and its free or2, which makes the flop a sticky copy of a
# register of the cluster's unit: D = Q | R. Nothing reads Q, so the change has no function, yet it
# needs a clock, a reset and a data path like a real one.
set cluster [format %02d $::env(TRIAL_CLUSTER)]
set unit ""
set handle [open $::env(TRIAL_PLAN_REPORT)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)\s} $line -> number name] && $number == $::env(TRIAL_CLUSTER)} { set unit $name }
}
close $handle
if {$unit eq "" || $unit eq "top"} { error "spare-flop-trial: cluster $cluster belongs to no unit in $::env(TRIAL_PLAN_REPORT)" }

set flop ""
set gate ""
foreach inst [$block getInsts] {
  if {![string match spare_${cluster}_k* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$output eq "" || [$output getNet] ne "NULL"} continue
  if {$master eq "sg13g2_sdfrbpq_1" && $flop eq ""} { set flop $inst }
  if {$master eq "sg13g2_or2_1" && $gate eq ""} { set gate $inst }
}
if {$flop eq "" || $gate eq ""} { error "spare-flop-trial: cluster $cluster has no free spare flop or or2" }
set clock_pin [$flop findITerm CLK]
say "cluster $cluster of $unit, [$flop getName] with [$gate getName]"

# THE LEAF
# Clock nets whose sinks are all flops of the unit, with one of the unit's clock gates above them.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstDriverInst] eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {![is_logic_flop $sink] || [unit_of $sink] ne $unit} { set sinks 0; break }
    incr sinks
  }
  if {$sinks == 0} continue
  lassign [clock_root $net] root above
  if {$above eq "" || [unit_of $above] ne $unit} continue
  lappend leaves [list [net_distance $clock_pin $net] $net $sinks $root $above]
}
if {![llength $leaves]} { error "spare-flop-trial: $unit has no gated leaf net" }
set leaves [lsort -integer -index 0 $leaves]
set leaf_entry [lindex $leaves 0]
foreach entry $leaves {
  if {[lindex $entry 2] < $fanout_limit} { set leaf_entry $entry; break }
}
lassign [lindex $leaves 0] distance net sinks
say [format "nearest gated leaf of %s: %s, %.1f um, fanout %d" $unit [$net getName] [um $distance] $sinks]
lassign $leaf_entry distance leaf leaf_sinks clock above
say [format "leaf taken: %s of clock %s below %s, %.1f um, fanout %d before and %d after (limit %d)" \
  [$leaf getName] $clock [$above getName] [um $distance] $leaf_sinks [expr {$leaf_sinks + 1}] $fanout_limit]

# RESET AND DATA
# The unit's flops of the same clock, nearest first. The reset is the nearest one's reset net, and the
# data comes from the nearest one's Q, each passed over where the net is already at the fanout limit.
set roots [dict create]
set neighbours {}
lassign [pin_centre $clock_pin] flop_x flop_y
foreach inst [$block getInsts] {
  if {![is_logic_flop $inst] || [unit_of $inst] ne $unit} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $roots [$net getName]]} { dict set roots [$net getName] [lindex [clock_root $net] 0] }
  if {[dict get $roots [$net getName]] ne $clock} continue
  lassign [inst_centre $inst] x y
  lappend neighbours [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $inst]
}
set neighbours [lsort -integer -index 0 $neighbours]
set reset ""
set register ""
foreach entry $neighbours {
  lassign $entry distance inst
  set net [[$inst findITerm RESET_B] getNet]
  if {$reset eq "" && $net ne "NULL" && [load_count $net] < $fanout_limit} { set reset [list $net $inst $distance] }
  set net [[$inst findITerm Q] getNet]
  if {$register eq "" && $net ne "NULL" && [load_count $net] < $fanout_limit} { set register [list $net $inst $distance] }
  if {$reset ne "" && $register ne ""} break
}
if {$reset eq "" || $register eq ""} { error "spare-flop-trial: no reset or register of $unit below the fanout limit" }
lassign [lindex $neighbours 0] distance nearest
set net [[$nearest findITerm RESET_B] getNet]
say [format "nearest flop of %s on %s: %s, %.1f um, reset net %s with fanout %d" $unit $clock [plain_name $nearest] \
  [um $distance] [$net getName] [load_count $net]]
lassign $reset reset_net reset_flop distance
say [format "reset: %s of %s, %.1f um, fanout %d before" [$reset_net getName] [plain_name $reset_flop] [um $distance] \
  [load_count $reset_net]]
lassign $register register_net register_flop distance
say [format "data: D = Q | %s/Q (net %s, %.1f um, fanout %d before)" [plain_name $register_flop] [$register_net getName] \
  [um $distance] [load_count $register_net]]

# TIMING BEFORE
set start_cells [cell_states 0]
set start_wires [wire_paths]
set worst_before [extract_all $work/before.spef]
set leaf_pins [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]
set leaf_before [dict create]
foreach corner $corners {
  dict set leaf_before $corner [lmap pin $leaf_pins { lindex [clock_arrival $pin $corner] 1 }]
}

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# THE CHANGE
# The flop's clock, reset and data pins and both or2 inputs leave their hold ties, whose other loads,
# the flop's scan enable and scan data among them, stay held.
$flop setDoNotTouch 0
$gate setDoNotTouch 0
set touched [dict create]
foreach {inst pin} [list $flop CLK $flop RESET_B $flop D $gate A $gate B] {
  set iterm [$inst findITerm $pin]
  set hold [$iterm getNet]
  $hold setDoNotTouch 0
  $iterm disconnect
  dict set touched [$hold getName] 1
}

proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::touched [$net getName] 1
}
join_net $clock_pin $leaf
join_net [$flop findITerm RESET_B] $reset_net
join_net [$gate findITerm B] $register_net
set q_net [odb::dbNet_create $block spare_flop_trial_q]
join_net [$flop findITerm Q] $q_net
join_net [$gate findITerm A] $q_net
set d_net [odb::dbNet_create $block spare_flop_trial_d]
join_net [$gate findITerm X] $d_net
join_net [$flop findITerm D] $d_net

# A bad input for the judgement: TRIAL_MOVE = 1 moves the flop by one site, which only a change of the
# base layers could do.
if {$::env(TRIAL_MOVE)} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$flop getLocation] x y
  $flop setPlacementStatus PLACED
  $flop setLocation [expr {$x + $site}] $y
  $flop setPlacementStatus FIRM
  say "[$flop getName] moved by one site, as a bad input"
}

# Constraint check, flop now clocked
require_constrained

# ROUTE
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set overflow [judge_route spare-flop-trial]
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]
detailed_route -output_drc $work/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -first_nets $clock_nets -verbose 1
set antennas [check_antennas -report_file $work/antenna.rpt]
set violations 0
if {[file exists $work/route_drc.rpt]} {
  set handle [open $work/route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $handle
}

# CELLS AND WIRES
set changed_cells {}
set end_cells [cell_states 0]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} { lappend changed_cells $name }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} { lappend changed_cells $name }
}
set rerouted {}
set end_wires [wire_paths]
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} { lappend rerouted $name }
}
set moved_clocks [lmap name $rerouted { if {$name ni $clock_nets} continue; set name }]
set other_clocks [lmap name $moved_clocks { if {$name eq [$leaf getName]} continue; set name }]
write_def $work/hstx.def
write_db $work/hstx.odb

# TIMING AFTER
set worst_after [extract_all $work/after.spef]
set flop_name [$flop getName]
foreach corner $corners {
  lassign [clock_arrival [get_pins $flop_name/CLK] $corner] early late
  set before [dict get $leaf_before $corner]
  set after [lmap pin $leaf_pins { lindex [clock_arrival $pin $corner] 1 }]
  set sorted_before [lsort -real $before]
  set sorted_after [lsort -real $after]
  set shift [tcl::mathfunc::max {*}[lmap old $before new $after { expr {$new - $old} }]]
  say [format "%-4s new sink arrival %.3f / %.3f ns (early / late); leaf's other sinks %.3f to %.3f ns before,\
    %.3f to %.3f after, latest moved by %+.3f" $corner $early $late [lindex $sorted_before 0] [lindex $sorted_before end] \
    [lindex $sorted_after 0] [lindex $sorted_after end] $shift]
}
set data_pin [get_pins $flop_name/D]
set register_cell [get_cells [$register_flop getName]]
foreach scene {fast fast_shift slow slow_shift} side {min min max max} check {hold hold setup setup} {
  set from_register [path_slack $side $scene -from $register_cell -to $data_pin]
  set loop [path_slack $side $scene -from [get_cells $flop_name] -to $data_pin]
  set reset [path_slack $side $scene -to [get_pins $flop_name/RESET_B]]
  set into [path_slack $side $scene -to [get_pins [list $flop_name/D $flop_name/RESET_B]]]
  set out [path_slack $side $scene -from [get_cells $flop_name]]
  say [format "%-10s %-5s into the flop %s ns (from the register %s, from its own Q %s, reset %s), out of the flop %s ns" \
    $scene $check $into $from_register $loop $reset $out]
}
foreach scene [dict keys $worst_before] {
  lassign [dict get $worst_before $scene] setup_before hold_before
  lassign [dict get $worst_after $scene] setup_after hold_after
  say [format "%-10s whole layout: setup %.3f to %.3f, hold %.3f to %.3f ns" $scene $setup_before $setup_after \
    $hold_before $hold_after]
}
say "fanout violations [sta::max_fanout_violation_count], slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count]"
say "[llength $changed_cells] cells changed, [llength $rerouted] nets with other wires ([dict size $touched] touched),\
  clock nets moved: [llength $moved_clocks] ([llength $other_clocks] besides the leaf), router violations $violations,\
  antenna violations $antennas, overflow $overflow"
if {[llength $other_clocks]} { say "other clock nets moved: [join $other_clocks { }]" }
close $figures

# JUDGEMENT
# The change must leave every cell as it was and route cleanly. A clock net other than the leaf moving
# is reported, not judged, since the router may move any neighbour's wire.
if {[llength $changed_cells] || $violations || $antennas} {
  puts "spare-flop-trial: cells changed: [lrange $changed_cells 0 9]"
  error "spare-flop-trial: the change was not made in the metal layers alone"
}
puts "spare-flop-trial: PASS"
