THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: synth-tile place-tile

include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
