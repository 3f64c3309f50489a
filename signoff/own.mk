OWN_ROOT     := $(abspath $(or $(realpath build),build))
OWN_BUILD    := $(OWN_ROOT)/own$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
OWN_THREADS  ?= 4
# an optional prefix for the tools' commands, such as a CPU set; none is pinned here
OWN_PIN      ?=
OWN_SCRIPTS  := scripts/own

include tools/own.mk

# the top's latest layout: routed, then with its tree, then placed
OWN_TOP_RESULTS := $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/flow/results/asap7/nzt_top/base
OWN_TOP_DB   ?= $(firstword $(wildcard $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/final/nzt_top.odb $(OWN_TOP_RESULTS)/6_final.odb \
                  $(OWN_TOP_RESULTS)/5_route.odb $(OWN_TOP_RESULTS)/4_cts.odb) $(OWN_TOP_RESULTS)/3_place.odb)
OWN_TOP_TREE ?= $(if $(filter %/3_place.odb,$(OWN_TOP_DB)),0,1)
OWN_TOP_ROUTED ?= $(if $(filter %/3_place.odb %/4_cts.odb,$(OWN_TOP_DB)),0,1)

# the top's SPEF from its flow or its sign-off, or else extracted here from a routed top
own_top_spef = $(or $(firstword $(wildcard $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/final/nzt_top_$(1).spef \
  $(OWN_ROOT)/signoff/$(TOP_LEVEL)/parasitics/$(2).spef)),$(if $(filter 1,$(OWN_TOP_ROUTED)),$(OWN_FLAT)/nzt_top_extracted.spef))
OWN_TOP_SPEF_SS ?= $(call own_top_spef,slow,SS)
OWN_TOP_SPEF_TT ?= $(call own_top_spef,typ,TT)
OWN_TOP_SPEF_FF ?= $(call own_top_spef,fast,FF)

OWN_TILE_FINAL   := $(OWN_ROOT)/tile$(GRADE_SUFFIX)/final
OWN_TILE_NETLIST ?= $(OWN_TILE_FINAL)/nzt_tile.v
OWN_TILE_DEF     ?= $(OWN_TILE_FINAL)/nzt_tile.def

# cells of both levels, RVT only for the ports' driving cell, then the memories
own_libs = $(call asap7_libs,$(1)) $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib
OWN_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef $(OWN_ROOT)/tile$(GRADE_SUFFIX)/abstract/nzt_tile.lef

OWN_TARGETS := own-flat-timing own-boundary own-clock-insertion own-slvt own-ir-sum own-utilization own-xcheck bench-random-start \
               own-scan-flush own-spares own-bad-inputs

.PHONY: own-checks $(OWN_TARGETS)
own-flat-timing own-boundary own-clock-insertion own-scan-flush own-xcheck own-bad-inputs: THREADS = $(OWN_THREADS)

