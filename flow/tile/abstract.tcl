# one corner a session, so that no view takes another corner's clock-to-output
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nzt_tile_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
