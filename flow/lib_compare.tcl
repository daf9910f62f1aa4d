source flow/common.tcl
source flow/corners.tcl

# LIBRARIES
set ::env(STD_LIB_SLOW) $::env(COMPARE_LIB_SLOW)
set ::env(STD_LIB_FAST) $::env(COMPARE_LIB_FAST)
read_built_stage {slow fast}

# PARASITICS
foreach {corner file} [list slow $::env(COMPARE_SPEF_SLOW) fast $::env(COMPARE_SPEF_FAST)] {
  read_spef -corner $corner $file
  read_spef -corner ${corner}_shift $file
}

# SLACK
foreach scene {slow fast slow_shift fast_shift} {
  puts [format "libraries: %s %s setup %.3f hold %.3f" $::env(COMPARE_NAME) $scene \
    [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}
