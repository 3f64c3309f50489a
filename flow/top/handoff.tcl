# hand-off views of the routed top, one corner and one mode a session: a timing
# model and, at the slow corner, the abstract LEF; or the constraints written out
# with every value resolved, for a session that reads the full SDC
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "hand-off session: $::env(HANDOFF_KIND) at the $::env(HANDOFF_CORNER) corner"

if {$::env(HANDOFF_KIND) eq "model"} {
  # the model's arcs count from the clk pin, so the source latency is zero
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name nzt_top_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)
  if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  }
} else {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
}
