# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_COMMON)/scan_reorder.tcl

# setup at SS and hold at FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
