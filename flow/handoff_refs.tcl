source flow/common.tcl

# ONE CORNER
set corner $::env(HANDOFF_CORNER)
set name [string toupper $corner]
read_liberty $::env(STD_LIB_$name)
foreach lib $::env(MACRO_LIBS_$name) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(SDC_FILE)

# REFERENCE ARRIVALS
# The port budgets count from the clock arrival at the reference pin that the SDC's helper picks.
# Its late and early rising-edge arrivals stand in for that pin in the hand-off SDC.
set out [open $::env(HANDOFF_REFS) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference [at_mean_arrival $clock_name]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} { error "at_mean_arrival $clock_name gave no reference pin: $reference" }
  set pin [lindex $reference [expr {$at + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no arrival at [get_full_name $pin]"
  }
  puts $out [format "%s\t%.6f\t%.6f\t%s" $clock_name $late $early [get_full_name $pin]]
  puts [format "handoff: %s %s %s late %.4f early %.4f at %s" $::env(HANDOFF_MODE) $corner $clock_name $late $early [get_full_name $pin]]
}
close $out
