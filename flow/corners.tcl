# Libraries of several corners, each with the memories' views of the same corner.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(STD_LIB_$name)
    foreach lib $::env(MACRO_LIBS_$name) { read_liberty -corner $corner $lib }
  }
}

# Stages behind the clock tree read the SDC with the tree built, so that port budgets follow it.
proc read_built_stage {corners} {
  read_corner_libraries $corners
  read_db $::env(STAGE_IN)
  set ::clock_tree_built 1
  read_constraints
  add_shift_mode $corners
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Shift mode is timed beside mission mode once the tree is built, so that hold repair also covers the
# chains and the synchronizers' first stages, which the tester's one clock times across both trees.
# Its scenes take the corner's name with _shift appended.
proc add_shift_mode {corners} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc -mode shift $::env(SDC_FILE)
  set ::env(SIGNOFF_MODE) func
  foreach corner $corners {
    set name [string toupper $corner]
    define_scene ${corner}_shift -mode shift -liberty [concat $::env(STD_LIB_$name) $::env(MACRO_LIBS_$name)]
  }
}

proc write_timing_summary {file} {
  set summary [open $file w]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts $summary [format "%s setup_worst_slack_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "%s setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%s hold_worst_slack_ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "%s hold_tns_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
  }
  close $summary
}

# Setup paths at the slow corner in mission mode, hold paths in every scene.
proc write_worst_paths {prefix} {
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_setup_paths.rpt
  set hold [open ${prefix}_hold_paths.rpt w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $hold "SCENE $scene"
    with_output_to_variable text {
      report_checks -path_delay min -corner $scene -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3
    }
    puts $hold $text
  }
  close $hold
}

# TEST CONTROLS
# Both modes hold scan_en and scan_mode constant (the constraints' test controls: 0 in func, 1 in shift),
# so the timer gives their nets no transition and repair never sees their slew or load. Sign-off's
# electrical check measures them all the same: on the compact layout of run 22 a synthesis buffer drove
# seven clock gates' SCE pins over 2,100 um at 2.85 ns against the limit of 2.51. The body runs with the
# controls free in both modes, which are held again afterwards.
proc with_test_controls_free {body} {
  set ports [get_ports $::env(CONSTANT_PORTS)]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $ports
  }
  set_mode func
  set code [catch {uplevel 1 $body} result options]
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $ports
  }
  set_mode func
  return -options $options $result
}
