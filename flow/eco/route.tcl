# revision 0x02 on the routed top: the patch's connections, and routes for the
# nets that they touch; every other wire stays where the router leaves it
source $::env(ECO_HOOKS)
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -start_incremental
source $::env(ECO_EDITS)

# Every touched net keeps its wires. The router takes off what no longer
# reaches a pin of the net and extends the rest, which kept a net's upper wires
# where destroying them had it routed anew.
set block [ord::get_db_block]
puts "eco: [llength $::eco_touched] nets touched, [llength $::eco_lost] of them lost a pin"

# The patch's wires stay on the lower layers, so that the upper masks are kept.
# A net that keeps wires above them is left free, since a range would route
# those wires again.
set low {}
foreach name $::eco_touched {
  if {$name ni $::eco_upper_wired} { lappend low $name }
}
puts "eco: [llength $low] nets held to $::env(ECO_LAYERS)"
route_hold_layers [get_nets $low] $::env(ECO_LAYERS)
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
puts "eco: wiring faults [route_wiring_faults]"

write_db $::env(ECO_OUT)/nzt_top_eco.odb
write_def $::env(ECO_OUT)/nzt_top_eco.def