# every check, each to its end, then the list of verdicts
own-checks:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/verdicts.txt
	@for target in $(OWN_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target > $(OWN_BUILD)/$$target.log 2>&1; then \
	    echo "PASS  $$target" >> $(OWN_BUILD)/verdicts.txt; \
	  else echo "FAIL  $$target" >> $(OWN_BUILD)/verdicts.txt; fi; \
	done
	@echo "commit $$(git rev-parse --short HEAD), top $(OWN_TOP_DB)" >> $(OWN_BUILD)/verdicts.txt
	@cat $(OWN_BUILD)/verdicts.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/verdicts.txt

# spare groups of the routed layouts, every cell where placement fixed it
OWN_SPARES := $(OWN_BUILD)/spares
OWN_TILE_PLACED_DEF ?= $(OWN_ROOT)/tile$(GRADE_SUFFIX)/place/nzt_tile_placed.def
OWN_TOP_ROUTED_DEF ?= $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/final/nzt_top.def
OWN_TOP_PLACED_DEF ?= $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/nzt_top_placed.def
# spare cells that a metal-only change put to use, if any
OWN_SPARES_USED ?=

.PHONY: own-spares
own-spares:
	mkdir -p $(OWN_SPARES)
	status=0; \
	$(TILE_SPARE_CHECK) --def $(OWN_TILE_DEF) --reference $(OWN_TILE_PLACED_DEF) > $(OWN_SPARES)/tile.txt || status=1; \
	$(TOP_SPARE_CHECK) --def $(OWN_TOP_ROUTED_DEF) --reference $(OWN_TOP_PLACED_DEF) \
	  $(if $(OWN_SPARES_USED),--used $(OWN_SPARES_USED)) > $(OWN_SPARES)/top.txt || status=1; \
	cat $(OWN_SPARES)/tile.txt $(OWN_SPARES)/top.txt; exit $$status

# flat timing: the top's netlist over eight tiles, each level with its own parasitics
OWN_FLAT ?= $(OWN_BUILD)/flat
OWN_TOP_DEF ?= $(OWN_FLAT)/nzt_top.def
own_flat_env = FLAT_LIBS="$(call own_libs,$(1))" TOP_TREE=$(OWN_TOP_TREE) \
  TILE_NETLIST=$(OWN_TILE_NETLIST) TILE_SPEF=$(OWN_TILE_FINAL)/nzt_tile_$(2).spef \
  TOP_NETLIST=$(OWN_FLAT)/nzt_top.v TOP_SPEF=$(or $(OWN_TOP_SPEF_$(1)),$(OWN_FLAT)/nzt_top_estimate.spef)

$(OWN_FLAT)/nzt_top.v: $(OWN_TOP_DB) $(OWN_SCRIPTS)/flat_prepare.tcl
	mkdir -p $(@D)
	rm -f $(OWN_FLAT)/nzt_top_estimate.spef
	TOP_DB=$(OWN_TOP_DB) FLAT_DIR=$(OWN_FLAT) FLAT_LIBS="$(call own_libs,SS)" \
	  TOP_EXTRACT=$(if $(filter $(OWN_FLAT)/nzt_top_extracted.spef,$(OWN_TOP_SPEF_SS) $(OWN_TOP_SPEF_TT) $(OWN_TOP_SPEF_FF)),1,0) \
	  TOP_FLOW_DIR=$(abspath flow/top) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/flat_prepare.tcl > $(OWN_FLAT)/prepare.log 2>&1 \
	  || { tail -20 $(OWN_FLAT)/prepare.log; exit 1; }

own-flat-timing: $(OWN_FLAT)/nzt_top.v
	for run in func:SS shift:SS func:FF shift:FF; do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  case $$corner in \
	    SS) env $(call own_flat_env,SS,slow) MODE_SDC=$(abspath constraints/nzt_top$(GRADE_SUFFIX)_$$mode.sdc) \
	          $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/flat_timing.tcl > $(OWN_FLAT)/$${mode}_SS.rpt 2>&1 ;; \
	    FF) env $(call own_flat_env,FF,fast) MODE_SDC=$(abspath constraints/nzt_top$(GRADE_SUFFIX)_$$mode.sdc) \
	          $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/flat_timing.tcl > $(OWN_FLAT)/$${mode}_FF.rpt 2>&1 ;; \
	  esac; \
	done
	python3 $(OWN_SCRIPTS)/flat_verdict.py $(foreach run,func:SS shift:SS func:FF shift:FF,\
	  --report $(subst :, ,$(run)) $(OWN_FLAT)/$(subst :,_,$(run)).rpt) > $(OWN_FLAT)/verdict.txt; \
	  status=$$?; cat $(OWN_FLAT)/verdict.txt; exit $$status

# insertion and skew from the top's clk pin, or from the tile's while the top has no tree
OWN_CLOCK := $(OWN_BUILD)/clock
OWN_CLOCK_LEVEL := $(if $(filter 1,$(OWN_TOP_TREE)),flat,tile)
OWN_CLOCK_SDC ?= $(abspath $(if $(filter flat,$(OWN_CLOCK_LEVEL)),constraints/nzt_top$(GRADE_SUFFIX)_func.sdc,$(TILE_FUNC_SDC)))

