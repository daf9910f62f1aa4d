set_thread_count $::env(THREADS)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names as the RTL spells them, without the escapes that bus brackets get in the database.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The macro that a memory wrapper holds, found by its instance path and LEF class.
proc wrapper_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[plain_name $inst] in [list $wrapper.u_ram $wrapper/u_ram]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro under $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

# Instances whose hierarchical name starts with a unit's name.
proc unit_insts {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string first $unit. $name] == 0 || [string first $unit/ $name] == 0} { lappend found $inst }
  }
  return $found
}

# A unit's cells for its fence, less the first-level clock gates and the parts that are placed freely.
proc fenced_insts {unit excluded free} {
  set found {}
  foreach inst [unit_insts $unit] {
    if {$inst in $excluded} continue
    set name [plain_name $inst]
    set placed_freely 0
    foreach part $free {
      if {[string first $part. $name] == 0 || [string first $part/ $name] == 0} { set placed_freely 1 }
    }
    if {!$placed_freely} { lappend found $inst }
  }
  return $found
}

proc read_libraries {} {
  read_liberty $::env(STD_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
}

# Stages after the floorplan start from the saved database.
proc read_stage {} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Mission mode is named, so that shift mode can be added beside it later without replacing it.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  source $::env(RC_FILE)
}

# A gap in the constraints stops the stage.
proc require_constrained {} {
  set report $::env(REPORTS_DIR)/$::env(STAGE)_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    error "the constraints leave gaps, see $report"
  }
}

proc save_stage {} {
  set base $::env(RESULTS_DIR)/$::env(STAGE)
  write_db $base.odb
  write_def $base.def
}
