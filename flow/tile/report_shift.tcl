# placed timing in scan shift at the slow corner
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_net -digits 1 scan_en
