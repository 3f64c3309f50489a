TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRADE_SUFFIX  := $(if $(GRADE),_$(GRADE))
# outline: empty for nzt_top's, tall for the derivative nzt_top_tall
OUTLINE       ?=
OUTLINE_SUFFIX := $(if $(OUTLINE),_$(OUTLINE))
TOP_LEVEL     := nzt_top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
TOP_BUILD     ?= $(realpath $(TOP_ROOT)/build)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
TOP_THREADS   ?= 4
# an optional prefix for the tools' commands, such as a CPU set; runs repeat at a
# given thread count whatever cores they get, so none is pinned here
TOP_PIN       ?=
TOP_TILE_LEF  ?= $(TOP_ROOT)/build/tile$(GRADE_SUFFIX)/abstract/nzt_tile.lef
TOP_TILE_LIB  ?= $(TOP_ROOT)/build/tile$(GRADE_SUFFIX)/abstract/nzt_tile_slow.lib
TOP_CONFIG     = $(TOP_ROOT)/flow/top/config$(GRADE_SUFFIX)$(OUTLINE_SUFFIX).mk
TOP_DESIGN     = $(TOP_ROOT)/$(if $(GRADE)$(OUTLINE),designs/$(TOP_LEVEL).json,design.json)
TOP_FUNC_SDC_FILE  = $(TOP_ROOT)/constraints/nzt_top$(GRADE_SUFFIX)_func.sdc
TOP_SHIFT_SDC_FILE = $(TOP_ROOT)/constraints/nzt_top$(GRADE_SUFFIX)_shift.sdc
TOP_RESULTS    = $(TOP_BUILD)/flow/results/asap7/nzt_top/base
TOP_REPORTS    = $(TOP_BUILD)/flow/reports/asap7/nzt_top/base
# an outline shares its grade's synthesized netlist
TOP_SYNTH      = $(if $(OUTLINE),$(realpath $(TOP_ROOT)/build)/top$(GRADE_SUFFIX),$(TOP_BUILD))/synth
TOP_NETLIST    = $(TOP_SYNTH)/nzt_top.v
TOP_PLACED_DEF = $(TOP_BUILD)/nzt_top_placed.def
TOP_PLATFORM   = $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR    = $(TOP_PLATFORM)/lib/NLDM

TOP_SOURCES    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")

# slow corner: LVT first for flops and clock buffers, SLVT for speed, the RVT
# buffer that drives the ports, then the macros
top_cell_libs  = $(foreach vt,LVT SLVT,\
                   $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                 $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
TOP_SYNTH_LIBS = $(call top_cell_libs,SS) $(TOP_LIB_DIR)/fakeram_256x128.lib \
                 $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TOP_TILE_LIB)

# flops without a scan twin, latches, the scan flops (the swap brings them in),
# SLVT sequential cells, RVT cells and the platform's own list
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* \
                 DFFLQN* DHL* DLL* DFF*_SL ICG*_SL *_ASAP7_75t_R
TOP_DONT_USE_SYNTH = $(filter-out ICG*,$(TOP_DONT_USE)) ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

synth-top place-top route-trial-top ir-estimate-top: THREADS = $(TOP_THREADS)

TOP_FLOW       = $(TOP_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
                 TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
                 DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_STACK_ARGS="$(call PNR_PDN_THIN_ARGS,M7)" \
                 -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_CI_TARGETS = synth-top place-top check-top early-top
CORES.synth-top = $(TOP_THREADS)
CORES.place-top = $(TOP_THREADS)
CORES.early-top = $(SIGNOFF_CORES)

.PHONY: synth-top place-top early-top check-top check-top-faults route-trial-top ir-estimate-top top-tile-stub top-picture

synth-top:
	mkdir -p $(TOP_SYNTH)
	cd $(TOP_ROOT) && SYNTH_TOP=nzt_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_DONT_USE="$(TOP_DONT_USE_SYNTH)" SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_FUNC_SDC_FILE) \
	  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_DONT_TOUCH="*u_icg* *u_revision.u_bit*" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_KEEP_MODULES="$(SYNTH_BY_MODULE)" \
	  $(TOP_PIN) $(SYNTH_RUN) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	python3 $(TOP_ROOT)/scripts/top_cell_count.py $(TOP_NETLIST) | tee $(TOP_SYNTH)/cells.txt
	python3 $(TOP_ROOT)/flow/common/cell_report.py --netlist $(TOP_NETLIST) --top nzt_top \
	  --log $(TOP_SYNTH)/synth.log > $(TOP_SYNTH)/modules.txt

