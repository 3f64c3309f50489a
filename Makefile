THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: synth-tile place-tile

include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/eco/eco.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/respin.mk
include signoff/signoff.mk
include signoff/own.mk
include tb/own_tests.mk

# continuous integration; the top's own list, if its include sets one, runs after the tile's
CI_TARGETS = signoff-function-top signoff-function-tile bench-random-start test-vectors test-registers \
  test-registers-verilator test-sram-writes test-sram-writes-verilator test-fill-valid-mutant synth-tile place-tile check-tile flush-tile equivalence-tile tile-abstract early-tile $(TOP_CI_TARGETS)

.PHONY: ci
ci:
	bash scripts/ci.sh $(CI_TARGETS)
