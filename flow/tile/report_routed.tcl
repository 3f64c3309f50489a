# routed timing at one corner and in one mode, on extracted wires
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
read_spef $::env(ROUTED_SPEF)

# budgets from the mean arrival of the tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# insertion and skew at the flops, each midway between early and late arrival as for the port budgets
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend latencies [expr {($early + $late) / 2.0}]
    }
}
set latencies [lsort -real $latencies]
puts [format "clock sinks %d, insertion min %.1f mean %.1f max %.1f, spread %.1f" [llength $latencies] \
    [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies end] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts [format "mean clock arrival %.1f" [mean_clock_arrival clk]]
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
