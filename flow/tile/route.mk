# clock tree from the hook, within the skew bound that the make call passes
export PRE_CTS_TCL            = $(TILE_FLOW)/cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ROOT_BUF           = BUFx12_ASAP7_75t_L

# repair margins, in ps
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 40
export TNS_END_PERCENT    = 100

# routing
export DETAILED_ROUTE_END_ITERATION = 64
