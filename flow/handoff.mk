# hand-off views of both levels into build/handoff: GDS, LEF, Liberty at SS, TT
# and FF, netlist, SPEF at each corner and SDC of each mode, then the clock
# insertion, stress and flat timing reports. The top's timing models are written
# one corner a session, from its func constraints without the ports' driving cell;
# its SDC of each mode is written out with the budgets resolved at the slow corner.
HANDOFF_ROOT        ?= $(TOP_ROOT)/build
HANDOFF             := $(HANDOFF_ROOT)/handoff$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
HANDOFF_LAYOUT      := $(TOP_FINAL)
HANDOFF_DESIGN      := $(TOP_DESIGN)
HANDOFF_OWN_VARS     =
HANDOFF_SOURCES      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(HANDOFF_DESIGN)'))['files']))")
HANDOFF_TOP         := $(HANDOFF)/nzt_top
HANDOFF_TILE        := $(HANDOFF)/nzt_tile
HANDOFF_REPORTS     := $(HANDOFF)/reports
HANDOFF_WORK        := $(HANDOFF)/work
HANDOFF_TILE_VIEWS  := $(HANDOFF_ROOT)/tile$(GRADE_SUFFIX)/abstract
HANDOFF_TILE_FINAL  := $(HANDOFF_ROOT)/tile$(GRADE_SUFFIX)/final
HANDOFF_SCRIPTS     := $(TOP_ROOT)/scripts/handoff

handoff_libs = $(call top_cell_libs,$(1)) $(TOP_LIB_DIR)/fakeram_256x128.lib \
  $(TOP_LIB_DIR)/fakeram7_256x256.lib $(HANDOFF_TILE_VIEWS)/nzt_tile_$(2).lib

# kind:corner:libraries:sdc:output
HANDOFF_SESSIONS = model:slow:SS:nodrive:nzt_top_slow.lib model:typ:TT:nodrive:nzt_top_typ.lib \
  model:fast:FF:nodrive:nzt_top_fast.lib sdc:slow:SS:func:nzt_top_func.sdc sdc:slow:SS:shift:nzt_top_shift.sdc

handoff handoff-clock handoff-bad-inputs: THREADS = $(TOP_THREADS)

.PHONY: handoff handoff-clock handoff-stress handoff-timing handoff-bad-inputs
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(TOP_FUNC_SDC_FILE) > $(HANDOFF_WORK)/nzt_top_nodrive.sdc
	cp $(TOP_FUNC_SDC_FILE) $(HANDOFF_WORK)/nzt_top_func.sdc
	cp $(TOP_SHIFT_SDC_FILE) $(HANDOFF_WORK)/nzt_top_shift.sdc
	for session in $(HANDOFF_SESSIONS); do \
	  kind=$$(echo $$session | cut -d: -f1); corner=$$(echo $$session | cut -d: -f2); \
	  libs=$$(echo $$session | cut -d: -f3); sdc=$$(echo $$session | cut -d: -f4); out=$$(echo $$session | cut -d: -f5); \
	  ( cd $(HANDOFF_WORK) && env HANDOFF_KIND=$$kind HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_TOP)/$$out \
	    HANDOFF_SDC=$(HANDOFF_WORK)/nzt_top_$$sdc.sdc TOP_DB=$(HANDOFF_LAYOUT)/nzt_top.odb \
	    TOP_SPEF=$(HANDOFF_LAYOUT)/nzt_top_$$corner.spef \
	    $$(test $$kind-$$corner = model-slow && echo HANDOFF_LEF=$(HANDOFF_TOP)/nzt_top.lef) \
	    HANDOFF_LIBS="$$(case $$libs in SS) echo '$(call handoff_libs,SS,slow)';; TT) echo '$(call handoff_libs,TT,typ)';; \
	      FF) echo '$(call handoff_libs,FF,fast)';; esac)" \
	    $(TOP_PIN) $(PNR_RUN) $(TOP_ROOT)/flow/top/handoff.tcl > $(HANDOFF_WORK)/$$out.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$$out.log; exit 1; } ) || exit 1; \
	  test -s $(HANDOFF_TOP)/$$out || { echo "handoff: $$out was not written"; exit 1; }; \
	done
	test -s $(HANDOFF_TOP)/nzt_top.lef
	cp $(HANDOFF_LAYOUT)/nzt_top.gds $(HANDOFF_TOP)/nzt_top.gds
	cp $(HANDOFF_LAYOUT)/nzt_top.v $(HANDOFF_TOP)/nzt_top.v
	for corner in slow typ fast; do cp $(HANDOFF_LAYOUT)/nzt_top_$$corner.spef $(HANDOFF_TOP)/; done
	cp $(HANDOFF_TILE_FINAL)/nzt_tile.gds $(HANDOFF_TILE_FINAL)/nzt_tile.v $(HANDOFF_TILE_VIEWS)/nzt_tile.lef $(HANDOFF_TILE)/
	for corner in slow typ fast; do \
	  cp $(HANDOFF_TILE_FINAL)/nzt_tile_$$corner.spef $(HANDOFF_TILE_VIEWS)/nzt_tile_$$corner.lib $(HANDOFF_TILE)/; done
	for target in handoff-clock handoff-stress handoff-timing handoff-bad-inputs; do \
	  $(MAKE) --no-print-directory $$target || exit 1; done
	cd $(HANDOFF) && find nzt_top nzt_tile reports -type f | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256

