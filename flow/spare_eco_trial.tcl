source flow/common.tcl
source flow/corners.tcl
source flow/gcell_usage.tcl
source flow/eco_states.tcl

read_built_stage {slow fast}
set block [ord::get_db_block]
set work $::env(TRIAL_DIR)
file mkdir $work

set start_cells [cell_states 0]
set start_wires [wire_states]
set timing_before [time_layout before $work/before.spef spare-eco-trial]

# THE CHANGE
# Two free spare inverters of the cluster nearest the load go in series ahead of its pin, a change of
# no function that needs every step of a real one: cut the spares' ties, join them, route.
set load_name $::env(TRIAL_LOAD)
set load_pin $::env(TRIAL_PIN)
set load [$block findInst $load_name]
if {$load eq "NULL"} { error "spare-eco-trial: no cell $load_name" }
set load_term [$load findITerm $load_pin]
if {$load_term eq "NULL" || [$load_term getNet] eq "NULL"} { error "spare-eco-trial: $load_name/$load_pin has no net" }
lassign [inst_centre $load] load_x load_y

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_k\d+$} [$inst getName] -> cluster]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
  dict lappend clusters $cluster $inst
}
set best ""
dict for {cluster insts} $clusters {
  if {[llength $insts] < 2} continue
  lassign [inst_centre [lindex $insts 0]] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster [lrange $insts 0 1]] }
}
if {$best eq ""} { error "spare-eco-trial: no cluster with two free inverters" }
lassign $best distance cluster spares
lassign $spares first second
puts [format "spare-eco-trial: %s and %s of cluster %s, %.1f um from %s" [$first getName] [$second getName] $cluster \
  [um $distance] $load_name]

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
set old_net [$load_term getNet]
dict set touched [$old_net getName] 1
foreach spare $spares {
  $spare setDoNotTouch 0
  set input [$spare findITerm A]
  set hold [$input getNet]
  $hold setDoNotTouch 0
  $input disconnect
  dict set touched [$hold getName] 1
}
set kept [$load isDoNotTouch]
$load setDoNotTouch 0
$load_term disconnect
[$first findITerm A] connect $old_net
set middle [odb::dbNet_create $block spare_trial_middle]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set out [odb::dbNet_create $block spare_trial_out]
[$second findITerm Y] connect $out
$load_term connect $out
$load setDoNotTouch $kept
dict set touched spare_trial_middle 1
dict set touched spare_trial_out 1

# A bad input for the judgement: TRIAL_MOVE = 1 moves the second spare by one site, which only a change
# of the base layers could do.
if {[info exists ::env(TRIAL_MOVE)] && $::env(TRIAL_MOVE)} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$second getLocation] x y
  $second setPlacementStatus PLACED
  $second setLocation [expr {$x + $site}] $y
  $second setPlacementStatus FIRM
  puts "spare-eco-trial: [$second getName] moved by one site, as a bad input"
}

# ROUTE
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set overflow [judge_route spare-eco-trial]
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

# JUDGEMENT
# No cell may be added, removed, moved, turned or resized, and no clock wire may move.
set changed_cells {}
set end_cells [cell_states 0]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} { lappend changed_cells $name }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} { lappend changed_cells $name }
}
set rerouted {}
set end_wires [wire_states]
dict for {name wire} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire} { lappend rerouted $name }
}
set moved_clocks [lmap name $rerouted { if {$name ni $clock_nets} continue; set name }]
set timing_after [time_layout after $work/after.spef spare-eco-trial]
foreach scene [dict keys $timing_before] {
  lassign [dict get $timing_before $scene] setup_before hold_before
  lassign [dict get $timing_after $scene] setup_after hold_after
  puts [format "spare-eco-trial: %s setup %.3f to %.3f hold %.3f to %.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts "spare-eco-trial: [llength $changed_cells] cells changed, [llength $rerouted] nets with other wires\
  ([dict size $touched] touched), [llength $moved_clocks] clock nets moved, router violations $violations,\
  antenna violations $antennas, overflow $overflow"
write_def $work/hstx.def
if {[llength $changed_cells] || [llength $moved_clocks] || $violations || $antennas} {
  error "spare-eco-trial: the change was not made in the metal layers alone"
}
puts "spare-eco-trial: PASS"
