# timing of built layouts against another set of constraints, three levels, each endpoint
# under the limit sorted into groups; the layouts in build/ are read, never written
TRIAL_NAME     ?= trial-800
TRIAL          ?= $(OWN_ROOT)/$(TRIAL_NAME)
TRIAL_TILE_SDC ?= constraints/nzt_tile_1250_func.sdc
TRIAL_TOP_SDC_func  ?= constraints/nzt_top_1250_func.sdc
TRIAL_TOP_SDC_shift ?= constraints/nzt_top_1250_shift.sdc
TRIAL_LIMIT    ?= 10
TRIAL_SETUP_AIM ?= 10
TRIAL_HOLD_AIM ?= 5
TRIAL_THROUGH  ?= u_tile*/out_valid
TRIAL_RUNS     := tile_func_SS tile_func_FF top_func_SS top_func_FF top_shift_FF flat_func_SS flat_func_FF

trial_corner = $(if $(filter SS,$(1)),slow,fast)
trial_side = $(if $(filter SS,$(1)),max,min)
trial_dump_env = ENDPOINT_SIDE=$(call trial_side,$(3)) ENDPOINT_SLACK_MAX=$(TRIAL_LIMIT) \
  ENDPOINT_LEVEL=$(1) ENDPOINT_SDC=$(2) ENDPOINT_DUMP=$@
TRIAL_DUMP_RUN = $(OWN_PIN) $(PNR_RUN) $(abspath scripts/endpoint_slacks.tcl)

.PHONY: trial-800 trial-800-bad-dump
trial-800: $(addprefix $(TRIAL)/,$(addsuffix .groups,$(TRIAL_RUNS))) $(TRIAL)/flat_figures_SS.rpt
	cat $(filter %.groups,$^)
	grep -E '^own: (setup|hold|broadcast_setup|tile_setup|stall_setup|ready_setup)' $(TRIAL)/flat_figures_SS.rpt

TRIAL_DUMPS := $(addprefix $(TRIAL)/,$(addsuffix .dump,$(TRIAL_RUNS)))
.SECONDARY: $(TRIAL_DUMPS)
$(TRIAL_DUMPS): THREADS = $(OWN_THREADS)

# the tile alone; its report script extracts again, which must give the SPEF beside the database
$(TRIAL)/tile_func_%.dump: $(TRIAL_TILE_SDC) $(TILE_ROUTED_DB) scripts/endpoint_slacks.tcl
	mkdir -p $(@D)
	cd $(@D) && $(TILE_ROUTED_ENV) MODE_SDC=$(abspath $(TRIAL_TILE_SDC)) \
	  ROUTED_SPEF=$(TRIAL)/nzt_tile_$(call trial_corner,$*).spef TIMING_LIBS="$(TILE_LIBS_$*)" \
	  ENDPOINT_LOAD=$(abspath flow/tile/report_routed.tcl) $(call trial_dump_env,tile,$(TRIAL_TILE_SDC),$*) \
	  $(TRIAL_DUMP_RUN) > $(TRIAL)/tile_func_$*.log 2>&1 || { tail -20 $(TRIAL)/tile_func_$*.log; exit 1; }
	cmp $(TRIAL)/nzt_tile_$(call trial_corner,$*).spef $(TILE_FINAL)/nzt_tile_$(call trial_corner,$*).spef

# the top over the tile's timing models; the insertion is only for the report's table
trial_tile_insertion = $(if $(filter SS,$(1)),172.5,99.4)
trial_run_mode = $(firstword $(subst _, ,$(1)))
trial_run_corner = $(lastword $(subst _, ,$(1)))
$(TRIAL)/top_%.dump: $(TOP_FINAL)/nzt_top.odb scripts/endpoint_slacks.tcl
	mkdir -p $(@D)
	cd $(@D) && PLATFORM_DIR=$(TOP_PLATFORM) TOP_DB=$(TOP_FINAL)/nzt_top.odb \
	  TOP_SPEF=$(TRIAL)/nzt_top_$(call trial_corner,$(call trial_run_corner,$*)).spef \
	  TOP_SDC=$(abspath $(TRIAL_TOP_SDC_$(call trial_run_mode,$*))) \
	  TILE_INSERTION=$(call trial_tile_insertion,$(call trial_run_corner,$*)) \
	  TOP_LIBS="$(call top_cell_libs,$(call trial_run_corner,$*)) $(TOP_LIB_DIR)/fakeram_256x128.lib \
	    $(TOP_LIB_DIR)/fakeram7_256x256.lib $(TOP_TILE_VIEWS)nzt_tile_$(call trial_corner,$(call trial_run_corner,$*)).lib" \
	  ENDPOINT_LOAD=$(TOP_ROOT)/flow/top/report_routed.tcl ENDPOINT_THROUGH="$(TRIAL_THROUGH)" \
	  $(call trial_dump_env,top,$(TRIAL_TOP_SDC_$(call trial_run_mode,$*)),$(call trial_run_corner,$*)) \
	  $(TRIAL_DUMP_RUN) > $(TRIAL)/top_$*.log 2>&1 || { tail -20 $(TRIAL)/top_$*.log; exit 1; }
	cmp $(TRIAL)/nzt_top_$(call trial_corner,$(call trial_run_corner,$*)).spef \
	  $(TOP_FINAL)/nzt_top_$(call trial_corner,$(call trial_run_corner,$*)).spef

