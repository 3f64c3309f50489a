# the tall outline: nzt_top's settings with the differences below, by stage
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan: the tall plan, its regions and row cuts
export TOP_OUTLINE        = tall
export TOP_REGIONS_TCL    = $(TOP_FLOW_DIR)regions_tall.tcl

# spare groups in the tall plan's areas
export POST_TAPCELL_TCL   = $(TOP_FLOW_DIR)spares_tall.tcl

# pins by interface and edge; release 1.2's pin table is nzt_top's alone
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)pins_tall.tcl
export TOP_PIN_TABLE      =

# routed clock step: the port registers stand up to 400 um apart, and the tree
# left them 45 ps apart on the first cut, so those more than 15 ps from the
# mean move to another leaf (25 ps in nzt_top)
export TOP_PORT_WINDOW = 15

# The quad input's 919 registers stand behind one gate in the west column, and
# that branch came 12 to 30 ps late on the mean with no leaf within reach that
# made it up (run tall-05), so a late gate may take its clock nearer the root.
export TOP_GATES_UP = 1

# The core grid's M5 straps 0.432 um west of nzt_top's, so that every pin
# channel between two SRAMs holds two pairs of them between its rows' ends.
# With the offset of 2.7 um the channel between planes 2 and 3 held one pair,
# and a cluster of clock and repair buffers at its foot dropped 3.1% on VDD
# against the top's 2.5% (run tall-08).
export TOP_GRID_M5_OFFSET = 2.268

# a row of one site under a tile at each height that the cuts leave without a row
export POST_PDN_TCL = $(TOP_FLOW_DIR)rows_tall.tcl

# The release layout is the third draw of global placement, the best of three
# (run tall-07): on the default draw the port registers stood 49.9 ps apart, on
# the second the fill port had 0.5 ps of setup.
export GLOBAL_PLACEMENT_ARGS ?= -random_seed 3

# The slew ECO reads the scan enable's nets too: held at 0 in function, their
# slews went unseen, and sign-off read 365 ps against 320 on 18 of its pins
# across the tall die (run tall-06).
export TOP_ECO_SCAN_SLEWS = 1

# Leaves legalized far from their registers beside the cut rows move to them
# after the tree: an APB spare's leaf stood 60 um away in a row channel, with
# 65 ps of clock slew at TT against 60 (run tall-07).
export TOP_LEAVES_AT_SINKS = 30
