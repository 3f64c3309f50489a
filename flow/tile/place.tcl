# chains by location once the flops are placed
source $::env(FLOW_COMMON)/scan_stitch.tcl
global_connect
estimate_parasitics -placement
