# scan twins before placement, so that the placer sees their size
source $::env(FLOW_COMMON)/scan_swap.tcl