# clock insertion from the clk pin through both levels, flat, one corner a session,
# on the netlists and SPEF of the package
HANDOFF_CLOCK := $(HANDOFF_WORK)/clock
HANDOFF_CLOCK_SDC := $(TOP_FUNC_SDC_FILE)
handoff_flat_libs = $(call top_cell_libs,$(1)) $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_LIB_DIR)/fakeram7_256x256.lib
handoff_clock_run = env FLAT_LIBS="$(call handoff_flat_libs,$(1))" CLOCK_LEVEL=flat TOP_TREE=1 MODE_SDC=$(3) \
  TILE_NETLIST=$(HANDOFF_TILE)/nzt_tile.v TILE_SPEF=$(HANDOFF_TILE)/nzt_tile_$(2).spef \
  TOP_NETLIST=$(HANDOFF_TOP)/nzt_top.v TOP_SPEF=$(HANDOFF_TOP)/nzt_top_$(2).spef \
  $(TOP_PIN) $(PNR_RUN) $(HANDOFF_SCRIPTS)/clock_tree.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

handoff-clock:
	mkdir -p $(HANDOFF_CLOCK) $(HANDOFF_REPORTS)
	$(call handoff_clock_run,SS,slow,$(HANDOFF_CLOCK_SDC),$(HANDOFF_CLOCK)/SS.log)
	$(call handoff_clock_run,TT,typ,$(HANDOFF_CLOCK_SDC),$(HANDOFF_CLOCK)/TT.log)
	$(call handoff_clock_run,FF,fast,$(HANDOFF_CLOCK_SDC),$(HANDOFF_CLOCK)/FF.log)
	python3 $(HANDOFF_SCRIPTS)/clock_report.py $(foreach corner,SS TT FF,--report $(corner) $(HANDOFF_CLOCK)/$(corner).log) \
	  --text $(HANDOFF_REPORTS)/clock_insertion.txt --tsv $(HANDOFF_REPORTS)/clock_insertion.tsv

