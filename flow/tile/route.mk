# clock tree from the hook; the flow's own call only keeps it
export PRE_CTS_TCL            = $(TILE_FLOW)/cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/cts_repair.tcl
export CTS_ARGS               = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ROOT_BUF           = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW           = 25

# repair margins, in ps
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# routing
export DETAILED_ROUTE_END_ITERATION = 64