own-clock-insertion: $(if $(filter flat,$(OWN_CLOCK_LEVEL)),$(OWN_FLAT)/nzt_top.v)
	mkdir -p $(OWN_CLOCK)
	for run in SS:slow TT:typ FF:fast; do \
	  corner=$${run%%:*}; spef=$${run##*:}; \
	  case $$corner in \
	    SS) libs="$(call own_libs,SS)"; top_spef="$(or $(OWN_TOP_SPEF_SS),$(OWN_FLAT)/nzt_top_estimate.spef)";; \
	    TT) libs="$(call own_libs,TT)"; top_spef="$(or $(OWN_TOP_SPEF_TT),$(OWN_FLAT)/nzt_top_estimate.spef)";; \
	    FF) libs="$(call own_libs,FF)"; top_spef="$(or $(OWN_TOP_SPEF_FF),$(OWN_FLAT)/nzt_top_estimate.spef)";; \
	  esac; \
	  FLAT_LIBS="$$libs" TOP_SPEF=$$top_spef TOP_TREE=$(OWN_TOP_TREE) CLOCK_LEVEL=$(OWN_CLOCK_LEVEL) \
	  TILE_NETLIST=$(OWN_TILE_NETLIST) TILE_SPEF=$(OWN_TILE_FINAL)/nzt_tile_$$spef.spef TOP_NETLIST=$(OWN_FLAT)/nzt_top.v \
	  MODE_SDC=$(OWN_CLOCK_SDC) \
	    $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/clock_insertion.tcl > $(OWN_CLOCK)/$$corner.rpt 2>&1; \
	done
	python3 $(OWN_SCRIPTS)/clock_verdict.py --level $(OWN_CLOCK_LEVEL) \
	  $(foreach corner,SS TT FF,--report $(corner) $(OWN_CLOCK)/$(corner).rpt) > $(OWN_CLOCK)/verdict.txt; \
	  status=$$?; cat $(OWN_CLOCK)/verdict.txt; exit $$status

# SLVT share of the standard cells
own-slvt: $(OWN_FLAT)/nzt_top.v
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_SCRIPTS)/slvt_share.py $(addprefix --lef ,$(OWN_LEFS)) --tile $(OWN_TILE_DEF) --top $(OWN_TOP_DEF) \
	  --max-pct 25 > $(OWN_BUILD)/slvt.txt; \
	  status=$$?; cat $(OWN_BUILD)/slvt.txt; exit $$status

# utilization from the tile's 58% start up to what routing holds, and only a ceiling for
# the top, whose die is set by its macros and pins
own-utilization: $(OWN_FLAT)/nzt_top.v
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_SCRIPTS)/utilization.py $(addprefix --lef ,$(OWN_LEFS)) \
	  --level tile $(OWN_TILE_DEF) 53 75 --level top $(OWN_TOP_DEF) 0 70 \
	  > $(OWN_BUILD)/utilization.txt; \
	  status=$$?; cat $(OWN_BUILD)/utilization.txt; exit $$status

# static drop: the top's at the tile pins and the tile's own, summed per rail, each from
# the newest sign-off run that wrote one, and only if that run read the layout in hand
OWN_TILE_IR ?= $(OWN_ROOT)/signoff/nzt_tile$(GRADE_SUFFIX)/ir
OWN_TOP_IR  ?= $(or $(firstword $(shell ls -td $(OWN_ROOT)/signoff/$(TOP_LEVEL)/ir $(OWN_ROOT)/signoff/top-*/ir 2>/dev/null)),$(OWN_ROOT)/signoff/$(TOP_LEVEL)/ir)
OWN_TOP_SIGNOFF_DEF ?= $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/final/nzt_top.def

own-ir-sum:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_SCRIPTS)/ir_sum.py --tile-ir $(OWN_TILE_IR) --top-ir $(OWN_TOP_IR) --max-pct 3.0 \
	  --tile-def $(OWN_TILE_DEF) --top-def $(OWN_TOP_SIGNOFF_DEF) \
	  > $(OWN_BUILD)/ir_sum.txt; \
	  status=$$?; cat $(OWN_BUILD)/ir_sum.txt; exit $$status

