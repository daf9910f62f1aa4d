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
}
