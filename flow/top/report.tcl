# placed timing at the slow corner, and the placed layout as DEF
read_db $::env(TOP_RESULTS)/3_place.odb
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "worst setup slack [format %.1f [worst_slack -max]] ps"
puts "worst hold slack [format %.1f [worst_slack -min]] ps"
puts "total negative slack [format %.1f [total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# broadcast: stage R registers into the tiles
report_checks -path_delay max -to [get_pins u_tile*/in_planes*] -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins u_tile*/in_prim_plane*] -group_path_count 2 -digits 1

# stall: stall copies into clock-gate enables and readies
report_checks -path_delay max -through [get_pins -hierarchical *stall*] -to [get_pins -hierarchical *u_icg/ENA] -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_ports {quad_ready fill_ready}] -group_path_count 2 -digits 1
report_checks -path_delay max -to [get_pins u_tile*/stall] -group_path_count 2 -digits 1

report_design_area
if {[info exists ::env(TOP_DEF)]} { write_def $::env(TOP_DEF) }
