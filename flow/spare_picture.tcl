# The viewer stays open after a failed command, so every step runs under catch and the script always
# ends the viewer itself.
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SPARE CLUSTERS
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]]} continue
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
  if {!$spares} { error "no spare cell in $::env(PICTURE_DEF)" }

  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  save_image -area $area -resolution 1.6 $::env(PICTURE_OUT)
  puts "picture: $spares spare cells on the whole die"
} message]} {
  puts "picture: failed: $message"
  exit 1
}
exit 0