# flat, loaded as own-flat-timing loads it, with the SPEFs beside both databases
TRIAL_FLAT := $(TRIAL)/flat
$(TRIAL_FLAT)/nzt_top.v: $(OWN_TOP_DB)
	$(MAKE) --no-print-directory -f Makefile OWN_FLAT=$(TRIAL_FLAT) THREADS=$(OWN_THREADS) $@

$(TRIAL)/flat_func_SS.dump $(TRIAL)/flat_func_FF.dump: OWN_FLAT = $(TRIAL_FLAT)
$(TRIAL)/flat_func_%.dump: $(TRIAL_FLAT)/nzt_top.v scripts/endpoint_slacks.tcl
	cd $(@D) && env $(call own_flat_env,$*,$(call trial_corner,$*)) MODE_SDC=$(abspath $(TRIAL_TOP_SDC_func)) \
	  ENDPOINT_LOAD=$(abspath $(OWN_SCRIPTS)/flat_load.tcl) ENDPOINT_THROUGH="$(TRIAL_THROUGH)" \
	  $(call trial_dump_env,flat,$(TRIAL_TOP_SDC_func),$*) \
	  $(TRIAL_DUMP_RUN) > $(TRIAL)/flat_func_$*.log 2>&1 || { tail -20 $(TRIAL)/flat_func_$*.log; exit 1; }

# the figures of own-flat-timing at SS against the same constraints
$(TRIAL)/flat_figures_SS.rpt: OWN_FLAT = $(TRIAL_FLAT)
$(TRIAL)/flat_figures_SS.rpt: THREADS = $(OWN_THREADS)
$(TRIAL)/flat_figures_SS.rpt: $(TRIAL_FLAT)/nzt_top.v
	cd $(@D) && env $(call own_flat_env,SS,slow) MODE_SDC=$(abspath $(TRIAL_TOP_SDC_func)) \
	  $(OWN_PIN) $(PNR_RUN) $(abspath $(OWN_SCRIPTS)/flat_timing.tcl) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# groups, setup against its aim at SS and hold at FF
$(TRIAL)/%.groups: $(TRIAL)/%.dump scripts/endpoint_groups.py
	python3 scripts/endpoint_groups.py --aim $(if $(filter %_SS,$*),$(TRIAL_SETUP_AIM),$(TRIAL_HOLD_AIM)) $< > $@.new
	mv $@.new $@

# the grouping must stop on a damaged dump: a line cut short, a stray line, a dump cut off
trial-800-bad-dump: $(TRIAL)/tile_func_SS.dump
	mkdir -p $(TRIAL)/bad
	sed '3 s/ [^ ]*$$//' $< > $(TRIAL)/bad/short_line.dump
	sed '3 a Warning: parasitics missing on net x' $< > $(TRIAL)/bad/stray_line.dump
	head -n -1 $< > $(TRIAL)/bad/cut_off.dump
	for case in short_line:'cannot parse' stray_line:'cannot parse' cut_off:'cut short'; do \
	  name=$${case%%:*}; \
	  ! python3 scripts/endpoint_groups.py --aim $(TRIAL_SETUP_AIM) $(TRIAL)/bad/$$name.dump > $(TRIAL)/bad/$$name.log 2>&1 || exit 1; \
	  grep "$${case#*:}" $(TRIAL)/bad/$$name.log || exit 1; \
	  echo "seen to fail: $$name"; \
	done
