source flow/common.tcl
source flow/corners.tcl

read_built_stage {slow fast}
set reports $::env(REPORTS_DIR)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/10_check_placement.rpt

# EXTRACTION
set spef $::env(RESULTS_DIR)/10_finish.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# REPORTS
write_worst_paths $reports/10_finish
write_timing_summary $reports/10_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
report_design_area > $reports/10_area.rpt

save_stage
