SIGNOFF_CORES ?= 4
CORES.signoff-function-top = $(SIGNOFF_CORES)
CORES.signoff-function-tile = $(SIGNOFF_CORES)

.PHONY: signoff-function-top signoff-function-tile signoff-tile signoff-top signoff-eco signoff-bench-eco \
  signoff-function-eco

# rtl checks of both levels: lock, design description, bench, coverage and mutants
signoff-function-top:
	signoff run signoff/nzt_top$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-top$(GRADE_SUFFIX)

signoff-function-tile:
	signoff run signoff/nzt_tile$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-tile$(GRADE_SUFFIX)

# the metal-only change: lock, design description and bench on the patched copy for
# CI, and with coverage and mutants for a whole run
signoff-bench-eco: eco-sources
	signoff run signoff/nzt_top_eco.toml --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out build/signoff/bench-eco

signoff-function-eco: eco-sources
	signoff run signoff/nzt_top_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-eco

# whole runs, tile first since the top's levels check reads its report
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv, --release judges the release bars
SIGNOFF_ARGS ?=

signoff-tile:
	signoff run signoff/nzt_tile$(GRADE_SUFFIX).toml -j 8 $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/$(TOP_LEVEL).toml -j 8 $(SIGNOFF_ARGS)

signoff-eco:
	signoff run signoff/nzt_top_eco.toml -j 8 $(SIGNOFF_ARGS)

# every level from the sources to GDS, the sign-off of both levels, the own checks
# and the hand-off. The tile's views come from a make of their own, since the routed
# database that they are written from is looked for when make reads its files.
# A metal-only change (make eco, signoff-eco, own-checks-eco) is not part of it.
.PHONY: signoff tile-release-check
ifeq ($(OUTLINE),)
signoff:
	$(MAKE) synth-tile place-tile route-tile
	$(MAKE) tile-abstract
	grep -q "abstract of the routed tile" $(TILE_ABSTRACT)/slow.log
	$(MAKE) synth-top place-top route-top report-routed-top
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) own-checks
	$(MAKE) handoff
else
# A derivative outline takes the tile as its grade's make signoff left it,
# which must be release 2.0's tile (run full-21) with its passing sign-off.
signoff: tile-release-check
	$(MAKE) synth-top place-top route-top report-routed-top report-budgets-top
	$(MAKE) signoff-top
	$(MAKE) own-checks
	$(MAKE) handoff
endif

tile-release-check:
	sha256sum -c signoff/tile_release.sha256
	python3 -c "import json, sys; report = json.load(open('build/signoff/nzt_tile/report.json')); \
	  print('tile sign-off', report['verdict']); sys.exit(report['verdict'] != 'PASS')"

# further draws of the top's sampled DRC windows on the routed top, each in its own
# folder; DRC_CONFIG=nzt_top_eco draws them on the changed top, GRADE=1250 on the
# 1.25 GHz grade's top
DRC_SEEDS ?= 2 3
DRC_CORES ?= 5
DRC_CONFIG ?= $(TOP_LEVEL)
DRC_PREFIX = build/signoff/$(if $(filter nzt_top_eco,$(DRC_CONFIG)),eco-drc,drc$(GRADE_SUFFIX)$(OUTLINE_SUFFIX))-seed
.PHONY: drc-draws drc-cover-eco
drc-draws:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $$seed -j $(DRC_CORES) --out $(DRC_PREFIX)$$seed \
	    > $(DRC_PREFIX)$$seed.log 2>&1; \
	  tail -4 $(DRC_PREFIX)$$seed.log; \
	  grep -q '^PASS  drc' $(DRC_PREFIX)$$seed.log || exit 1; \
	done

# the windows that hold the change's shapes, and the draws that checked each: the
# whole run's own draw and those of drc-draws with DRC_CONFIG=nzt_top_eco
drc-cover-eco:
	$(PYTHON_EXE) scripts/drc_window_cover.py --boxes build/eco/final/changed_boxes.txt --die 307.152 282.96 \
	  --draw default build/signoff/nzt_top_eco/drc \
	  $(foreach seed,$(DRC_SEEDS),--draw seed$(seed) build/signoff/eco-drc-seed$(seed)/drc)
