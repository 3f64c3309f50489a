TILE_BUILD    := $(abspath $(or $(realpath build),build))/tile$(GRADE_SUFFIX)
TILE_FLOW_DIR := $(abspath flow/tile)
TILE_CONFIG   := $(TILE_FLOW_DIR)/config$(GRADE_SUFFIX).mk
TILE_DESIGN   := designs/nzt_tile$(GRADE_SUFFIX).json
TILE_RESULTS  := $(TILE_BUILD)/flow/results/asap7/nzt_tile/base
TILE_REPORTS  := $(TILE_BUILD)/flow/reports/asap7/nzt_tile/base
# an optional prefix for the tools' commands, such as a CPU set; runs repeat at a
# given thread count whatever cores they get, so none is pinned here
TILE_PIN      ?=

TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_DESIGN)'))['files']))")
include flow/common/spares.mk
TILE_FUNC_SDC  := constraints/nzt_tile$(GRADE_SUFFIX)_func.sdc
TILE_SHIFT_SDC := constraints/nzt_tile_shift.sdc
TILE_FLOW_SDC  := constraints/nzt_tile_flow.sdc

# libraries: LVT first, so that flops and clock buffers are LVT, then SLVT for speed
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
asap7_libs = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TILE_LIBS_SS := $(call asap7_libs,SS)
TILE_LIBS_TT := $(call asap7_libs,TT)
TILE_LIBS_FF := $(call asap7_libs,FF)

# flops without a scan twin, SLVT flops, latches, the scan flops themselves (the swap
# brings them in) and the platform's own list
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* \
                 DFFLQN* DHL* DLL* DFF*_ASAP7_75t_SL
TILE_DONT_USE_SYNTH := $(filter-out ICG*,$(TILE_DONT_USE)) ICG*_SL ICGx2* ICGx3* ICGx4* ICGx5* \
                 ICGx6* ICGx8*
TILE_CLOCK_GATES := *u_icg*

# content stamps: the file changes only when what it lists does, so make follows content
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: synth-tile place-tile tile-abstract equivalence-tile early-tile check-tile flush-tile FORCE
FORCE:

# cores in CI
CORES.synth-tile = $(THREADS)
CORES.place-tile = $(THREADS)
CORES.check-tile = $(THREADS)
CORES.flush-tile = $(THREADS)
CORES.equivalence-tile = $(THREADS)
CORES.tile-abstract = $(THREADS)
CORES.early-tile = $(SIGNOFF_CORES)

# synthesis
TILE_SYNTH := $(TILE_BUILD)/synth
synth-tile: $(TILE_SYNTH)/nzt_tile.v

$(TILE_SYNTH)/inputs.sha: FORCE
	@$(call content_stamp,$@,$(TILE_RTL) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT),$(TILE_DONT_USE_SYNTH) $(SYNTH_EFFORT) $(SYNTH_BY_MODULE) $(TILE_LIBS_SS))

