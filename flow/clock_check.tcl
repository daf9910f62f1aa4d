source flow/common.tcl
source flow/corners.tcl

set corners {slow typ fast}
read_corner_libraries $corners
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints

# PARASITICS
# A routed clock is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
set wire [[$block findNet clk] getWire]
if {$wire ne "NULL" && $wire ne ""} { set routed 1 }
if {$routed} {
  set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# SINKS
# Flops and memories end the tree and count for skew. Clock gate inputs count for insertion only,
# because each stands a gate delay and a local tree ahead of its own registers. Spare flops held by tie
# cells are clocked by nothing and are left out.
set leaves [all_registers -clock_pins]
if {[info exists ::env(SPARE_FLOP_PINS)] && $::env(SPARE_FLOP_PINS) ne ""} {
  set leaves [lmap pin $leaves { if {[held_spare_clock [get_full_name $pin]]} continue; set pin }]
}
set gate_inputs {}
foreach gate [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend gate_inputs $pin }
  }
}
if {![llength $leaves] || ![llength $gate_inputs]} { error "no clock sinks found" }

# ARRIVALS
# The rising edge's early and late arrival at each sink, derates included.
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set failures 0
set lines [list [format "%-6s %-8s %6s %9s %9s %9s %9s  %s" corner clock sinks early_ns late_ns insert_ns skew_ns verdict]]
foreach corner $corners {
  set late [dict create]
  set middle [dict create]
  foreach kind {leaf gate} pins [list $leaves $gate_inputs] {
    foreach pin $pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early arrival]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
      }
      dict lappend late $clock [list $arrival [get_full_name $pin]]
      if {$kind eq "leaf"} { dict lappend middle $clock [expr {($early + $arrival) / 2}] }
    }
  }
  foreach clock {clk fab_clk} {
    if {![dict exists $middle $clock]} { error "$clock reaches no register in $corner" }
    set ranked [lsort -real -index 0 [dict get $late $clock]]
    lassign [lindex $ranked end] insertion worst
    set spread [lsort -real [dict get $middle $clock]]
    set skew [expr {[lindex $spread end] - [lindex $spread 0]}]
    set verdict pass
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    lappend lines [format "%-6s %-8s %6d %9.3f %9.3f %9.3f %9.3f  %s (latest %s)" $corner $clock [llength $ranked] \
      [lindex $spread 0] [lindex $spread end] $insertion $skew $verdict $worst]
  }
}
lappend lines "limits: insertion $insertion_limit ns (late), skew $skew_limit ns (mid-point spread over flops and memories)"
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failures} {
  puts "clock check: $failures corner and clock pairs over the limits"
  exit 1
}
