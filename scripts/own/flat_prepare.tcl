# top netlist and DEF from its latest database
read_db $::env(TOP_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(FLAT_DIR)/nzt_top.v
write_def $::env(FLAT_DIR)/nzt_top.def

# the top's wires estimated from placement, with the layers of its flow, for any corner without extraction
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
source $::env(TOP_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_DIR)/nzt_top_estimate.spef

# a routed top is extracted here unless its flow has written its own SPEF
if {$::env(TOP_EXTRACT)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLAT_DIR)/nzt_top_extracted.spef
}