$(TILE_SYNTH)/nzt_tile.v: $(TILE_SYNTH)/inputs.sha
	rm -rf $(TILE_SYNTH)/stages
	SYNTH_TOP=nzt_tile SYNTH_OUT=$(TILE_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(TILE_LIBS_SS)" SYNTH_DONT_USE="$(TILE_DONT_USE_SYNTH)" \
	SYNTH_SDC="$(abspath $(TILE_FUNC_SDC))" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_SOURCES="$(TILE_RTL)" SYNTH_DONT_TOUCH="$(TILE_CLOCK_GATES)" SYNTH_KEEP_MODULES="$(SYNTH_BY_MODULE)" \
	$(TILE_PIN) $(SYNTH_RUN) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -40 $(TILE_SYNTH)/synth.log; exit 1; }
	python3 flow/common/cell_report.py --netlist $@ --top nzt_tile --log $(TILE_SYNTH)/synth.log \
	  > $(TILE_SYNTH)/cells.txt
	cat $(TILE_SYNTH)/cells.txt

# outline from the scan-swapped area; pins at two tracks on M3 and M5
$(TILE_BUILD)/floorplan/size.mk: $(TILE_SYNTH)/nzt_tile.v flow/common/block_size.py
	mkdir -p $(@D)
	python3 flow/common/block_size.py --netlist $< --top nzt_tile $(addprefix --lib ,$(TILE_LIBS_SS)) \
	  --swap DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L --utilization 0.58 \
	  --pin-pitch 0.072 --pin-pitch 0.096 --make $@ --record $(@D)/size.json

# floorplan to global placement
TILE_PLACE := $(TILE_BUILD)/place
TILE_AFTER_PLACE := $(addprefix $(TILE_FLOW_DIR)/,cts.tcl cts_repair.tcl report_routed.tcl abstract.tcl final.tcl)
TILE_PLACE_INPUTS := $(TILE_SYNTH)/nzt_tile.v $(TILE_BUILD)/floorplan/size.mk $(TILE_CONFIG) flow/common/spares.mk \
  $(filter-out $(TILE_AFTER_PLACE),$(wildcard $(TILE_FLOW_DIR)/*.tcl)) \
  $(filter-out flow/common/scan_reorder.tcl,$(wildcard flow/common/*.tcl)) \
  $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_FLOW_SDC)
TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" CTS_ARGS="$(PNR_CTS_KEEP_ARGS)" \
  TILE_CTS_LIMITS="$(call PNR_CTS_SKEW_ARGS,$(TILE_CTS_MAX_SKEW))"
TILE_CTS_MAX_SKEW := 25
TILE_STAGES := T0 t0_* T1 *_t1* T2 *_t2* T3 out_*
TILE_TIMING_ENV = TIMING_LIBS="$(TILE_LIBS_SS)" PLATFORM_DIR=$(ASAP7_DIR) STAGE_REGISTERS="$(TILE_STAGES)" \
  PLACED_DB=$(TILE_RESULTS)/3_3_place_gp.odb FUNC_SDC=$(abspath $(TILE_FUNC_SDC))

place-tile: $(TILE_PLACE)/nzt_tile_placed.def

TILE_GRADE_INPUTS := $(if $(GRADE),$(TILE_FLOW_DIR)/config.mk $(TILE_FLOW_DIR)/pin_places$(GRADE_SUFFIX).txt)
TILE_PLACE_INPUTS += $(TILE_GRADE_INPUTS)
$(TILE_PLACE)/inputs.sha: $(TILE_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_PLACE_INPUTS),$(TILE_DONT_USE) $(TILE_STAGES))

$(TILE_PLACE)/nzt_tile_placed.def: $(TILE_PLACE)/inputs.sha
	rm -rf $(TILE_BUILD)/flow $(TILE_PLACE)/*.def $(TILE_PLACE)/*.v
	mkdir -p $(TILE_PLACE)
	$(TILE_PIN) $(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb > $(TILE_PLACE)/flow.log 2>&1 \
	  || { tail -40 $(TILE_PLACE)/flow.log; exit 1; }
	$(TILE_TIMING_ENV) PLACED_DEF=$@.new PLACED_NETLIST=$(TILE_PLACE)/nzt_tile_placed.v \
	  $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/report_place.tcl > $(TILE_PLACE)/timing.rpt 2>&1 \
	  || { tail -40 $(TILE_PLACE)/timing.rpt; exit 1; }
	$(TILE_TIMING_ENV) SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC)) \
	  $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/report_shift.tcl > $(TILE_PLACE)/timing_shift.rpt 2>&1 \
	  || { tail -40 $(TILE_PLACE)/timing_shift.rpt; exit 1; }
	mv $@.new $@
	grep -A1 -E "^(tns|wns|worst slack)" $(TILE_PLACE)/timing.rpt | head -20
	grep -E "^worst slack" $(TILE_PLACE)/timing_shift.rpt
	grep -A6 "^stage " $(TILE_PLACE)/timing.rpt | grep -E "^stage|MET|VIOLATED"

# abstract for the top: LEF and one Liberty view a corner, each in its own session. The
# routed database is used once route-tile has built it, and routed again when the
# placement changes; the placed one is used before that.
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_ROUTED_DB := $(TILE_BUILD)/final/nzt_tile.odb
# read when make starts, so a call that also routes the tile must say so in its goals
TILE_ABSTRACT_FROM := $(if $(or $(wildcard $(TILE_ROUTED_DB)),$(filter route-tile,$(MAKECMDGOALS))),routed,placed)
TILE_ABSTRACT_DB := $(if $(filter routed,$(TILE_ABSTRACT_FROM)),$(TILE_ROUTED_DB),$(TILE_RESULTS)/3_3_place_gp.odb)
TILE_ABSTRACT_INPUT := $(if $(filter routed,$(TILE_ABSTRACT_FROM)),$(TILE_BUILD)/final/nzt_tile.def,$(TILE_PLACE)/nzt_tile_placed.def)
TILE_ABSTRACT_ENV = ABSTRACT_SDC=$(TILE_ABSTRACT)/nzt_tile_abstract.sdc ABSTRACT_FROM=$(TILE_ABSTRACT_FROM) \
  ABSTRACT_DB=$(TILE_ABSTRACT_DB) PLATFORM_DIR=$(ASAP7_DIR)

tile-abstract: $(TILE_ABSTRACT)/nzt_tile.lef $(TILE_ABSTRACT)/nzt_tile_slow.lib \
               $(TILE_ABSTRACT)/nzt_tile_typ.lib $(TILE_ABSTRACT)/nzt_tile_fast.lib
	@echo "tile-abstract: views of the $(TILE_ABSTRACT_FROM) tile, $(TILE_ABSTRACT_DB)"

$(TILE_ABSTRACT)/nzt_tile_abstract.sdc: $(TILE_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_ABSTRACT)/nzt_tile.lef $(TILE_ABSTRACT)/nzt_tile_slow.lib &: \
    $(TILE_ABSTRACT_INPUT) $(TILE_ABSTRACT)/nzt_tile_abstract.sdc $(TILE_FLOW_DIR)/abstract.tcl
	ABSTRACT_LIBS="$(TILE_LIBS_SS)" ABSTRACT_CORNER=slow ABSTRACT_LIB=$(TILE_ABSTRACT)/nzt_tile_slow.lib \
	ABSTRACT_LEF=$(TILE_ABSTRACT)/nzt_tile.lef ROUTED_SPEF=$(TILE_ABSTRACT)/slow.spef $(TILE_ABSTRACT_ENV) \
	  $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/abstract.tcl > $(TILE_ABSTRACT)/slow.log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/slow.log; exit 1; }

$(TILE_ABSTRACT)/nzt_tile_typ.lib $(TILE_ABSTRACT)/nzt_tile_fast.lib: $(TILE_ABSTRACT)/nzt_tile_%.lib: \
    $(TILE_ABSTRACT_INPUT) $(TILE_ABSTRACT)/nzt_tile_abstract.sdc $(TILE_FLOW_DIR)/abstract.tcl
	ABSTRACT_LIBS="$(if $(filter typ,$*),$(TILE_LIBS_TT),$(TILE_LIBS_FF))" ABSTRACT_CORNER=$* \
	ABSTRACT_LIB=$@ ROUTED_SPEF=$(TILE_ABSTRACT)/$*.spef $(TILE_ABSTRACT_ENV) \
	  $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/abstract.tcl > $(TILE_ABSTRACT)/$*.log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/$*.log; exit 1; }

# equivalence of the placed netlist with the RTL, scan held off
equivalence-tile: $(TILE_BUILD)/equivalence/passed

$(TILE_BUILD)/equivalence/inputs.sha: $(TILE_PLACE)/nzt_tile_placed.def FORCE
	@$(call content_stamp,$@,$(TILE_PLACE)/nzt_tile_placed.v $(TILE_RTL) $(EQ_SCRIPT),$(TILE_LIBS_SS))

$(TILE_BUILD)/equivalence/passed: $(TILE_BUILD)/equivalence/inputs.sha
	rm -f $@
	$(TILE_PIN) $(EQ_RUN) --work $(TILE_BUILD)/equivalence --top nzt_tile --netlist $(TILE_PLACE)/nzt_tile_placed.v \
	  --stages $(TILE_SYNTH)/stages --clock clk --const scan_en=0 --remove-port scan_out \
	  $(addprefix --lib ,$(TILE_LIBS_SS)) $(TILE_RTL)
	touch $@

# scan flush of the placed netlist: a pattern shifted through each chain must come out
# after as many clocks as the chain has flops, inverted where that count is odd. The
# kit's RVT models are renamed for LVT and SLVT, and a 50 ps clock-to-QN delay keeps the
# flops behind clock gates from racing those on the bare clock in a zero-delay run.
TILE_FLUSH := $(TILE_BUILD)/flush
TILE_FLUSH_NETLIST := $(TILE_PLACE)/nzt_tile_placed.v
ASAP7_MODELS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

flush-tile: $(TILE_PLACE)/nzt_tile_placed.def flow/tile/scan_flush_tb.sv
	mkdir -p $(TILE_FLUSH)
	for vt in L SL; do \
	  cat $(ASAP7_MODELS) | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #(0.05) (QN, int_fwire_IQN);/' > $(TILE_FLUSH)/cells_$$vt.v; \
	done
	grep -v '^ TAPCELL_ASAP7_75t_L .*();$$' $(TILE_FLUSH_NETLIST) > $(TILE_FLUSH)/nzt_tile.v
	$(TILE_PIN) $(call SIM_LIMITED_RUN,1,$(THREADS)) $(TILE_FLUSH)/cells_L.v $(TILE_FLUSH)/cells_SL.v $(TILE_FLUSH)/nzt_tile.v \
	  flow/tile/scan_flush_tb.sv --top scan_flush_tb \
	  $$(awk '{count[$$1]++} END {for (chain in count) printf "+length%s=%d ", chain, count[chain]}' \
	    $(TILE_BUILD)/flow/scan_chains.txt) > $(TILE_FLUSH)/flush.log 2>&1 || { tail -20 $(TILE_FLUSH)/flush.log; exit 1; }
	tail -1 $(TILE_FLUSH)/flush.log

# the same flush on the routed netlist, hold buffers included
.PHONY: flush-routed-tile
flush-routed-tile: $(TILE_BUILD)/final/nzt_tile.def
	$(MAKE) --no-print-directory flush-tile TILE_FLUSH=$(TILE_BUILD)/flush_routed \
	  TILE_FLUSH_NETLIST=$(TILE_BUILD)/final/nzt_tile.v

# sign-off before routing, on the placed DEF
early-tile: $(TILE_PLACE)/nzt_tile_placed.def
	signoff run signoff/nzt_tile$(GRADE_SUFFIX).toml --early $< -j $(SIGNOFF_CORES)

# floorplan and scan targets; the check must also fail on each kind of bad input below
# the grade's configuration includes the shared one, which holds the settings that the check reads
TILE_CHECK = python3 scripts/check_floorplan.py --config $(TILE_FLOW_DIR)/config.mk --side north \
  --utilization 0.58 --band 0.05 --top-layer M6 --chains 2 --max-length 1500 --clock clk \
  $(addprefix --lef ,$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef) \
  --dont-use 'DFFHQx4*' 'DFFLQ*' 'DFFHQNx[23]*' 'DHL*' 'DLL*' 'DFF*_SL' 'SDF*_SL' 'ICG*_SL' \
  --flow-log $(TILE_PLACE)/flow.log
TILE_BAD := $(TILE_BUILD)/check
# spare groups: the lattice of flow/tile/config.mk, five by five
TILE_SPARE_CHECK = python3 scripts/check_spares.py --lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --cells $(SPARE_CELLS) --groups tile=25 --distance $(SPARE_REACH)

check-tile: $(TILE_PLACE)/nzt_tile_placed.def
	$(TILE_CHECK) --def $< --timing $(TILE_PLACE)/timing.rpt
	$(TILE_SPARE_CHECK) --def $<
	mkdir -p $(TILE_BAD)
	sed -E '/^    - in_valid \+ NET/,/(PLACED|FIXED)/ s/\+ (PLACED|FIXED) \( ([0-9]*) [0-9]* \) N/+ \1 ( \2 42 ) S/' $< > $(TILE_BAD)/south_pin.def
	sed 's/ ( PIN scan_out\[0\] )//' $< > $(TILE_BAD)/cut_chain.def
	sed 's/ ( \* VDD )//' $< > $(TILE_BAD)/no_supply.def
	sed '0,/ SDFHx1_ASAP7_75t_L + PLACED/ s/ SDFHx1_ASAP7_75t_L + PLACED/ DFFHQx4_ASAP7_75t_L + PLACED/' $< > $(TILE_BAD)/barred_cell.def
	sed '0,/ BUFx2_ASAP7_75t_L + PLACED/ s/ BUFx2_ASAP7_75t_L + PLACED/ fakeram_256x128 + PLACED/' $< > $(TILE_BAD)/macro.def
	grep -v '^set_output_delay' $(TILE_FUNC_SDC) > $(TILE_BAD)/unconstrained.sdc
	{ cat $(TILE_FUNC_SDC); echo 'set_load 5 [get_ports no_such_port]'; } > $(TILE_BAD)/unmatched.sdc
	for name in unconstrained unmatched; do \
	  $(TILE_TIMING_ENV) FUNC_SDC=$(TILE_BAD)/$$name.sdc PLACED_DEF=$(TILE_BAD)/$$name.def \
	    PLACED_NETLIST=$(TILE_BAD)/$$name.v $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/report_place.tcl \
	    > $(TILE_BAD)/$$name.rpt 2>&1 || exit 1; \
	done
	for case in south_pin:pin_side cut_chain:chains no_supply:supply_VDD barred_cell:cells macro:macros; do \
	  name=$${case%%:*}; \
	  ! $(TILE_CHECK) --def $(TILE_BAD)/$$name.def --timing $(TILE_PLACE)/timing.rpt > $(TILE_BAD)/$$name.log || exit 1; \
	  grep "^FAIL  $${case##*:} " $(TILE_BAD)/$$name.log || exit 1; \
	done
	for case in unconstrained:constrained unmatched:sdc_matches; do \
	  name=$${case%%:*}; \
	  ! $(TILE_CHECK) --def $< --timing $(TILE_BAD)/$$name.rpt > $(TILE_BAD)/$$name.log || exit 1; \
	  grep "^FAIL  $${case##*:} " $(TILE_BAD)/$$name.log || exit 1; \
	done
	sed '/^ *- spare_tile_12_/d' $< > $(TILE_BAD)/spare_missing.def
	! $(TILE_SPARE_CHECK) --def $(TILE_BAD)/spare_missing.def > $(TILE_BAD)/spare_missing.log || exit 1
	grep "^FAIL  count " $(TILE_BAD)/spare_missing.log

# clock tree to GDS on the placed database, on eight threads
TILE_FINAL := $(TILE_BUILD)/final
TILE_ROUTE_INPUTS := $(TILE_PLACE)/nzt_tile_placed.def $(TILE_FLOW_DIR)/route.mk $(TILE_FLOW_DIR)/cts.tcl \
  $(TILE_FLOW_DIR)/cts_repair.tcl flow/common/scan_reorder.tcl tools/tools.mk
TILE_ORFS_FROM_PLACE = $(TILE_ORFS) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc \
  -o $(TILE_RESULTS)/3_3_place_gp.odb
TILE_ROUTED_ENV = PLATFORM_DIR=$(ASAP7_DIR) ROUTED_DB=$(TILE_ROUTED_DB)

.PHONY: route-tile report-routed-tile
route-tile: $(TILE_FINAL)/nzt_tile.def
	$(MAKE) --no-print-directory report-routed-tile

$(TILE_FINAL)/nzt_tile.def: THREADS = 8
$(TILE_FINAL)/nzt_tile.def: $(TILE_ROUTE_INPUTS)
	rm -rf $(TILE_FINAL) $(TILE_RESULTS)/3_4_* $(TILE_RESULTS)/3_5_* $(TILE_RESULTS)/3_place.* \
	  $(TILE_RESULTS)/[456]_* $(TILE_BUILD)/flow/logs/asap7/nzt_tile/base/[3456]_[4-9]*
	mkdir -p $(TILE_FINAL)
	$(TILE_PIN) $(TILE_ORFS_FROM_PLACE) finish > $(TILE_FINAL)/flow.log 2>&1 || { tail -40 $(TILE_FINAL)/flow.log; exit 1; }
	for kind in odb gds v sdc; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_FINAL)/nzt_tile.$$kind; done
	python3 scripts/gds_clear_dates.py $(TILE_FINAL)/nzt_tile.gds
	cp $(TILE_RESULTS)/6_final.def $@

# routed timing, func at SS, TT and FF and shift at SS and FF, one session each
report-routed-tile:
	for run in func:slow:SS func:typ:TT func:fast:FF shift:slow:SS shift:fast:FF; do \
	  mode=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); libs=$${run##*:}; \
	  sdc=$(TILE_FUNC_SDC); [ $$mode = shift ] && sdc=$(TILE_SHIFT_SDC); \
	  $(TILE_ROUTED_ENV) MODE_SDC=$(abspath $$sdc) ROUTED_SPEF=$(TILE_FINAL)/nzt_tile_$$corner.spef \
	    TIMING_LIBS="$$(case $$libs in SS) echo '$(TILE_LIBS_SS)';; TT) echo '$(TILE_LIBS_TT)';; FF) echo '$(TILE_LIBS_FF)';; esac)" \
	    $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW_DIR)/report_routed.tcl > $(TILE_FINAL)/timing_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -20 $(TILE_FINAL)/timing_$${mode}_$$corner.rpt; exit 1; }; \
	  echo "$$mode $$corner:"; grep -E "^(tns|wns|worst slack|clock sinks)" $(TILE_FINAL)/timing_$${mode}_$$corner.rpt; \
	done