# floorplan, macros, grid, taps, scan, pins and placement; every stage keeps its database
place-top: $(TOP_NETLIST)
	rm -rf $(TOP_BUILD)/flow $(TOP_PLACED_DEF)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC_FILE) $(TOP_RESULTS)/1_2_yosys.sdc
	cd $(TOP_BUILD) && $(TOP_FLOW) place
	cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_RESULTS=$(TOP_RESULTS) TOP_DEF=$(TOP_PLACED_DEF) \
	  TOP_LIBS="$(TOP_SYNTH_LIBS)" TOP_SDC=$(TOP_FUNC_SDC_FILE) \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/report.tcl > $(TOP_REPORTS)/placed_timing.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/placed_timing.log; exit 1; }
	cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_RESULTS=$(TOP_RESULTS) \
	  TOP_LIBS="$(TOP_SYNTH_LIBS)" TOP_SDC=$(TOP_SHIFT_SDC_FILE) \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/report.tcl > $(TOP_REPORTS)/placed_timing_shift.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/placed_timing_shift.log; exit 1; }
	grep -H "^worst\|^total" $(TOP_REPORTS)/placed_timing.log $(TOP_REPORTS)/placed_timing_shift.log
	$(MAKE) -f $(TOP_ROOT)/flow/top/top.mk top-picture FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(TOP_TILE_LEF)

# pictures of the placed and routed top; the palette copies are small enough to keep with the run records
TOP_PICTURE_DEF   ?= $(TOP_PLACED_DEF)
TOP_PICTURE       ?= $(TOP_BUILD)/nzt_top_placed.png
TOP_PICTURE_UM    ?= 0.25
top-picture:
	cd $(TOP_BUILD) && QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_PICTURE_DEF) \
	  TOP_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(TOP_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_256x256.lef $(TOP_TILE_LEF)" \
	  TOP_IMAGE=$(TOP_PICTURE) TOP_IMAGE_RESOLUTION=$(TOP_PICTURE_UM) \
	  $(TOP_PIN) openroad -no_init -exit $(TOP_ROOT)/flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	python3 $(TOP_ROOT)/scripts/top_png_palette.py $(TOP_PICTURE) $(basename $(TOP_PICTURE))_palette.png

# static drop at TT from the bump points; a tile counts at its share of the
# tile array's planned 150 mW until its own power run gives one
TOP_TILE_MW ?= 18.75
ir-estimate-top:
	mkdir -p $(TOP_BUILD)/ir
	python3 $(TOP_ROOT)/scripts/top_bump_sources.py $(TOP_PLACED_DEF) --vsrc $(TOP_BUILD)/ir > $(TOP_BUILD)/ir/sources.toml
	cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_RESULTS=$(TOP_RESULTS) TOP_VSRC=$(TOP_BUILD)/ir TOP_VOLTS=0.7 \
	  TOP_LIBS="$(call top_cell_libs,TT) $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib $(dir $(TOP_TILE_LIB))nzt_tile_typ.lib" \
	  TOP_SDC=$(TOP_FUNC_SDC_FILE) \
	  TOP_MACRO_MW="nzt_tile $(TOP_TILE_MW) fakeram7_256x256 4.5 fakeram_256x128 2.5" \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/ir_estimate.tcl > $(TOP_BUILD)/ir/ir_estimate.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ir/ir_estimate.log; exit 1; }
	grep -E "^Total +[0-9]|Worstcase IR|Percentage" $(TOP_BUILD)/ir/ir_estimate.log

# congestion of a first global route, ahead of the tree
route-trial-top:
	cd $(TOP_BUILD) && TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/route_trial.tcl > $(TOP_REPORTS)/route_trial.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/route_trial.log; exit 1; }
	grep -A12 "Final congestion report" $(TOP_REPORTS)/route_trial.log

# on the placed DEF where it is newer than the netlist, else on the netlist
TOP_EARLY_INPUT = $(if $(shell test $(TOP_PLACED_DEF) -nt $(TOP_NETLIST) && echo newer),$(TOP_PLACED_DEF),$(TOP_NETLIST))
early-top:
	cd $(TOP_ROOT) && $(TOP_PIN) signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_EARLY_INPUT) -j $(SIGNOFF_CORES)

TOP_CHECK = python3 $(TOP_ROOT)/scripts/top_check_floorplan.py --lef $(TOP_TILE_LEF) \
  --lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef --lef $(TOP_PLATFORM)/lef/fakeram7_256x256.lef $(TOP_CHECK_OUTLINE)
TOP_CHECK_OUTLINE = $(if $(OUTLINE),--outline $(OUTLINE) --max-width 240 --max-height 440 --min-strip 24)

