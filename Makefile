THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow

# speed grade: empty for 1.125 GHz, 1250 for the 1.25 GHz grade's own levels and build folders
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# outline of the top: empty for nzt_top's, tall for the derivative nzt_top_tall
OUTLINE ?=
OUTLINE_SUFFIX := $(if $(OUTLINE),_$(OUTLINE))
TOP_LEVEL := nzt_top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)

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
  test-registers-verilator test-sram-writes test-sram-writes-verilator test-fill-valid-mutant test-gather-valid test-gather-valid-mutant test-reset-edges-mutant test-release-counts synth-tile place-tile check-tile flush-tile equivalence-tile tile-abstract early-tile $(TOP_CI_TARGETS)

# the 1.25 GHz grade: the top's RTL checks, since its gather differs, and both levels' early sign-off
SPEED_CI_TARGETS = $(addprefix speed-,signoff-function-top synth-tile place-tile check-tile tile-abstract early-tile \
  synth-top place-top check-top early-top)
CI_TARGETS += $(SPEED_CI_TARGETS)

# any target of the 1.25 GHz grade, such as speed-place-top
speed-%:
	$(MAKE) --no-print-directory GRADE=1250 $*

# any target of the tall derivative, such as tall-place-top
tall-%:
	$(MAKE) --no-print-directory OUTLINE=tall $*

.PHONY: ci
ci:
	bash scripts/ci.sh $(CI_TARGETS)

# nzt_top_tall is nzt_top in another outline: its design description may differ in the flow's
# configuration alone
SHARED_DESIGNS ?= design.json designs/nzt_top_tall.json

.PHONY: check-shared-design
check-shared-design:
	python3 scripts/check_shared_design.py $(SHARED_DESIGNS) --may-differ flow.config
