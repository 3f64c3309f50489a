# clock wires estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# tree of LVT buffers; every register of the tile is behind a stage's clock
# gate, so each spare flop then joins the nearest leaf and clocks with that stage
source $::env(FLOW_COMMON)/spares.tcl
set spare_flops [spares::detach_flops]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(TILE_CTS_LIMITS)
spares::attach_flops $spare_flops

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