# four-state run of the RTL from X: reset, then traffic on every port
OWN_XCHECK := $(OWN_BUILD)/xcheck
OWN_DESIGN ?= $(if $(GRADE)$(OUTLINE),designs/$(TOP_LEVEL).json,design.json)
OWN_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")
OWN_MODELS := $(wildcard sim/models/*.sv)
OWN_XCHECK_CYCLES ?= 20000

own-xcheck:
	mkdir -p $(OWN_XCHECK)
	for seed in 1 2 3; do \
	  $(OWN_PIN) $(call SIM_SEEDED_RUN,$$seed) $(OWN_RTL) $(OWN_MODELS) tb/xcheck/xcheck_tb.sv --top xcheck_tb \
	    +cycles=$(OWN_XCHECK_CYCLES) > $(OWN_XCHECK)/seed$$seed.log 2>&1 \
	    || { tail -12 $(OWN_XCHECK)/seed$$seed.log; exit 1; }; \
	  grep -h '^xcheck:' $(OWN_XCHECK)/seed$$seed.log; \
	  grep -q '^xcheck: PASS' $(OWN_XCHECK)/seed$$seed.log || exit 1; \
	done

# scan flush of the whole block: the top's netlist over eight tiles, every chain through
# the top's ports, with the lengths that the two chain listings give. The top's listing
# names each chain by its port, and tile t's chain k is on port 4 + 2t + k. The kit's RVT models
# are renamed for each Vt, and a 50 ps clock-to-QN delay keeps flops behind clock gates
# from racing those on the bare clock in a zero-delay run.
OWN_FLUSH := $(OWN_BUILD)/flush
OWN_TOP_CHAINS  ?= $(OWN_ROOT)/top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)/flow/reports/asap7/nzt_top/base/scan_chains.txt
OWN_TILE_CHAINS ?= $(OWN_ROOT)/tile$(GRADE_SUFFIX)/flow/scan_chains.txt
OWN_FLUSH_NETLIST ?= $(OWN_FLAT)/nzt_top.v
own_chain_lengths = $$(awk 'FNR == 1 { file++ } file == 1 { top[$$1]++ } file == 2 { tile[$$1]++ } \
  END { for (c in top) printf "+length%d=%d ", c, top[c]; \
        for (t = 0; t < 8; t++) for (k = 0; k < 2; k++) printf "+length%d=%d ", 4 + 2 * t + k, tile[k] }' $(1) $(2))

$(OWN_FLUSH)/cells_L.v: $(ASAP7_MODELS)
	mkdir -p $(@D)
	for vt in L SL R; do \
	  cat $(ASAP7_MODELS) | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #(0.05) (QN, int_fwire_IQN);/' > $(@D)/cells_$$vt.v; \
	done

own-scan-flush: $(OWN_FLUSH)/cells_L.v $(OWN_FLUSH_NETLIST)
	test -s $(OWN_TOP_CHAINS) && test -s $(OWN_TILE_CHAINS)
	$(OWN_PIN) $(SIM_RUN) rtl/nzt_pkg.sv $(addprefix $(OWN_FLUSH)/cells_,L.v SL.v R.v) sim/models/fakeram_256x128.sv \
	  sim/models/fakeram7_256x256.sv $(OWN_TILE_NETLIST) $(OWN_FLUSH_NETLIST) $(OWN_SCRIPTS)/scan_flush_top_tb.sv \
	  --top scan_flush_top_tb +max_length=1500 $(call own_chain_lengths,$(OWN_TOP_CHAINS),$(OWN_TILE_CHAINS)) \
	  > $(OWN_FLUSH)/flush.log 2>&1; status=$$?; grep -E '^chain|^scan flush|ERROR' $(OWN_FLUSH)/flush.log; \
	  echo "netlist $(OWN_FLUSH_NETLIST) from $(OWN_TOP_DB)"; exit $$status

# each check must fail on a bad input, and a case passes here only when its check fails as named
OWN_BAD := $(OWN_BUILD)/bad
own_expect_fail = ! $(1) > $(OWN_BAD)/$(2).log 2>&1 && grep -E '$(3)' $(OWN_BAD)/$(2).log && echo "seen to fail: $(2)"

own-bad-inputs: $(OWN_FLAT)/nzt_top.v
	rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)/ir_drop/ir $(OWN_BAD)/ir_garbled/ir
	sed -e '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(OWN_TILE_DEF) > $(OWN_BAD)/tile_slvt.def
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/slvt_share.py $(addprefix --lef ,$(OWN_LEFS)) \
	  --tile $(OWN_BAD)/tile_slvt.def --top $(OWN_TOP_DEF),slvt,^tile .* FAIL$$)
	awk '/^ROW / && ++rows > 100 { next } { print }' $(OWN_TILE_DEF) > $(OWN_BAD)/tile_rows.def
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/utilization.py $(addprefix --lef ,$(OWN_LEFS)) \
	  --level tile $(OWN_BAD)/tile_rows.def 53 75,utilization,^tile .* FAIL)
	cp $(OWN_TILE_IR)/VDD.log $(OWN_BAD)/ir_drop/ir/VDD.log
	cp $(OWN_TILE_IR)/../report.json $(OWN_BAD)/ir_drop/report.json
	for rail in VDD VSS; do \
	  awk -F, -v rail=$$rail 'NR == 1 { print; next } NR < 200 { $$1 = "u_tile3"; $$6 = (rail == "VDD") ? 0.672 : 0.003 } { print }' OFS=, \
	    $(OWN_TILE_IR)/$$rail.voltage.csv > $(OWN_BAD)/ir_drop/ir/$$rail.voltage.csv; \
	done
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/ir_sum.py --tile-ir $(OWN_TILE_IR) --top-ir $(OWN_BAD)/ir_drop/ir \
	  --tile-def $(OWN_TILE_DEF) --top-def $(OWN_TILE_DEF),ir_drop,^VDD +sum .* FAIL$$)
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/ir_sum.py --tile-ir $(OWN_TILE_IR) --top-ir $(OWN_BAD)/ir_drop/ir \
	  --tile-def $(OWN_TILE_DEF) --top-def $(OWN_BAD)/tile_rows.def,ir_other_layout,another layout)
	cp -r $(OWN_TILE_IR)/. $(OWN_BAD)/ir_garbled/ir/
	cp $(OWN_TILE_IR)/../report.json $(OWN_BAD)/ir_garbled/report.json
	sed -i '2 s/,[^,]*$$/,n\/a/' $(OWN_BAD)/ir_garbled/ir/VDD.voltage.csv
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/ir_sum.py --tile-ir $(OWN_BAD)/ir_garbled/ir --top-ir $(OWN_TILE_IR) \
	  --tile-def $(OWN_TILE_DEF) --top-def $(OWN_TILE_DEF),ir_garbled,^FAIL +tile VDD)
	sed -E 's/-period [0-9.]+ (\[get_ports clk\])/-period 600 \1/' constraints/nzt_top$(GRADE_SUFFIX)_func.sdc > $(OWN_BAD)/fast_clock.sdc
	env $(call own_flat_env,SS,slow) MODE_SDC=$(OWN_BAD)/fast_clock.sdc \
	  $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/flat_timing.tcl > $(OWN_BAD)/fast_clock.rpt 2>&1
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/flat_verdict.py --report func SS $(OWN_BAD)/fast_clock.rpt,flat_negative,^setup .* FAIL)
	grep -v '^own: stall_setup' $(OWN_BAD)/fast_clock.rpt > $(OWN_BAD)/cut.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/flat_verdict.py --report func SS $(OWN_BAD)/cut.rpt,flat_cut,no figure stall_setup)
	sed 's/second_valid_q <= 1.b0;/second_valid_q <= second_valid_q;/' rtl/nzt_output_queue.sv > $(OWN_BAD)/nzt_output_queue.sv
	@$(call own_expect_fail,$(SIM_RUN) $(subst rtl/nzt_output_queue.sv,$(OWN_BAD)/nzt_output_queue.sv,$(OWN_RTL)) \
	  $(OWN_MODELS) tb/xcheck/xcheck_tb.sv --top xcheck_tb,xcheck_unreset,unknown clk-domain output)
	sed "0,/\.SI([^)]*)/ s/\.SI([^)]*)/.SI(1'b0)/" $(OWN_TILE_NETLIST) > $(OWN_BAD)/nzt_tile_cut.v
	@$(call own_expect_fail,$(MAKE) --no-print-directory own-scan-flush OWN_FLUSH=$(OWN_BAD)/flush_cut \
	  OWN_TILE_NETLIST=$(OWN_BAD)/nzt_tile_cut.v,flush_cut,^chain +[0-9]+ .* [1-9][0-9]* errors  FAIL)
	head -n -1 $(OWN_TILE_CHAINS) > $(OWN_BAD)/tile_chains_short.txt
	@$(call own_expect_fail,$(MAKE) --no-print-directory own-scan-flush OWN_FLUSH=$(OWN_BAD)/flush_short \
	  OWN_TILE_CHAINS=$(OWN_BAD)/tile_chains_short.txt,flush_short,[1-9][0-9]* errors  FAIL)
	{ cat $(OWN_CLOCK_SDC); echo 'set_clock_latency -source 500 [get_clocks clk]'; } > $(OWN_BAD)/late_clock.sdc
	@$(call own_expect_fail,$(MAKE) --no-print-directory own-clock-insertion OWN_CLOCK=$(OWN_BAD)/clock_late \
	  OWN_CLOCK_SDC=$(OWN_BAD)/late_clock.sdc,clock_late,^SS .* FAIL$$)
	awk '/^ROW broadcast/ && !raised { $$4 = $$4 + 20; raised = 1 } { print }' $(OWN_BOUNDARY)/model_SS.rpt > $(OWN_BAD)/boundary_optimistic.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/boundary_table.py --side setup --flat $(OWN_BOUNDARY)/flat_SS.rpt \
	  --flat-separate $(OWN_BOUNDARY)/separate_SS.rpt --model $(OWN_BAD)/boundary_optimistic.rpt,boundary_optimistic,^boundary setup: FAIL)
	grep -v '^boundary: done' $(OWN_BOUNDARY)/model_SS.rpt > $(OWN_BAD)/boundary_cut.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/boundary_table.py --side setup --flat $(OWN_BOUNDARY)/flat_SS.rpt \
	  --flat-separate $(OWN_BOUNDARY)/separate_SS.rpt --model $(OWN_BAD)/boundary_cut.rpt,boundary_cut,did not finish)
	earliest=$$(sed -n 's/^input minimum: .*, earliest \([-0-9.]*\) ps at .*/\1/p' $(OWN_BOUNDARY)/table_input_minimum.txt); \
	  test -n "$$earliest" && { cat $(OWN_TILE_SDC); echo "set broadcast_min_ps $$(awk -v ps=$$earliest 'BEGIN { print int(ps) + 1 }')"; \
	  echo 'set_input_delay {*}$$outside -min $$broadcast_min_ps [get_ports in_*]'; } > $(OWN_BAD)/tile_min_high.sdc
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BOUNDARY)/model_FF.rpt \
	  --sdc $(OWN_BAD)/tile_min_high.sdc --netlist $(OWN_TILE_NETLIST),input_min_high,^FAIL .* under their minimum)
	grep -v '^set broadcast_min_ps' $(OWN_BAD)/tile_min_high.sdc > $(OWN_BAD)/tile_min_unset.sdc
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BOUNDARY)/model_FF.rpt \
	  --sdc $(OWN_BAD)/tile_min_unset.sdc --netlist $(OWN_TILE_NETLIST),input_min_unset,broadcast_min_ps is not set)
	grep -v -e '-min' $(OWN_TILE_SDC) > $(OWN_BAD)/tile_min_none.sdc
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BOUNDARY)/model_FF.rpt \
	  --sdc $(OWN_BAD)/tile_min_none.sdc --netlist $(OWN_TILE_NETLIST),input_min_none,without a minimum input delay)
	awk '/^INPUT / && !cut { cut = 1; next } { print }' $(OWN_BOUNDARY)/flat_FF.rpt > $(OWN_BAD)/input_cut.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BAD)/input_cut.rpt --pins $(OWN_BOUNDARY)/model_FF.rpt \
	  --sdc $(OWN_TILE_SDC) --netlist $(OWN_TILE_NETLIST),input_cut,tile inputs timed)
	awk '/^PIN / && !cut { cut = 1; next } { print }' $(OWN_BOUNDARY)/model_FF.rpt > $(OWN_BAD)/pin_cut.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BAD)/pin_cut.rpt \
	  --sdc $(OWN_TILE_SDC) --netlist $(OWN_TILE_NETLIST),pin_cut,tile pins timed as loads)
	awk '/^PIN / && !early { $$4 = $$4 - 300; early = 1 } { print }' $(OWN_BOUNDARY)/model_FF.rpt > $(OWN_BAD)/pin_early.rpt
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BAD)/pin_early.rpt \
	  --sdc $(OWN_TILE_SDC) --netlist $(OWN_TILE_NETLIST),pin_early,^FAIL .* 1 of [0-9]* pins under their minimum)
	@$(call own_expect_fail,python3 $(OWN_SCRIPTS)/tile_reference.py --sdc $(OWN_TILE_SIGNOFF)/timing/func/FF/effective.sdc \
	  --report $(OWN_TILE_SIGNOFF)/report.json --tile-def $(OWN_BAD)/tile_rows.def,reference_other_layout,another layout)
	awk '/^ *- spare_tile_0_inv_1 / && !moved { sub(/FIXED \( [0-9]+/, "FIXED ( 0"); moved = 1 } { print }' $(OWN_TILE_DEF) > $(OWN_BAD)/spare_moved.def
	@$(call own_expect_fail,$(TILE_SPARE_CHECK) --def $(OWN_BAD)/spare_moved.def --reference $(OWN_TILE_PLACED_DEF),spare_moved,^FAIL  kept )

