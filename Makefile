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

# continuous integration: the targets side by side, longest first, within CI_CORES cores.
# Targets joined by colons form a chain and run in that order, each on what the one before
# built; a chain that begins with a target of another chain waits for it. The top's own list,
# if its include sets one, follows the tile's.
CI_CORES   ?= $(shell nproc)
CI_TIMEOUT ?= 2400
empty :=
space := $(empty) $(empty)
ci_chain = $(subst $(space),:,$(strip $(1)))

CI_TARGETS = speed-signoff-function-top signoff-function-top \
  $(call ci_chain,synth-tile place-tile check-tile flush-tile equivalence-tile tile-abstract early-tile $(TOP_CI_TARGETS)) \
  $(call ci_chain,$(addprefix speed-,synth-tile place-tile check-tile tile-abstract early-tile \
    synth-top place-top check-top early-top)) \
  signoff-function-tile $(foreach target,$(BENCH_RUNS_TARGETS),bench-runs:$(target)) bench-random-start \
  test-registers-verilator test-registers test-fill-valid-mutant test-vectors check-shared-design

# the derivative nzt_top_tall places synth-top's netlist in its own outline
TALL_CI_TARGETS ?= tall-place-top tall-check-top tall-early-top
CI_TARGETS += $(if $(TALL_CI_TARGETS),$(call ci_chain,synth-top $(TALL_CI_TARGETS)))

# any target of the 1.25 GHz grade, such as speed-place-top
speed-%:
	$(MAKE) --no-print-directory GRADE=1250 $*

# any target of the tall derivative, such as tall-place-top
tall-%:
	$(MAKE) --no-print-directory OUTLINE=tall $*

# a target's cores are those that its include declares as CORES.TARGET, else one
ci_cores = $(or $(CORES.$(1)),$(CORES.$(1:speed-%=%)),$(CORES.$(1:tall-%=%)),1)
ci_job = $(call ci_chain,$(foreach target,$(subst :, ,$(1)),$(target)=$(call ci_cores,$(target))))

.PHONY: ci
ci:
	python3 scripts/ci.py --cores $(CI_CORES) --timeout $(CI_TIMEOUT) --logs build/ci \
	  $(foreach job,$(CI_TARGETS),$(call ci_job,$(job)))

# nzt_top_tall is nzt_top in another outline: its design description may differ in the flow's
# configuration alone
SHARED_DESIGNS ?= design.json designs/nzt_top_tall.json

.PHONY: check-shared-design
check-shared-design:
	python3 scripts/check_shared_design.py $(SHARED_DESIGNS) --may-differ flow.config
