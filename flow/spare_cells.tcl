source flow/common.tcl
read_stage

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set work $::env(RESULTS_DIR)/5_spares
file mkdir $work

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# GEOMETRY
# The plan reads the rows, what blocks them and where every logic cell stands after global placement.
set geometry [open $work/geometry.tsv w]
puts $geometry "dbu [$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
  puts $geometry "[box_line row [$row getBBox]] [[$row getSite] getWidth] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] < 100 && [$blockage getMaxDensity] > 0} continue
  puts $geometry [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { puts $geometry [box_line pin $box] }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { puts $geometry "[box_line region $box] [$region getName]" }
}
set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {PLACED}} {
    puts $geometry [box_line fixed [$inst getBBox]]
    continue
  }
  if {[$master isBlock] || [$master getType] in $physical} continue
  lassign [inst_centre $inst] x y
  puts $geometry "cell $x $y [plain_name $inst] [$master getName]"
}
set masters [list $::env(SPARE_HOLD_TIE)]
foreach {name count} $::env(SPARE_MIX) { lappend masters $name }
foreach name [lsort -unique $masters] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name in the library" }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  puts $geometry "master $name [$master getWidth] [$master getHeight] $inputs [$master getType]"
}
close $geometry

# PLAN
exec python3 flow/spare_plan.py $work/geometry.tsv $work/plan.tsv $reports/5_spares.rpt >@ stdout 2>@ stderr

# CLUSTERS
# Each spare is placed where the plan puts it, FIRM, so that repair, the tree builder and legalization
# leave it there.
set hold_tie [$db findMaster $::env(SPARE_HOLD_TIE)]
set fanout $::env(SPARE_TIE_FANOUT)
set handle [open $work/plan.tsv]
set clusters {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line cluster name master_name x y orient region
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "spares: $name could not be made" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$region ne "-"} {
    set group [$block findGroup $region]
    if {$group eq "NULL"} { error "spares: no group $region" }
    $group addInst $inst
  }
  dict lappend clusters $cluster $inst
}
close $handle

# HOLD TIES
# Every spare input is held low by a tie cell of its own cluster, dealt to the ties in turn, and no output
# is connected. The antenna diodes stay unconnected. The spares and their nets are then dont_touch, so that repair neither
# sizes, removes nor buffers them. A net named as its tie would share its name in the parasitics, where
# sign-off then finds it without any.
set held 0
dict for {cluster insts} $clusters {
  set ties {}
  set inputs {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $::env(SPARE_HOLD_TIE) && [string match *_hold* [$inst getName]]} {
      lappend ties $inst
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  if {[llength $ties] * $fanout < [llength $inputs]} {
    error "spares: cluster $cluster has [llength $ties] hold ties for [llength $inputs] inputs"
  }
  set index 0
  foreach iterm $inputs {
    set tie [lindex $ties [expr {$index % [llength $ties]}]]
    set net [$block findNet [$tie getName]_low]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$tie getName]_low]
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} { $output connect $net }
      }
    }
    $iterm connect $net
    incr index
    incr held
  }
}
global_connect
dict for {cluster insts} $clusters {
  foreach inst $insts {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}
puts "spares: [dict size $clusters] clusters, $held inputs held by tie cells"

save_stage