# tile boundary paths: the tile's timing model against flat timing, setup at SS and hold at FF
OWN_BOUNDARY := $(OWN_BUILD)/boundary
OWN_TILE_VIEWS := $(OWN_ROOT)/tile$(GRADE_SUFFIX)/abstract
own_boundary_env = $(call own_flat_env,$(1),$(2)) TILE_LIB=$(OWN_TILE_VIEWS)/nzt_tile_$(2).lib \
  MODE_SDC=$(abspath constraints/nzt_top$(GRADE_SUFFIX)_func.sdc) BOUNDARY_SIDE=$(3) TILE_REFERENCE="$$(cat $(OWN_BOUNDARY)/reference.txt)"

# The tile's input delays count from a register pin that the mean-arrival helper picks per
# corner. It is read from the FF constraints of the tile's sign-off, which must have read the
# tile's layout in hand, because the routed tile's own SDC was written with both corners loaded
# and names another pin.
OWN_TILE_SIGNOFF ?= $(OWN_ROOT)/signoff/nzt_tile$(GRADE_SUFFIX)
OWN_TILE_SDC ?= $(TILE_FUNC_SDC)

.PHONY: own-boundary
own-boundary: $(OWN_FLAT)/nzt_top.v
	mkdir -p $(OWN_BOUNDARY)
	python3 $(OWN_SCRIPTS)/tile_reference.py --sdc $(OWN_TILE_SIGNOFF)/timing/func/FF/effective.sdc \
	  --report $(OWN_TILE_SIGNOFF)/report.json --tile-def $(OWN_TILE_DEF) > $(OWN_BOUNDARY)/reference.txt
	for run in SS:slow:max FF:fast:min; do \
	  corner=$$(echo $$run | cut -d: -f1); \
	  for name in flat separate model; do \
	    view=$$name; hook=; \
	    if [ $$name = separate ]; then view=flat; hook=$(TIMER_SEPARATE_INPUTS); fi; \
	    case $$corner in \
	      SS) env $(call own_boundary_env,SS,slow,max) BOUNDARY_VIEW=$$view TIMER_HOOK=$$hook \
	            $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/boundary_paths.tcl > $(OWN_BOUNDARY)/$${name}_SS.rpt 2>&1 ;; \
	      FF) env $(call own_boundary_env,FF,fast,min) BOUNDARY_VIEW=$$view TIMER_HOOK=$$hook \
	            $(OWN_PIN) $(PNR_RUN) $(OWN_SCRIPTS)/boundary_paths.tcl > $(OWN_BOUNDARY)/$${name}_FF.rpt 2>&1 ;; \
	    esac || { tail -5 $(OWN_BOUNDARY)/$${name}_$$corner.rpt; exit 1; }; \
	  done; \
	done
	status=0; \
	for side in setup:SS hold:FF; do \
	  corner=$${side##*:}; \
	  python3 $(OWN_SCRIPTS)/boundary_table.py --side $${side%%:*} --flat $(OWN_BOUNDARY)/flat_$$corner.rpt \
	    --flat-separate $(OWN_BOUNDARY)/separate_$$corner.rpt --model $(OWN_BOUNDARY)/model_$$corner.rpt \
	    > $(OWN_BOUNDARY)/table_$${side%%:*}.txt || status=1; \
	  cat $(OWN_BOUNDARY)/table_$${side%%:*}.txt; \
	done; \
	python3 $(OWN_SCRIPTS)/input_minimum.py --report $(OWN_BOUNDARY)/flat_FF.rpt --pins $(OWN_BOUNDARY)/model_FF.rpt --sdc $(OWN_TILE_SDC) \
	  --netlist $(OWN_TILE_NETLIST) > $(OWN_BOUNDARY)/table_input_minimum.txt || status=1; \
	cat $(OWN_BOUNDARY)/table_input_minimum.txt; exit $$status

# The same checks on a metal-only change: the changed top's layout and the flow's
# parasitics of it, its sign-off's drop, the patched RTL and testbench. The checks' bad inputs are planted in
# the routed top's build by own-bad-inputs; the spares' list of cells in use gets its own.
OWN_ECO_TARGETS := own-flat-timing own-boundary own-clock-insertion own-slvt own-ir-sum own-utilization \
                   own-xcheck bench-random-start own-scan-flush own-spares
OWN_ECO_SIGNOFF := $(OWN_ROOT)/signoff/nzt_top_eco
OWN_ECO_VARS = OWN_BUILD=$(OWN_ROOT)/own-eco OWN_TARGETS="$(OWN_ECO_TARGETS)" \
  OWN_TOP_DB=$(OWN_ROOT)/eco/final/nzt_top.odb OWN_TOP_ROUTED_DEF=$(OWN_ROOT)/eco/final/nzt_top.def \
  OWN_TOP_SIGNOFF_DEF=$(OWN_ROOT)/eco/final/nzt_top.def OWN_TOP_IR=$(OWN_ECO_SIGNOFF)/ir \
  OWN_TOP_SPEF_SS=$(OWN_ROOT)/eco/final/nzt_top_slow.spef OWN_TOP_SPEF_TT=$(OWN_ROOT)/eco/final/nzt_top_typ.spef \
  OWN_TOP_SPEF_FF=$(OWN_ROOT)/eco/final/nzt_top_fast.spef OWN_SPARES_USED=$(OWN_ROOT)/eco/plan/used.txt \
  OWN_DESIGN=build/eco/design.json BENCH_FILES="build/eco/src/tb/nzt_tb_pkg.sv build/eco/src/tb/nzt_tb.sv tb/nzt_tb_probe.sv"

.PHONY: own-checks-eco own-spares-eco-bad
own-checks-eco:
	$(MAKE) --no-print-directory own-checks $(OWN_ECO_VARS)
	$(MAKE) --no-print-directory own-spares-eco-bad $(OWN_ECO_VARS)

# a used spare left off the list reads as one taken off its tie
own-spares-eco-bad:
	mkdir -p $(OWN_BAD)
	sed 1d $(OWN_SPARES_USED) > $(OWN_BAD)/used_short.txt
	@$(call own_expect_fail,$(TOP_SPARE_CHECK) --def $(OWN_TOP_ROUTED_DEF) --reference $(OWN_TOP_PLACED_DEF) \
	  --used $(OWN_BAD)/used_short.txt,spare_unlisted,^FAIL  tied )
