source flow/common.tcl
source flow/corners.tcl

read_corner_libraries {slow fast}
read_db $::env(STAGE_IN)
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
require_constrained

# PORT BUFFERS
# Every port that switches must meet a buffer. The test controls are constant in mission mode, which
# buffer_ports leaves out, so they get theirs by hand, kept from later repairs by dont_touch.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
foreach port $::env(CONSTANT_PORTS) {
  set_dont_touch [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $port -buffer_name ${port}_port -net_name ${port}_port]
}

# Legalization keeps a cell out of a fence unless it belongs to the fence's group. The buffers of the
# inputs whose pins open into a fence (FENCED_PORT_BUFFERS) therefore join that group and start beside
# their pins, since outside it they landed up to 660 um from their pins.
if {$::env(FENCED_PORT_BUFFERS) ne ""} {
  set joined 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} continue
    incr joined [fence_port_buffer $bterm $buffer]
  }
  puts "port buffers joined to $::env(FENCED_PORT_BUFFERS): $joined"
}
join_fences
pull_into_fences
detailed_placement

# CLOCK GATES
# The gates stay as the RTL places them: the tree neither copies nor resizes them.
set gates [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
set_dont_touch $gates

# CLOCK TREE
# The builder spends skew on slack up to its bound. At 0.4 ns it left 0.63 ns between registers and
# 2.66 ns of insertion at the slow corner, so the bound is 0.2 ns. No buffer distance is given,
# because 200 um made the insertion 4.6 ns.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
report_cts -out_file $::env(REPORTS_DIR)/7_cts_tree.rpt
pull_into_fences

# BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_constraints
add_shift_mode {slow fast}
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired in both modes at both corners.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_fences
pull_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/7_check_placement.rpt

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
write_worst_paths $reports/7_cts
write_timing_summary $reports/7_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
report_design_area > $reports/7_area.rpt

save_stage
