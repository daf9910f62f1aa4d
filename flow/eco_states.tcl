# CELL AND WIRE STATES
# Master, place and orientation of every cell, with its connections unless asked not to, and each signal
# net's wire, for comparing a layout before and after an ECO.
proc cell_states {{connections 1}} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {!$connections} break
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $pins]]
  }
  return $states
}

proc wire_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set states [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire length]"}]
  }
  return $states
}

# TIMING
# The router's extractor with sign-off's rules gives one set of wire values for both corners. An ECO is
# judged on the change of slack between the start and the end, both timed so, and sign-off times the
# result with its own extraction afterwards.
proc time_layout {label spef prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
    read_spef -corner ${corner}_shift $spef
  }
  set figures [dict create]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    dict set figures $scene [list $setup $hold]
    puts [format "%s: %s %s setup %.3f hold %.3f" $prefix $label $scene $setup $hold]
  }
  return $figures
}
