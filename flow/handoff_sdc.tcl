# The SDC runs here in plain Tcl. Object queries come back as text, every other SDC command is
# written out as it is called, and the helper's reference pins become their measured arrivals.
if {$argc != 7} { puts stderr "usage: tclsh handoff_sdc.tcl SDC MODE CORNER REFS OUT handoff|model PROVENANCE"; exit 2 }
namespace eval ::handoff {
  variable lines {} used {} clock_ports {} tokens {} references {} split {}
}
lassign $argv ::handoff::sdc_file ::handoff::mode ::handoff::corner ::handoff::refs_file ::handoff::out_file \
  ::handoff::variant ::handoff::provenance
if {$::handoff::variant ni {handoff model}} { puts stderr "handoff_sdc: unknown variant $::handoff::variant"; exit 2 }

# REFERENCES
set handle [open $::handoff::refs_file]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] clock late early pin
  dict set ::handoff::references $clock [dict create late $late early $early pin $pin]
}
close $handle
if {![dict size $::handoff::references]} { puts stderr "handoff_sdc: $::handoff::refs_file holds no reference"; exit 1 }

# OUTPUT
proc ::handoff::emit {line} { lappend ::handoff::lines $line }

proc ::handoff::quote {arguments} {
  set words {}
  foreach argument $arguments {
    if {[dict exists $::handoff::tokens $argument]} { lappend words $argument } else { lappend words [list $argument] }
  }
  return [join $words " "]
}

# OBJECT QUERIES
proc ::handoff::query {kind arguments} {
  if {$kind eq "get_clocks" && [dict size $::handoff::split]} { set arguments [::handoff::with_split $arguments] }
  set token "\[[concat $kind [quote $arguments]]\]"
  dict set ::handoff::tokens $token [dict create kind $kind patterns [lsearch -all -inline -not $arguments -*]]
  return $token
}
foreach kind {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  proc $kind {args} "::handoff::query $kind \$args"
}

# HELPER OF THE SIGN-OFF COMMAND
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} { error "handoff_sdc: the SDC sources $path, which the hand-off copy can't carry" }
}
proc at_mean_arrival {clock} {
  if {![dict exists $::handoff::references $clock]} { error "handoff_sdc: no reference arrival for $clock" }
  dict set ::handoff::used $clock 1
  return [list -clock $clock -reference_pin @$clock]
}

# PORT DELAYS
# The timer takes a reference pin's late arrival for -max and its early arrival for -min, on inputs
# and outputs alike. Input delays add that arrival, output delays take it off.
proc ::handoff::port_delay {command arguments} {
  set options {}
  set positional {}
  set reference ""
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { lappend options -clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min { lappend sides $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { lappend options $word } else { lappend positional $word }
      }
    }
  }
  if {$reference eq ""} { emit "$command [quote $arguments]"; return }
  if {[llength $positional] != 2} { error "handoff_sdc: cannot read $command $arguments" }
  lassign $positional delay objects
  set clock [string range $reference 1 end]
  if {![llength $sides]} { set sides {-max -min} }
  foreach side $sides {
    set arrival [dict get $::handoff::references $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    emit "$command [quote $options] $side [format %.4f $value] $objects"
  }
}
proc set_input_delay {args} { ::handoff::port_delay set_input_delay $args }
proc set_output_delay {args} { ::handoff::port_delay set_output_delay $args }