# spare groups by area, as the lattice of flow/top/spares.tcl gives them on this floorplan
include $(TOP_ROOT)/flow/common/spares.mk
TOP_SPARE_GROUPS = $(if $(OUTLINE),$(TOP_SPARE_GROUPS_$(OUTLINE)),stage_i=5 arbiter=4 gather=10 apb=5 strip_west=6 strip_east=8 fill=4 \
  raw0_raw1=3 raw1_plane0=3 plane0_plane1=3 plane2_plane3=3 plane3_raw2=3)
TOP_SPARE_GROUPS_tall = stage_i=5 arbiter=2 gather=4 apb=8 fill=12 lower_strip=4 upper_strip=5 upper_side=16 \
  raw0_raw1=3 plane0_plane1=3 plane2_plane3=3 plane3_raw2=3
# a group that the check must miss once it is taken out
TOP_SPARE_DROPPED = spare_$(if $(OUTLINE),fill,gather)_3_
TOP_SPARE_CHECK = python3 $(TOP_ROOT)/scripts/check_spares.py --lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --cells $(SPARE_CELLS) --groups $(TOP_SPARE_GROUPS) --distance $(SPARE_REACH) \
  --revision 'u_apb_regs.u_port.u_revision.u_bit*'

check-top:
	$(TOP_CHECK) --def $(TOP_PLACED_DEF)
	$(TOP_SPARE_CHECK) --def $(TOP_PLACED_DEF)
	mkdir -p $(TOP_BUILD)/check
	sed '/^ *- $(TOP_SPARE_DROPPED)/d' $(TOP_PLACED_DEF) > $(TOP_BUILD)/check/spare_missing.def
	! $(TOP_SPARE_CHECK) --def $(TOP_BUILD)/check/spare_missing.def > $(TOP_BUILD)/check/spare_missing.log
	grep "^FAIL  count " $(TOP_BUILD)/check/spare_missing.log

# the check must fail on each planted fault
check-top-faults:
	python3 $(TOP_ROOT)/scripts/top_check_faults.py --def $(TOP_PLACED_DEF) --work $(TOP_BUILD)/check -- $(TOP_CHECK)

# stand-in tile views for trying the flow before the tile's abstract exists
top-tile-stub:
	python3 $(TOP_ROOT)/scripts/top_tile_stub.py $(TOP_ROOT)/build/top-scratch/tile

# clock tree to GDS on the placed database, on eight threads; each stage keeps its database
TOP_FINAL      = $(TOP_BUILD)/final
TOP_CTS_MAX_SKEW ?= 20
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_FLOW = $(TOP_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
                 TOP_BUILD=$(TOP_BUILD) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
                 CTS_ARGS="$(PNR_CTS_KEEP_ARGS)" TOP_CTS_LIMITS="$(call PNR_CTS_SKEW_ARGS,$(TOP_CTS_MAX_SKEW))" \
                 $(foreach stage,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(TOP_RESULTS)/$(stage))

.PHONY: route-top
route-top:
	rm -rf $(TOP_FINAL) $(TOP_RESULTS)/[456]_* $(TOP_BUILD)/flow/logs/asap7/nzt_top/base/[456]_*
	mkdir -p $(TOP_FINAL)
	cd $(TOP_BUILD) && $(TOP_ROUTE_FLOW) finish > $(TOP_FINAL)/flow.log 2>&1 || { tail -40 $(TOP_FINAL)/flow.log; exit 1; }
	for kind in odb gds v sdc def; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/nzt_top.$$kind; done
	python3 $(TOP_ROOT)/scripts/gds_clear_dates.py $(TOP_FINAL)/nzt_top.gds

# one stage of the same flow on the databases in place, such as STAGE=cts
.PHONY: top-stage
top-stage:
	cd $(TOP_BUILD) && $(TOP_ROUTE_FLOW) $(STAGE)

# routed timing, func at SS, TT and FF and shift at SS and FF, one session each
TOP_TILE_VIEWS = $(dir $(TOP_TILE_LIB))
.PHONY: report-routed-top
report-routed-top:
	for run in func:slow:SS:172.5 func:typ:TT:126.0 func:fast:FF:99.4 shift:slow:SS:172.5 shift:fast:FF:99.4; do \
	  mode=$$(echo $$run | cut -d: -f1); corner=$$(echo $$run | cut -d: -f2); libs=$$(echo $$run | cut -d: -f3); \
	  cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_FINAL)/nzt_top.odb \
	    TOP_SPEF=$(TOP_FINAL)/nzt_top_$$corner.spef TOP_SDC=$(TOP_ROOT)/constraints/nzt_top$(GRADE_SUFFIX)_$$mode.sdc \
	    TILE_INSERTION=$$(echo $$run | cut -d: -f4) \
	    TOP_LIBS="$$(case $$libs in SS) echo '$(call top_cell_libs,SS)';; TT) echo '$(call top_cell_libs,TT)';; FF) echo '$(call top_cell_libs,FF)';; esac) \
	      $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TOP_TILE_VIEWS)nzt_tile_$$corner.lib" \
	    $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/report_routed.tcl > $(TOP_FINAL)/timing_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -20 $(TOP_FINAL)/timing_$${mode}_$$corner.rpt; exit 1; }; \
	  echo "$$mode $$corner:"; grep -E "^(tns|wns|worst slack|insertion|mean clock|port registers)" $(TOP_FINAL)/timing_$${mode}_$$corner.rpt; \
	done
	TOP_DB=$(TOP_FINAL)/nzt_top.odb $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/delay_cells.tcl > $(TOP_FINAL)/delay_cells.rpt 2>&1 \
	  || { tail -20 $(TOP_FINAL)/delay_cells.rpt; exit 1; }
	grep "^delay cells" $(TOP_FINAL)/delay_cells.rpt

