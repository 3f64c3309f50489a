SIGNOFF_CORES ?= 4

.PHONY: signoff-function-top signoff-function-tile signoff-tile signoff-top

# rtl checks of both levels: lock, design description, bench, coverage and mutants
signoff-function-top:
	signoff run signoff/nzt_top.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-top

signoff-function-tile:
	signoff run signoff/nzt_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function-tile

# whole runs, tile first since the top's levels check reads its report
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv, --release judges the release bars
SIGNOFF_ARGS ?=

signoff-tile:
	signoff run signoff/nzt_tile.toml -j 8 $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/nzt_top.toml -j 8 $(SIGNOFF_ARGS)

# every level from the sources to GDS, the sign-off of both and the own checks. The
# tile's views come from a make of their own, since the routed database that they
# are written from is looked for when make reads its files.
.PHONY: signoff
signoff:
	$(MAKE) synth-tile place-tile route-tile
	$(MAKE) tile-abstract
	grep -q "abstract of the routed tile" $(TILE_ABSTRACT)/slow.log
	$(MAKE) synth-top place-top route-top report-routed-top
	$(MAKE) signoff-tile
	$(MAKE) signoff-top
	$(MAKE) own-checks
	$(MAKE) handoff

# further draws of the top's sampled DRC windows on the routed top, each in its own folder
DRC_SEEDS ?= 2 3
DRC_CORES ?= 5
.PHONY: drc-draws
drc-draws:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/nzt_top.toml --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff/drc-seed$$seed \
	    > build/signoff/drc-seed$$seed.log 2>&1; \
	  tail -4 build/signoff/drc-seed$$seed.log; \
	  grep -q '^PASS  drc' build/signoff/drc-seed$$seed.log || exit 1; \
	done
