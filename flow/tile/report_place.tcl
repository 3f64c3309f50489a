# placed timing at the slow corner, and the layout as DEF and Verilog for the checks
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 200 -format end -digits 1
# worst endpoint of each pipeline stage
foreach {stage pattern} $::env(STAGE_REGISTERS) {
    set pins [get_pins -quiet -of_objects [get_cells -hierarchical -quiet $pattern] -filter "name == D"]
    puts "stage $stage: [llength $pins] registers"
    if {[llength $pins]} {
        report_checks -to $pins -path_delay max -format end -digits 1
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
with_output_to_variable findings {check_setup -verbose}
set findings [string trim $findings]
puts "check_setup: [expr {$findings eq {} ? {clean} : {findings}}]"
if {$findings ne ""} {
    puts $findings
}
report_design_area

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