# the plan's long paths at SS in function, on the wires that report-routed-top extracted
.PHONY: report-budgets-top
report-budgets-top:
	cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_FINAL)/nzt_top.odb TOP_SPEF=$(TOP_FINAL)/nzt_top_slow.spef \
	  TOP_SDC=$(TOP_FUNC_SDC_FILE) \
	  TOP_LIBS="$(call top_cell_libs,SS) $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TOP_TILE_VIEWS)nzt_tile_slow.lib" \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/report_budgets.tcl > $(TOP_FINAL)/budgets.rpt 2>&1 \
	  || { tail -20 $(TOP_FINAL)/budgets.rpt; exit 1; }
	grep "^budget" $(TOP_FINAL)/budgets.rpt

# delay cells by chain at FF against the hold that their endpoints need at the
# routed repair's margin, with their power where sign-off's power run is given
TOP_CHAIN_POWER ?= $(wildcard $(TOP_ROOT)/build/signoff/nzt_top$(GRADE_SUFFIX)/power/instances.tsv)
.PHONY: delay-chains-top
delay-chains-top:
	cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_FINAL)/nzt_top.odb TOP_SPEF=$(TOP_FINAL)/nzt_top_fast.spef \
	  TOP_SDC=$(TOP_FUNC_SDC_FILE) CHAIN_MARGIN=7 CHAIN_OUT=$(TOP_FINAL)/delay_chains.tsv CHAIN_POWER=$(TOP_CHAIN_POWER) \
	  TOP_LIBS="$(call top_cell_libs,FF) $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib \
	    $(TOP_TILE_VIEWS)nzt_tile_fast.lib" \
	  $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/delay_chains.tcl > $(TOP_FINAL)/delay_chains.rpt 2>&1 \
	  || { tail -20 $(TOP_FINAL)/delay_chains.rpt; exit 1; }
	grep "^chain" $(TOP_FINAL)/delay_chains.rpt

# clock arrivals of the tree stage on estimates against the routed top, by leaf group and stage
TOP_TRACE = $(TOP_BUILD)/trace
.PHONY: clock-trace-top
clock-trace-top:
	mkdir -p $(TOP_TRACE)
	for kind in estimated routed; do \
	  cd $(TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) TRACE_SDC=$(TOP_FUNC_SDC_FILE) \
	    TRACE_LIBS="$(TOP_SYNTH_LIBS)" TRACE_WIRE_RC=$(TOP_ROOT)/flow/top/wire_rc.tcl \
	    TRACE_RULES=$$(test $$kind = estimated && echo $(if $(filter-out none,$(TOP_FORECAST)),$(TOP_PLATFORM)/rcx_patterns.rules)) \
	    ESTIMATE_HOOKS=$(TOP_ROOT)/tools/estimate_hooks.tcl TRACE_OUT=$(TOP_TRACE)/$$kind.tsv \
	    TRACE_DB=$$(test $$kind = routed && echo $(TOP_FINAL)/nzt_top.odb || echo $(TOP_RESULTS)/4_1_cts.odb) \
	    TRACE_SPEF=$$(test $$kind = routed && echo $(TOP_FINAL)/nzt_top_slow.spef) \
	    $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/clock_trace.tcl > $(TOP_TRACE)/$$kind.log 2>&1 \
	    || { tail -20 $(TOP_TRACE)/$$kind.log; exit 1; }; \
	done
	python3 $(TOP_ROOT)/scripts/clock_trace.py --estimated $(TOP_TRACE)/estimated.tsv --routed $(TOP_TRACE)/routed.tsv \
	  --def $(TOP_FINAL)/nzt_top.def | tee $(TOP_TRACE)/trace.txt