# CLOCKS AND DRIVERS
# For the timing models, a clock on several ports becomes one clock a port, each with the waveform
# and uncertainty of the first. With one clock on both pins (mode shift), the model relates every arc
# to the first pin and gives the other pin's registers the latency of the whole clock, about 0.42 ns
# too pessimistic at the slow corner.
proc create_clock {args} {
  set ports {}
  set position -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set argument [lindex $args $index]
    if {[dict exists $::handoff::tokens $argument]} {
      set patterns [dict get $::handoff::tokens $argument patterns]
      lappend ::handoff::clock_ports {*}$patterns
      set ports [concat {*}$patterns]
      set position $index
    }
  }
  set name_at [expr {[lsearch -exact $args -name] + 1}]
  if {$::handoff::variant ne "model" || [llength $ports] < 2 || $name_at == 0} {
    ::handoff::emit "create_clock [::handoff::quote $args]"
    return
  }
  set name [lindex $args $name_at]
  foreach port $ports {
    set words [lreplace $args $position $position [::handoff::query get_ports [list $port]]]
    if {$port ne [lindex $ports 0]} {
      if {![regexp {^\w+$} $port]} { error "handoff_sdc: no clock can be named after the port pattern $port" }
      set words [lreplace $words $name_at $name_at $port]
      dict lappend ::handoff::split $name $port
    }
    ::handoff::emit "create_clock [::handoff::quote $words]"
  }
}

proc ::handoff::with_split {arguments} {
  set result {}
  foreach argument $arguments {
    if {[string match -* $argument]} { lappend result $argument; continue }
    set names {}
    foreach name $argument {
      lappend names $name
      if {[dict exists $::handoff::split $name]} { lappend names {*}[dict get $::handoff::split $name] }
    }
    lappend result [expr {[llength $names] == 1 ? [lindex $names 0] : $names}]
  }
  return $result
}
# The timing models are written without a driver on the clock ports, because the model would
# count that driver's delay into every arc.
proc set_driving_cell {args} {
  set objects [lindex $args end]
  if {$::handoff::variant eq "model" && [dict exists $::handoff::tokens $objects]} {
    set patterns [dict get $::handoff::tokens $objects patterns]
    if {[dict get $::handoff::tokens $objects kind] eq "get_ports" && [llength $patterns]} {
      set others [lmap pattern $patterns { if {$pattern in $::handoff::clock_ports} continue; set pattern }]
      if {![llength $others]} return
      if {[llength $others] != [llength $patterns]} { error "handoff_sdc: $objects mixes clock and other ports" }
    }
  }
  ::handoff::emit "set_driving_cell [::handoff::quote $args]"
}

# EVERY OTHER COMMAND
proc unknown {command args} {
  if {![string match {set_*} $command] && ![string match {create_*} $command]} {
    error "handoff_sdc: unexpected command $command"
  }
  ::handoff::emit "$command [::handoff::quote $args]"
}

# RUN
set ::env(SIGNOFF_MODE) $::handoff::mode
set ::clock_tree_built 1
set handle [open $::handoff::sdc_file]
set ::handoff::text [read $handle]
close $handle
if {[catch {uplevel #0 $::handoff::text} message]} { puts stderr "handoff_sdc: $message"; exit 1 }
if {![dict size $::handoff::used]} { puts stderr "handoff_sdc: the SDC asked for no reference"; exit 1 }

# WRITE
set handle [open $::handoff::out_file w]
puts $handle "# hstx, mode $::handoff::mode, corner $::handoff::corner: generated by make handoff (flow/handoff_sdc.tcl)"
puts $handle "# from [file tail $::handoff::sdc_file]. Do not edit."
if {$::handoff::variant eq "model"} { puts $handle "# For the timing model: no driving cell on the clock ports." }
dict for {clock ports} $::handoff::split {
  puts $handle "# For the timing model: each port of $clock has a clock of its own, added as [join $ports {, }]."
}
puts $handle "#"
puts $handle "# Port delays count from the mean clock arrival at the registers. Each budget carries the arrival"
puts $handle "# at the reference pin below, measured on $::handoff::provenance."
puts $handle [format "#   %-8s %8s %8s  %s" clock "late" "early" "reference pin"]
dict for {clock reference} $::handoff::references {
  if {![dict exists $::handoff::used $clock]} continue
  puts $handle [format "#   %-8s %8.4f %8.4f  %s" $clock [dict get $reference late] [dict get $reference early] [dict get $reference pin]]
}
puts $handle ""
puts $handle [join $::handoff::lines \n]
puts $handle ""
puts $handle "# CLOCK TREE"
puts $handle "# The clock tree is built, so the clocks are propagated."
puts $handle {set_propagated_clock [all_clocks]}
close $handle
