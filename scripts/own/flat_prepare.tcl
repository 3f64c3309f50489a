# top netlist and DEF from its latest database
read_db $::env(TOP_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(FLAT_DIR)/nzt_top.v
write_def $::env(FLAT_DIR)/nzt_top.def

# the top's wires estimated from placement, with the layers of its flow, for any corner without extraction
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
source $::env(TOP_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_DIR)/nzt_top_estimate.spef