# the 20,000-cycle workload with pm_ready low in 30% of cycles, on the RTL and on
# the routed netlists of both levels. The kit's RVT models are renamed for each Vt,
# and a 50 ps clock-to-QN delay keeps the flops from racing the clock tree in a
# zero-delay run. A bench probe reaches into the RTL's hierarchy, so it is left
# out of both runs.
HANDOFF_STRESS := $(HANDOFF_WORK)/stress
HANDOFF_BENCH   = $(filter-out %_probe.sv,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(HANDOFF_DESIGN)'))['bench']['files']))"))
HANDOFF_SIM_MODELS = $(wildcard $(TOP_ROOT)/sim/models/*.sv)
HANDOFF_SRAM_MODELS = $(TOP_ROOT)/sim/models/fakeram_256x128.sv $(TOP_ROOT)/sim/models/fakeram7_256x256.sv

handoff-stress:
	test -s $(HANDOFF_TOP)/nzt_top.v && test -s $(HANDOFF_TILE)/nzt_tile.v
	mkdir -p $(HANDOFF_STRESS) $(HANDOFF_REPORTS)
	for vt in L SL R; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #(0.05) (QN, int_fwire_IQN);/' \
	    $(ASAP7_MODELS) > $(HANDOFF_STRESS)/cells_$$vt.v; \
	done
	cd $(TOP_ROOT) && $(TOP_PIN) $(SIM_RUN) $(HANDOFF_SOURCES) $(HANDOFF_SIM_MODELS) $(HANDOFF_BENCH) --top nzt_tb \
	  +test=workload > $(HANDOFF_STRESS)/rtl.log 2>&1 || { tail -20 $(HANDOFF_STRESS)/rtl.log; exit 1; }
	cd $(TOP_ROOT) && $(TOP_PIN) $(SIM_RUN) $(SIM_NETLIST_ARGS) $(addprefix $(HANDOFF_STRESS)/cells_,L.v SL.v R.v) \
	  $(HANDOFF_SRAM_MODELS) $(HANDOFF_TILE)/nzt_tile.v $(HANDOFF_TOP)/nzt_top.v $(HANDOFF_BENCH) --top nzt_tb \
	  +test=workload > $(HANDOFF_STRESS)/netlist.log 2>&1 || { tail -20 $(HANDOFF_STRESS)/netlist.log; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/stress_summary.py \
	  --run rtl "the RTL, with the SRAM and cell models of sim/models" $(HANDOFF_STRESS)/rtl.log \
	  --run netlist "the routed netlists of the top and the tile, with the kit's cell models and the SRAM models" \
	  $(HANDOFF_STRESS)/netlist.log --out $(HANDOFF_REPORTS)/stress.txt

# flat timing from the own check's reports, made again first unless they are newer
# than the layouts of both levels
HANDOFF_FLAT ?= $(HANDOFF_ROOT)/own$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/flat
HANDOFF_FLAT_RUNS := func:SS shift:SS func:FF shift:FF
HANDOFF_FLAT_REPORTS = $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_FLAT)/$(subst :,_,$(run)).rpt)
HANDOFF_FLAT_ARGS = $(foreach run,$(HANDOFF_FLAT_RUNS),--report $(subst :, ,$(run)) $(HANDOFF_FLAT)/$(subst :,_,$(run)).rpt)

handoff-timing:
	mkdir -p $(HANDOFF_REPORTS)
	stale=0; for report in $(HANDOFF_FLAT_REPORTS); do \
	  test $$report -nt $(HANDOFF_LAYOUT)/nzt_top.odb && test $$report -nt $(HANDOFF_TILE_FINAL)/nzt_tile.v || stale=1; \
	done; test $$stale = 0 || $(MAKE) --no-print-directory own-flat-timing $(HANDOFF_OWN_VARS)
	python3 $(HANDOFF_SCRIPTS)/flat_summary.py $(HANDOFF_FLAT_ARGS) --out $(HANDOFF_REPORTS)/flat_timing.txt

# each report must fail on a bad input, and a case passes here only when its report fails as named
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff_expect_fail = ! ( $(1) ) > $(HANDOFF_BAD)/$(2).log 2>&1 && grep -E '$(3)' $(HANDOFF_BAD)/$(2).log && echo "seen to fail: $(2)"

handoff-bad-inputs:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/clock_report.py --report SS $(HANDOFF_BAD)/none.log \
	  --text $(HANDOFF_BAD)/clock.txt --tsv $(HANDOFF_BAD)/clock.tsv,clock_missing,^FAIL .*No such file)
	grep -v '^handoff: group srams' $(HANDOFF_CLOCK)/TT.log > $(HANDOFF_BAD)/TT_cut.log
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/clock_report.py --report SS $(HANDOFF_CLOCK)/SS.log \
	  --report TT $(HANDOFF_BAD)/TT_cut.log --text $(HANDOFF_BAD)/clock.txt \
	  --tsv $(HANDOFF_BAD)/clock.tsv,clock_cut,^FAIL  TT: no figures for srams)
	{ cat $(HANDOFF_CLOCK_SDC); echo 'set_clock_latency -source 500 [get_clocks clk]'; } > $(HANDOFF_BAD)/late_clock.sdc
	$(call handoff_clock_run,SS,slow,$(HANDOFF_BAD)/late_clock.sdc,$(HANDOFF_BAD)/clock_late_SS.log)
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/clock_report.py --report SS $(HANDOFF_BAD)/clock_late_SS.log \
	  --text $(HANDOFF_BAD)/clock.txt --tsv $(HANDOFF_BAD)/clock.tsv,clock_late,NOT MET)
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/stress_summary.py --run rtl RTL $(HANDOFF_BAD)/none.log \
	  --out $(HANDOFF_BAD)/stress.txt,stress_missing,^FAIL .*No such file)
	grep -v '^FIGURE stress_ready_low_pct' $(HANDOFF_STRESS)/rtl.log > $(HANDOFF_BAD)/rtl_cut.log
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/stress_summary.py --run rtl RTL $(HANDOFF_BAD)/rtl_cut.log \
	  --out $(HANDOFF_BAD)/stress.txt,stress_cut,no figure stress_ready_low_pct)
	sed 's/^FIGURE stress_pixels_per_cycle .*/FIGURE stress_pixels_per_cycle 21.000/' \
	  $(HANDOFF_STRESS)/netlist.log > $(HANDOFF_BAD)/stress_slow.log
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/stress_summary.py --run rtl RTL $(HANDOFF_STRESS)/rtl.log \
	  --run netlist netlist $(HANDOFF_BAD)/stress_slow.log --out $(HANDOFF_BAD)/stress.txt,stress_differ,differ in: pixels a cycle)
	sed '0,/^ XOR2x2_ASAP7_75t_L / s/^ XOR2x2_ASAP7_75t_L / XNOR2x2_ASAP7_75t_L /' \
	  $(HANDOFF_TILE)/nzt_tile.v > $(HANDOFF_BAD)/nzt_tile_xnor.v
	! cmp -s $(HANDOFF_TILE)/nzt_tile.v $(HANDOFF_BAD)/nzt_tile_xnor.v
	@$(call handoff_expect_fail,cd $(TOP_ROOT) && $(TOP_PIN) $(SIM_RUN) $(SIM_NETLIST_ARGS) \
	  $(addprefix $(HANDOFF_STRESS)/cells_,L.v SL.v R.v) $(HANDOFF_SRAM_MODELS) $(HANDOFF_BAD)/nzt_tile_xnor.v \
	  $(HANDOFF_TOP)/nzt_top.v $(HANDOFF_BENCH) --top nzt_tb +test=workload,stress_netlist_xnor,^BENCH FAIL)
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/stress_summary.py --run netlist netlist \
	  $(HANDOFF_BAD)/stress_netlist_xnor.log --out $(HANDOFF_BAD)/stress.txt,stress_fail,the testbench failed)
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/flat_summary.py --report func SS $(HANDOFF_BAD)/none.rpt \
	  --out $(HANDOFF_BAD)/flat.txt,flat_missing,^FAIL .*No such file)
	grep -v '^own: broadcast_setup' $(HANDOFF_FLAT)/func_SS.rpt > $(HANDOFF_BAD)/flat_cut.rpt
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/flat_summary.py --report func SS $(HANDOFF_BAD)/flat_cut.rpt \
	  --out $(HANDOFF_BAD)/flat.txt,flat_cut,no figure broadcast_setup)
	sed 's/^own: stall_setup [-0-9.]* /own: stall_setup -12.5 /' $(HANDOFF_FLAT)/func_SS.rpt > $(HANDOFF_BAD)/flat_negative.rpt
	@$(call handoff_expect_fail,python3 $(HANDOFF_SCRIPTS)/flat_summary.py \
	  $(subst $(HANDOFF_FLAT)/func_SS.rpt,$(HANDOFF_BAD)/flat_negative.rpt,$(HANDOFF_FLAT_ARGS)) \
	  --out $(HANDOFF_BAD)/flat.txt,flat_negative,violated: stall_setup)
