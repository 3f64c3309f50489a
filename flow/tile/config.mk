TILE_FLOW    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_BUILD   := $(abspath $(or $(realpath $(PROJECT_ROOT)/build),$(PROJECT_ROOT)/build))/tile$(GRADE_SUFFIX)

export DESIGN_NAME     = nzt_tile
export DESIGN_NICKNAME = nzt_tile
export PLATFORM        = asap7
export WORK_HOME       = $(TILE_BUILD)/flow

# netlist from synthesis at the slow corner
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/nzt_tile.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/nzt_tile_flow.sdc
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

# outline from the scan-swapped cell area (tile.mk writes it)
include $(TILE_BUILD)/floorplan/size.mk

# routing stays on M1 to M6, which leaves M7 over the tile to the top
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# pins
export PIN_H_LAYERS   = M4
export PIN_V_LAYERS   = M3 M5
export PIN_ARGS       = -exclude left:* -exclude right:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks
export IO_PLACER_H    = $(PIN_H_LAYERS)
export IO_PLACER_V    = $(PIN_V_LAYERS)
export PLACE_PINS_ARGS = $(PIN_ARGS)

# hooks
export FLOW_COMMON           = $(PROJECT_ROOT)/flow/common
export TAPCELL_TCL           = $(TILE_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL      = $(TILE_FLOW)/spares.tcl
export PDN_TCL               = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL    = $(TILE_FLOW)/floorplan.tcl
export PIN_CONSTRAINTS       = $(TILE_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL  = $(PIN_CONSTRAINTS)
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/place.tcl

# scan
export SCAN_SWAP_CELLS  = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SCAN_CELLS       = SDFHx1_ASAP7_75t_L
export SCAN_EXCLUDE     = *reset_sync*
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN  = SE
export SCAN_IN_PIN      = SI
export SCAN_OUT_PIN     = QN
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CLOCK       = clk
export SCAN_CHAINS      = 2
export SCAN_MAX_LENGTH  = 1500
export SCAN_BAND_UM     = 2.7
export SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_L A Y
export SCAN_REPORT      = $(TILE_BUILD)/flow/scan_chains.txt
export SCAN_HOLD_CORNERS = slow fast

# spare groups on a lattice of five by five, for their share of the cell area
include $(PROJECT_ROOT)/flow/common/spares.mk
export SPARE_CELLS SPARE_PATTERN
export SPARE_CLOCK_PORT  = clk
export SPARE_GRID        = 5 5
export SPARE_REPORT      = $(TILE_BUILD)/flow/spares.txt

# clock tree of LVT buffers, for the stages after placement
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# placement
export PLACE_DENSITY       = 0.64
export SKIP_REPORT_METRICS = 1

# two corners from here on: setup at SS, hold at FF
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# flow constraints leave scan_en free, so that shift paths get hold repair
export TILE_FUNC_SDC   = $(PROJECT_ROOT)/constraints/nzt_tile$(GRADE_SUFFIX)_func.sdc
export TILE_FLOW_SDC   = $(SDC_FILE)

# stages after placement, kept apart so that their changes leave the placement standing
include $(TILE_FLOW)/route.mk
