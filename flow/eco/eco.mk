ECO_BUILD    = $(TOP_ROOT)/build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_DESIGN   = $(ECO_BUILD)/design.json
ECO_NETLIST  = $(ECO_BUILD)/synth/nzt_top.v
ECO_PATCHES  = $(wildcard $(TOP_ROOT)/eco/rtl.patch $(TOP_ROOT)/eco/tb.patch)

.PHONY: eco-sources synth-top-eco

# a copy of the sources with the change's patches in eco/ (rtl.patch and tb.patch),
# and its design description
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no metal-only change to make"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $(TOP_ROOT)/design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(TOP_ROOT)/scripts/eco_design.py $(ECO_SRC)/design.json build/eco/src $(ECO_DESIGN)

ECO_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null)

# the patched RTL, synthesized as the top is
synth-top-eco: THREADS = $(TOP_THREADS)
synth-top-eco: eco-sources
	mkdir -p $(ECO_BUILD)/synth
	cd $(TOP_ROOT) && SYNTH_TOP=nzt_top SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_DONT_USE="$(TOP_DONT_USE_SYNTH)" SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_SOURCES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")" \
	  SYNTH_SDC=constraints/nzt_top_func.sdc \
	  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_DONT_TOUCH="*u_icg* *u_revision.u_bit*" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_KEEP_MODULES="$(SYNTH_BY_MODULE)" \
	  $(TOP_PIN) $(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	python3 $(TOP_ROOT)/scripts/top_cell_count.py $(ECO_NETLIST) | tee $(ECO_BUILD)/synth/cells.txt

# the patch mapped onto the spares of the routed top, checked against
# the patched synthesis by simulation
ECO_START_DB  = $(TOP_FINAL)/nzt_top.odb
ECO_START_DEF = $(TOP_FINAL)/nzt_top.def
ECO_LEFS      = $(TOP_TILE_LEF) $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_256x256.lef
ECO_PLAN      = $(ECO_BUILD)/plan
ECO_ROUTE     = $(ECO_BUILD)/route
# the patch is routed on the lower layers, so that M5 and up keep their masks
ECO_LAYERS    = M2-M4

.PHONY: plan-eco route-eco
plan-eco:
	python3 $(TOP_ROOT)/flow/eco/plan.py --routed $(TOP_FINAL)/nzt_top.v --def $(ECO_START_DEF) \
	  --release-synth $(TOP_NETLIST) --eco-synth $(ECO_NETLIST) --lef $(ECO_LEFS) --out $(ECO_PLAN) --low-top $(lastword $(subst -, ,$(ECO_LAYERS))) \
	  > $(ECO_BUILD)/plan.log 2>&1 || { tail -20 $(ECO_BUILD)/plan.log; exit 1; }
	sed -n '/^mapping/,/^$$/p' $(ECO_PLAN)/plan.txt

# the connections and the routes of the nets that they touch
route-eco: THREADS = $(TOP_ROUTE_THREADS)
route-eco:
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	cd $(ECO_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) ECO_START=$(ECO_START_DB) ECO_EDITS=$(ECO_PLAN)/edits.tcl \
	  ECO_OUT=$(ECO_ROUTE) ECO_LAYERS=$(ECO_LAYERS) ECO_HOOKS=$(ROUTE_HOOKS) ECO_SDC=$(TOP_ROOT)/constraints/nzt_top_func.sdc \
	  ECO_LIBS="$(call top_cell_libs,SS) $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TOP_TILE_LIB)" \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/eco/route.tcl > $(ECO_ROUTE)/route.log 2>&1 \
	  || { tail -30 $(ECO_ROUTE)/route.log; exit 1; }
	grep "^eco:" $(ECO_ROUTE)/route.log

# final report, netlist and GDS of the changed top, by the flow's own last steps
# in a variant of their own
ECO_RESULTS = $(TOP_BUILD)/flow/results/asap7/nzt_top/eco
ECO_FINAL   = $(ECO_BUILD)/final
.PHONY: final-eco
final-eco:
	rm -rf $(ECO_RESULTS) $(TOP_BUILD)/flow/logs/asap7/nzt_top/eco $(TOP_BUILD)/flow/reports/asap7/nzt_top/eco $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ECO_ROUTE)/nzt_top_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cd $(TOP_BUILD) && $(TOP_ROUTE_FLOW) FLOW_VARIANT=eco do-6_report do-gds > $(ECO_FINAL)/flow.log 2>&1 \
	  || { tail -40 $(ECO_FINAL)/flow.log; exit 1; }
	for kind in odb gds v def; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/nzt_top.$$kind; done
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_FINAL)/nzt_top.sdc
	python3 $(TOP_ROOT)/scripts/gds_clear_dates.py $(ECO_FINAL)/nzt_top.gds
	sha256sum $(ECO_FINAL)/nzt_top.gds $(ECO_FINAL)/nzt_top.def

