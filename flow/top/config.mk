export DESIGN_NAME        = nzt_top
export DESIGN_NICKNAME    = nzt_top
export PLATFORM           = asap7

TOP_FLOW_DIR             := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW_DIR
TOP_ROOT                 := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_GRADE_SUFFIX         := $(if $(GRADE),_$(GRADE))
TOP_BUILD                ?= $(TOP_ROOT)/build/top$(TOP_GRADE_SUFFIX)
TOP_TILE_LEF             ?= $(TOP_ROOT)/build/tile$(TOP_GRADE_SUFFIX)/abstract/nzt_tile.lef
TOP_TILE_LIB             ?= $(TOP_ROOT)/build/tile$(TOP_GRADE_SUFFIX)/abstract/nzt_tile_slow.lib

# inputs
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/nzt_top.v
export SDC_FILE            = $(TOP_ROOT)/constraints/nzt_top$(TOP_GRADE_SUFFIX)_func.sdc
export WORK_HOME           = $(TOP_BUILD)/flow

# cells: LVT first for flops and clock buffers, SLVT for repair, RVT only for
# the ports' driving cell, which the constraints name
export ASAP7_USE_VT        = LVT SLVT RVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(TOP_TILE_LEF) \
                             $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS     = $(TOP_TILE_LIB) \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# floorplan
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macros.tcl
export TOP_REGIONS_TCL     = $(TOP_FLOW_DIR)regions.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW_DIR)pdn.tcl
export TOP_GRID_M5_OFFSET ?= 2.7

# spare groups on a lattice that leaves no point of an area farther than
# SPARE_DISTANCE from a group, and the revision ties beside one in the APB region
include $(TOP_ROOT)/flow/common/spares.mk
export SPARE_CELLS SPARE_PATTERN SPARE_DISTANCE
export POST_TAPCELL_TCL    = $(TOP_FLOW_DIR)spares.tcl
export SPARE_CLOCK_PORT    = clk
export SPARE_REPORT        = $(TOP_BUILD)/flow/reports/asap7/nzt_top/base/spares.txt
export REVISION_CELLS      = u_apb_regs.u_port.u_revision.u_bit*

# placement
# pins follow a first placement, and the chains follow both, ahead of the second
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)pins.tcl
export TOP_PIN_TABLE      = $(TOP_FLOW_DIR)pin_places.txt
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl

# No buffers on the ports: the quad port's settled just east of stage I's
# region, so that each quad bit crossed the region's edge twice and the strip
# overflowed there. The repairs still buffer a port net that breaks a limit.
export DONT_BUFFER_PORTS    = 1
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY       = 0.55
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)wire_rc.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# scan: flops become SDFH twins, reset synchronizers stay plain
export FLOW_COMMON         = $(TOP_ROOT)/flow/common
export SCAN_ENABLE_PORT    = scan_en
export SCAN_ENABLE_PIN     = SE
export SCAN_IN_PORT        = scan_in
export SCAN_OUT_PORT       = scan_out
export SCAN_IN_PIN         = SI
export SCAN_OUT_PIN        = QN
export SCAN_SWAP_CELLS     = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                             DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                             DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE        = u_reset_sync.* *.u_apb_reset_sync.*
export SCAN_MAX_LENGTH     = 1500
export SCAN_BAND_UM        = 5.4
export SCAN_REPORT         = $(TOP_BUILD)/flow/reports/asap7/nzt_top/base/scan_chains.txt
export SCAN_HOLD_CORNERS   = slow fast
# A chain's first and last flops are the registers of its scan ports, which
# port skew holds near the mean arrival. The gather's data registers are
# clocked late on purpose, and the fill parser's stand in the SRAM channels at
# the ends of the tree's longest branches.
export SCAN_END_EXCLUDE    = *_sync.meta_q* u_gather.* u_fill_parser.*

export SKIP_REPORT_METRICS = 1

# two corners from here on: setup at SS, hold at FF; the SRAMs have one view
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(ADDITIONAL_LIBS))

