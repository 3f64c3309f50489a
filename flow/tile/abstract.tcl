# one corner a session, so that no view takes another corner's clock-to-output
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the routed tile is extracted and timed through its own tree, the placed one on estimates with an ideal clock
if {$::env(ABSTRACT_FROM) eq "routed"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ROUTED_SPEF)
    read_spef $::env(ROUTED_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(ABSTRACT_SDC)
    estimate_parasitics -placement
}
puts "abstract of the $::env(ABSTRACT_FROM) tile at the $::env(ABSTRACT_CORNER) corner"

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nzt_tile_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