# routed timing of the changed top, as for the top, with its SPEF beside it
.PHONY: report-routed-eco eco-paths
report-routed-eco:
	$(MAKE) --no-print-directory report-routed-top TOP_FINAL=$(ECO_FINAL)

# the change's own paths, setup at SS and hold at FF
eco-paths:
	for run in max:slow:SS min:fast:FF; do \
	  side=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); \
	  cd $(ECO_BUILD) && PATH_SIDE=$$side TOP_DB=$(ECO_FINAL)/nzt_top.odb TOP_SPEF=$(ECO_FINAL)/nzt_top_$$corner.spef \
	    TOP_SDC=$(TOP_ROOT)/constraints/nzt_top_func.sdc \
	    TOP_LIBS="$$(case $$corner in slow) echo '$(call top_cell_libs,SS)';; fast) echo '$(call top_cell_libs,FF)';; esac) \
	      $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib $(dir $(TOP_TILE_LIB))nzt_tile_$$corner.lib" \
	    $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/eco/paths.tcl > $(ECO_FINAL)/paths_$$side.rpt 2>&1 \
	    || { tail -20 $(ECO_FINAL)/paths_$$side.rpt; exit 1; }; \
	  grep -q '^paths: done' $(ECO_FINAL)/paths_$$side.rpt || exit 1; \
	  grep '^path:' $(ECO_FINAL)/paths_$$side.rpt; \
	done

# what the change altered against the routed top: cells, nets and their wiring, and
# the masks layer by layer; each comparison is seen to fail on a bad input
ECO_FROZEN_LAYERS = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
ECO_BAD = $(ECO_BUILD)/bad
.PHONY: eco-compare
eco-compare:
	mkdir -p $(ECO_BAD)
	python3 $(TOP_ROOT)/scripts/def_compare.py $(ECO_START_DEF) $(ECO_FINAL)/nzt_top.def --expect $(ECO_PLAN)/touched.txt \
	  --list $(ECO_FINAL)/rewired.txt > $(ECO_FINAL)/nets.txt; status=$$?; cat $(ECO_FINAL)/nets.txt; exit $$status
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/gds_layer_compare.py $(TOP_FINAL)/nzt_top.gds $(ECO_FINAL)/nzt_top.gds \
	  --frozen $(ECO_FROZEN_LAYERS) --boxes $(ECO_FINAL)/changed_boxes.txt > $(ECO_FINAL)/masks.txt; status=$$?; grep -v ' 0.0000$$' $(ECO_FINAL)/masks.txt; exit $$status
	sed 1d $(ECO_PLAN)/touched.txt > $(ECO_BAD)/touched_short.txt
	! python3 $(TOP_ROOT)/scripts/def_compare.py $(ECO_START_DEF) $(ECO_FINAL)/nzt_top.def \
	  --expect $(ECO_BAD)/touched_short.txt > $(ECO_BAD)/nets.txt
	grep -q "^nets rewired beyond the patch's [0-9]*: 1 " $(ECO_BAD)/nets.txt && echo "seen to fail: nets beyond the patch"
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 400, 400)); layout.write(sys.argv[2])" \
	  $(ECO_FINAL)/nzt_top.gds $(ECO_BAD)/m8_shape.gds
	! $(PYTHON_EXE) $(TOP_ROOT)/scripts/gds_layer_compare.py $(TOP_FINAL)/nzt_top.gds $(ECO_BAD)/m8_shape.gds \
	  --frozen $(ECO_FROZEN_LAYERS) > $(ECO_BAD)/masks.txt
	grep -q "^FAIL layer M8 changed" $(ECO_BAD)/masks.txt && echo "seen to fail: a shape on M8"

# the whole change from the routed top
.PHONY: eco
eco: synth-top-eco
	$(MAKE) --no-print-directory plan-eco
	$(MAKE) --no-print-directory route-eco
	$(MAKE) --no-print-directory final-eco
	$(MAKE) --no-print-directory report-routed-eco
	$(MAKE) --no-print-directory eco-paths
	$(MAKE) --no-print-directory eco-compare

# pictures of the change: the die and each area that holds spare cells in use
ECO_PICTURE ?= $(ECO_FINAL)/nzt_top_eco.png
.PHONY: eco-picture
eco-picture:
	rm -f $(ECO_FINAL)/nzt_top_eco*.png
	cd $(ECO_FINAL) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO_FINAL)/nzt_top.def TOP_LEFS="$(FLOORPLAN_LEFS)" \
	  ECO_USED=$(ECO_PLAN)/used.txt ECO_TOUCHED=$(ECO_PLAN)/touched.txt ECO_IMAGE=$(ECO_PICTURE) \
	  ECO_DIE_UM=0.3 ECO_AREA_UM=0.05 \
	  $(TOP_PIN) openroad -gui -exit -no_init $(TOP_ROOT)/flow/eco/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }
	ls $(ECO_FINAL)/nzt_top_eco*.png