# clock tree from the hook, then the repairs on the constraints read again
export TOP_FUNC_SDC        = $(TOP_ROOT)/constraints/nzt_top$(TOP_GRADE_SUFFIX)_func.sdc
# estimates that foretell extraction: none, from the tree on (cts), or in every
# stage (all), by the hook in tools/ (run top-19: not used)
export TOP_FORECAST       ?= none
export ESTIMATE_HOOKS     ?= $(TOP_ROOT)/tools/estimate_hooks.tcl
export PRE_CTS_TCL         = $(TOP_FLOW_DIR)cts.tcl
export POST_CTS_TCL        = $(TOP_FLOW_DIR)cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# port registers later than the mean clock arrival by this many ps get a clock
# buffer of their own, which adds about this many ps to the net that feeds it
export TOP_PORT_OFFSET     = 10
export TOP_PORT_STAGE      = 30
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF        = BUFx12_ASAP7_75t_L

# hold repair after the tree on its estimated clock (1), or on the routed wires
# alone (0), where the ECO after detailed routing repairs hold in any case
export TOP_TREE_HOLD      ?= 1

# repair margins, in ps
export HOLD_SLACK_MARGIN   = 5
export SETUP_SLACK_MARGIN  = 15
export TNS_END_PERCENT     = 100

# routing on M2 to M7, trunks of the tree from M4
export MIN_CLK_ROUTING_LAYER = M4

# The repairs after global route buffered 25,511 of 34,021 nets (35,555 cells)
# for edges and wire lengths that no limit of the constraints or libraries
# asks for, and the routes then overflowed. Timing is repaired after the tree
# and checked again on the routed wires.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 64

# The last slew and hold misses, as sign-off reads them on routed wires, are
# mended by an ECO right after detailed routing. Its clock step works on the
# extracted arrivals, which the tree's estimates miss by up to 20 ps a branch
# (run top-19). Port registers more than TOP_PORT_WINDOW ps from the mean move
# to a leaf within TOP_PORT_REACH um, which holds port skew 10 ps inside its
# limit of 44.4 ps with room for the reroute. The gather's delayed data gate is
# brought to its target offset, and each tile's flops, at its pin's arrival plus
# the tile's mean insertion at SS in flat timing (160.5 ps in run full-13, where
# the tile alone reads 165.8 ps), to the mean; a tile early by more than
# TOP_TILE_BUFFER_BELOW ps with no later leaf near gets a buffer ahead of its
# pin, which adds about 30 ps. The tile's TOP_TILE_FLOPS flops weigh in the
# mean of both levels, from which the hold repair then times the inputs.
export TOP_PORT_WINDOW    ?= 25
export TOP_PORT_REACH     ?= 25
# a late gate whose port registers no leaf brings back may take its clock nearer the root (1)
export TOP_GATES_UP       ?= 0
# a leaf more than this many um from its registers' centre moves there after the tree (0: none)
export TOP_LEAVES_AT_SINKS ?= 0
export TOP_CLOCK_TARGETS  ?= gather_skew_0* 15
# buffers ahead of the gather's data gate, which the tiles' out_valid enables
export TOP_GATHER_SKEW_STAGES ?= 2
# clock gates placed at the centre of their registers before the tree
export TOP_GATES_AT_SINKS ?=
export TOP_TILE_INSERTION ?= 160.5
export TOP_TILE_BUFFER_BELOW ?= 15
export TOP_TILE_FLOPS     ?= 1684
# setup slack, in ps, that the same ECO aims for on the routed wires by sizing
# and threshold swaps alone: the top's aim of +69.2 ps with room for sign-off
export TOP_ROUTED_SETUP_MARGIN ?= 85
# the slew ECO also reads the scan enable's nets, with scan_en left free (1)
export TOP_ECO_SCAN_SLEWS ?= 0
# The routed hold repair pads every end under its margin and also keeps slack
# in hand at ends that meet it (all), or pads only the ends under the margin
# (missed), by the hook in tools/. On layout c5 the first padded and slowed
# some 4,000 cells where three ends were under the margin (run top-22).
export TOP_ROUTED_HOLD_ENDS ?= all
export REPAIR_HOOKS       ?= $(TOP_ROOT)/tools/repair_hooks.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)eco.tcl

# final report and GDS: the tiles' own GDS; the fakerams ship none
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)final_rc.tcl
export ADDITIONAL_GDS      = $(TOP_ROOT)/build/tile$(TOP_GRADE_SUFFIX)/final/nzt_tile.gds
export GDS_ALLOW_EMPTY     = fakeram.*
