# LIBRARIES AND NETLIST
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }

# CONSTRAINTS
# The project's SDC needs its mode and a built tree. The hand-off copies ignore both.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PORT SLACK
set out [open $::env(CHECK_OUT) w]
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
  puts $out [format "%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts "handoff-check: [llength $ports] ports timed"

# POWER
if {$::env(CHECK_SAIF) ne ""} {
  read_saif -scope $::env(CHECK_TOP) $::env(CHECK_SAIF)
  report_power -digits 6
  report_activity_annotation

  # A pin on no net (a spare diode's) has no activity to annotate, so such pins are counted apart.
  with_output_to_variable text { report_activity_annotation -report_unannotated }
  set open_pins 0
  set listed 0
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    incr listed
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} { incr open_pins }
  }
  puts "unannotated_listed $listed"
  puts "unannotated_open $open_pins"
}
