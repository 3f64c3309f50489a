# own tests of revision 0x02's registers and of the fill port's SRAM writes, each run in the
# simulator and in Verilator; verdicts and logs go to build/own/tests
OWN_TESTS      ?= $(OWN_BUILD)/tests
TEST_THREADS   ?= 3
TEST_SEEDS     ?= 1 2 3
TEST_VECTORS   := $(wildcard tests/registers/registers_*.hex)
TEST_RTL        = $(OWN_RTL)
REGISTER_FILES := tb/nzt_tb_pkg.sv tb/nzt_sram_writes.sv tb/nzt_tb_registers.sv
SRAM_BENCH_FILES := tb/nzt_tb_pkg.sv tb/nzt_tb.sv tb/nzt_sram_writes.sv tb/nzt_sram_writes_bind.sv
BENCH_RUNS      = $(OWN_TESTS)/bench_runs.txt
TEST_BIN       ?= $(OWN_BUILD)/tests/verilator
TEST_PLUSARGS  ?=

VERILATOR      ?= verilator
VERILATOR_ARGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  --output-split-cfuncs 1000
# the locked testbench's root is one function of some 15 MB of C++, which takes minutes to optimize
VERILATOR_OPT  ?= -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SRAM_BENCH_OPT ?= -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0"

# a run passes when it exits 0, prints no BENCH FAIL and ends on BENCH PASS
test_verdict = if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(1) && [ "$$(grep '^BENCH' $(1) | tail -1)" = "BENCH PASS" ]; \
  then echo "PASS  $(2)"; else echo "FAIL  $(2)"; fi >> $(3)

test_summary = cat $(1); test -s $(1) && ! grep -q '^FAIL' $(1)

# the collision run writes nothing, but the runs together must
sram_total = awk '/^sram writes: / { total += $$3 } END { print "SRAM writes checked: " total; exit total == 0 }' $(1)

.PHONY: test-vectors test-registers test-registers-verilator test-sram-writes test-sram-writes-verilator \
  test-fill-valid-mutant test-bad-inputs

# cores in CI
CORES.test-registers = $(TEST_THREADS)
CORES.test-registers-verilator = $(TEST_THREADS)
CORES.test-sram-writes = $(TEST_THREADS)
CORES.test-sram-writes-verilator = $(TEST_THREADS)
CORES.test-fill-valid-mutant = $(TEST_THREADS)
CORES.test-gather-valid = $(TEST_THREADS)
CORES.test-gather-valid-mutant = $(TEST_THREADS)
CORES.test-reset-edges-mutant = $(TEST_THREADS)
CORES.test-release-counts = $(TEST_THREADS)

# the generator must still write the committed vectors, its command line aside
test-vectors:
	rm -rf $(OWN_TESTS)/vectors && mkdir -p $(OWN_TESTS)/vectors
	python3 model/make_vectors.py --out $(OWN_TESTS)/vectors/cases
	for seed in 1 2; do python3 model/make_vectors.py --registers --out $(OWN_TESTS)/vectors/registers --seed $$seed; done
	status=0; \
	for file in tests/cases/directed.hex tests/cases/random.hex $(TEST_VECTORS); do \
	  made=$(OWN_TESTS)/vectors/$$(basename $$(dirname $$file))/$$(basename $$file); \
	  tail -n +2 $$file > $(OWN_TESTS)/vectors/committed.hex; \
	  tail -n +2 $$made > $(OWN_TESTS)/vectors/made.hex 2>/dev/null; \
	  if cmp -s $(OWN_TESTS)/vectors/committed.hex $(OWN_TESTS)/vectors/made.hex; then echo "same  $$file"; \
	  else echo "differs  $$file"; status=1; fi; \
	done; exit $$status

# every register stream at every seed
test-registers:
	mkdir -p $(OWN_TESTS)/registers
	rm -f $(OWN_TESTS)/registers/*.log $(OWN_TESTS)/registers/verdicts.txt
	test -n "$(TEST_VECTORS)"
	for vectors in $(TEST_VECTORS); do \
	  for seed in $(TEST_SEEDS); do \
	    name=$$(basename $$vectors .hex),seed-$$seed; log=$(OWN_TESTS)/registers/$$name.log; \
	    $(OWN_PIN) $(call SIM_LIMITED_RUN,$$seed,$(TEST_THREADS)) $(TEST_RTL) $(OWN_MODELS) $(REGISTER_FILES) \
	      --top nzt_tb_registers +vectors=$$vectors +seed=$$seed $(TEST_PLUSARGS) > $$log 2>&1; status=$$?; \
	    $(call test_verdict,$$log,$$name,$(OWN_TESTS)/registers/verdicts.txt); \
	  done; \
	done
	@$(call test_summary,$(OWN_TESTS)/registers/verdicts.txt)

$(TEST_BIN)/registers: $(TEST_RTL) $(OWN_MODELS) $(REGISTER_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) $(VERILATOR_OPT) -j $(TEST_THREADS) --Mdir $(@D)/registers.obj --top-module nzt_tb_registers \
	  -o $(abspath $@) $(TEST_RTL) $(OWN_MODELS) $(REGISTER_FILES) > $(@D)/registers.build.log 2>&1 \
	  || { tail -20 $(@D)/registers.build.log; exit 1; }

# the streams of one seed side by side
test-registers-verilator: $(TEST_BIN)/registers
	mkdir -p $(OWN_TESTS)/verilator
	rm -f $(OWN_TESTS)/verilator/registers-*.log $(OWN_TESTS)/verilator/registers.txt
	test -n "$(TEST_VECTORS)"
	for seed in $(TEST_SEEDS); do \
	  for vectors in $(TEST_VECTORS); do \
	    log=$(OWN_TESTS)/verilator/registers-$$(basename $$vectors .hex),seed-$$seed.log; \
	    { $< +vectors=$$vectors +seed=$$seed > $$log 2>&1; echo $$? > $$log.status; } & \
	  done; wait; \
	  for vectors in $(TEST_VECTORS); do \
	    name=$$(basename $$vectors .hex),seed-$$seed; log=$(OWN_TESTS)/verilator/registers-$$name.log; \
	    status=$$(cat $$log.status); \
	    $(call test_verdict,$$log,$$name,$(OWN_TESTS)/verilator/registers.txt); \
	  done; \
	done
	@$(call test_summary,$(OWN_TESTS)/verilator/registers.txt)

# the locked testbench's runs with the SRAM write check bound in
$(BENCH_RUNS): design.json
	mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $@

# The targets that read the run list, longest first. CI writes the list once with bench-runs
# before it starts them, since side by side each would write it.
BENCH_RUNS_TARGETS := test-gather-valid-mutant test-reset-edges-mutant test-sram-writes-verilator \
  test-gather-valid test-release-counts test-sram-writes

.PHONY: bench-runs
bench-runs: $(BENCH_RUNS)

test-sram-writes: $(BENCH_RUNS)
	mkdir -p $(OWN_TESTS)/sram-writes
	rm -f $(OWN_TESTS)/sram-writes/*.log $(OWN_TESTS)/sram-writes/verdicts.txt
	while read -r run; do \
	  name=$$(echo $$run | tr -d + | tr ' =' ',-'); log=$(OWN_TESTS)/sram-writes/$$name.log; \
	  $(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(TEST_RTL) $(OWN_MODELS) $(SRAM_BENCH_FILES) \
	    --top nzt_tb $$run > $$log 2>&1; status=$$?; \
	  grep -q '^sram writes: [0-9]* seen, 0 mismatches, 0 still owed' $$log || status=1; \
	  $(call test_verdict,$$log,$$name,$(OWN_TESTS)/sram-writes/verdicts.txt); \
	done < $(BENCH_RUNS)
	@$(call test_summary,$(OWN_TESTS)/sram-writes/verdicts.txt)
	@$(call sram_total,$(OWN_TESTS)/sram-writes/*.log)

$(TEST_BIN)/sram_bench: $(TEST_RTL) $(OWN_MODELS) $(SRAM_BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_ARGS) $(SRAM_BENCH_OPT) -j $(TEST_THREADS) --Mdir $(@D)/sram_bench.obj --top-module nzt_tb \
	  -o $(abspath $@) $(TEST_RTL) $(OWN_MODELS) $(SRAM_BENCH_FILES) > $(@D)/sram_bench.build.log 2>&1 \
	  || { tail -20 $(@D)/sram_bench.build.log; exit 1; }

test-sram-writes-verilator: $(TEST_BIN)/sram_bench $(BENCH_RUNS)
	mkdir -p $(OWN_TESTS)/verilator
	rm -f $(OWN_TESTS)/verilator/sram-*.log $(OWN_TESTS)/verilator/sram.txt
	while read -r run; do \
	  name=$$(echo $$run | tr -d + | tr ' =' ',-'); log=$(OWN_TESTS)/verilator/sram-$$name.log; \
	  $< $$run > $$log 2>&1; status=$$?; \
	  grep -q '^sram writes: [0-9]* seen, 0 mismatches, 0 still owed' $$log || status=1; \
	  $(call test_verdict,$$log,$$name,$(OWN_TESTS)/verilator/sram.txt); \
	done < $(BENCH_RUNS)
	@$(call test_summary,$(OWN_TESTS)/verilator/sram.txt)
	@$(call sram_total,$(OWN_TESTS)/verilator/sram-*.log)

# The fill parser's registered fill_valid stuck at 1, the sign-off's one surviving mutant:
# the register test must pass on the RTL and fail on a copy with the mutant.
MUTANT_DIR := $(OWN_TESTS)/mutant-fill-valid

test-fill-valid-mutant:
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	sed "s/stage_valid_q <= fill_valid;/stage_valid_q <= 1'b1;/" rtl/nzt_fill_parser.sv > $(MUTANT_DIR)/nzt_fill_parser.sv
	! cmp -s rtl/nzt_fill_parser.sv $(MUTANT_DIR)/nzt_fill_parser.sv
	$(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(TEST_RTL) $(OWN_MODELS) $(REGISTER_FILES) \
	  --top nzt_tb_registers +vectors=tests/registers/registers_1.hex +seed=1 > $(MUTANT_DIR)/rtl.log 2>&1; status=$$?; \
	  $(call test_verdict,$(MUTANT_DIR)/rtl.log,RTL,$(MUTANT_DIR)/verdicts.txt)
	$(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(subst rtl/nzt_fill_parser.sv,$(MUTANT_DIR)/nzt_fill_parser.sv,$(TEST_RTL)) \
	  $(OWN_MODELS) $(REGISTER_FILES) --top nzt_tb_registers +vectors=tests/registers/registers_1.hex +seed=1 \
	  > $(MUTANT_DIR)/mutant.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'sram writes: plane macro .* with no fill beat to write' $(MUTANT_DIR)/mutant.log; \
	  then echo "KILLED  stage_valid_q stuck at 1"; else echo "SURVIVED  stage_valid_q stuck at 1"; fi >> $(MUTANT_DIR)/verdicts.txt
	grep -m 2 'sram writes: ' $(MUTANT_DIR)/mutant.log || true
	cat $(MUTANT_DIR)/verdicts.txt
	grep -q '^PASS  RTL' $(MUTANT_DIR)/verdicts.txt && grep -q '^KILLED' $(MUTANT_DIR)/verdicts.txt

# Each check above must fail on a bad input: a changed copy of an RTL module, of the
# vectors or of a design description under build/, given in place of the original. A case
# passes here only when the check fails with the message named.
TEST_BAD := $(OWN_BUILD)/tests-bad
comma := ,
test_expect_fail = ! $(MAKE) --no-print-directory $(1) OWN_TESTS=$(TEST_BAD)/$(strip $(2)) > $(TEST_BAD)/$(strip $(2)).log 2>&1 \
  && cat $(TEST_BAD)/$(strip $(2)).log $(TEST_BAD)/$(strip $(2))/*/*.log 2>/dev/null | grep -m 1 -E '$(strip $(3))' \
  && echo "seen to fail: $(strip $(2))"
bad_rtl = $(subst rtl/$(1),$(TEST_BAD)/$(2)/$(1),$(TEST_RTL))
overrun_set := single_second_q\[3\] \&\& fill_error_status_q) begin

test-bad-inputs:
	rm -rf $(TEST_BAD) && mkdir -p $(TEST_BAD)/rtl_id $(TEST_BAD)/rtl_clear $(TEST_BAD)/rtl_count $(TEST_BAD)/rtl_unused
	python3 scripts/own/flip_id_write.py tests/registers/registers_1.hex $(TEST_BAD)/registers_1.hex
	@$(call test_expect_fail,test-vectors TEST_VECTORS=$(TEST_BAD)/registers_1.hex,vectors_changed,^differs)
	@$(call test_expect_fail,test-registers TEST_VECTORS=$(TEST_BAD)/registers_1.hex TEST_SEEDS=1,\
	  id_write_expected_ok,write of 00[0-3] gave 00000000 pslverr 1$(comma) the model 00000000 pslverr 0)
	@$(call test_expect_fail,test-registers-verilator TEST_VECTORS=$(TEST_BAD)/registers_1.hex TEST_SEEDS=1,\
	  id_write_expected_ok_verilator,write of 00[0-3] gave 00000000 pslverr 1$(comma) the model 00000000 pslverr 0)
	@$(call test_expect_fail,test-registers TEST_VECTORS=tests/registers/registers_1.hex TEST_SEEDS=1 TEST_PLUSARGS=+first_delay=12,\
	  header_delays_late,sweep 0: 0 delays fit)
	sed 's/(access && id_hit && apb_pwrite) ||//' rtl/nzt_apb_port.sv > $(TEST_BAD)/rtl_id/nzt_apb_port.sv
	@$(call test_expect_fail,test-registers TEST_RTL="$(call bad_rtl,nzt_apb_port.sv,rtl_id)" TEST_SEEDS=1,\
	  id_write_no_error,write of 00[0-3] gave 00000000 pslverr 0)
	sed 's/$(overrun_set)/single_second_q[3] \&\& fill_error_status_q \&\& !(status_write \&\& wdata_q[1])) begin/' \
	  rtl/nzt_reg_file.sv > $(TEST_BAD)/rtl_clear/nzt_reg_file.sv
	@$(call test_expect_fail,test-registers TEST_RTL="$(call bad_rtl,nzt_reg_file.sv,rtl_clear)" TEST_SEEDS=1,\
	  overrun_clear_wins,sweep [01]: 0 delays fit)
	sed 's/$(overrun_set)/single_second_q[3] \&\& fill_error_status_q \&\& count_enable_q) begin/' \
	  rtl/nzt_reg_file.sv > $(TEST_BAD)/rtl_count/nzt_reg_file.sv
	@$(call test_expect_fail,test-registers TEST_RTL="$(call bad_rtl,nzt_reg_file.sv,rtl_count)" TEST_SEEDS=1,\
	  overrun_needs_count_enable,read of 008 gave 00000001 pslverr 0$(comma) the model 00000003)
	sed 's/assign plane_wdata\[3\]\[127:97\] = 31.d0;/assign plane_wdata[3][127:97] = stage_data_q[255:225];/' \
	  rtl/nzt_fill_parser.sv > $(TEST_BAD)/rtl_unused/nzt_fill_parser.sv
	@$(call test_expect_fail,test-sram-writes TEST_RTL="$(call bad_rtl,nzt_fill_parser.sv,rtl_unused)",\
	  unused_bits_written,sram writes: plane macro 3 written at row)
	@$(call test_expect_fail,test-sram-writes-verilator TEST_RTL="$(call bad_rtl,nzt_fill_parser.sv,rtl_unused)" \
	  TEST_BIN=$(TEST_BAD)/bin,unused_bits_written_verilator,sram writes: plane macro 3 written at row)
	sed 's/wait_cycles(1000);/wait_cycles(1001);/' $(RELEASE_BENCH_COPY) > $(TEST_BAD)/nzt_tb_v1.3_peak.sv
	cmp -s $(RELEASE_BENCH_COPY) $(TEST_BAD)/nzt_tb_v1.3_peak.sv && { echo "unchanged: $(TEST_BAD)/nzt_tb_v1.3_peak.sv"; exit 1; }; true
	sed '$$s/endmodule/endmodule \/\/ changed/' $(RELEASE_BENCH_COPY) > $(TEST_BAD)/nzt_tb_v1.3_edited.sv
	@$(call test_expect_fail,release-bench-check RELEASE_BENCH_COPY=$(TEST_BAD)/nzt_tb_v1.3_edited.sv,\
	  release_bench_edited,^release bench: body is blob)
	@$(call test_expect_fail,test-release-counts RELEASE_BENCH=$(TEST_BAD)/nzt_tb_v1.3_peak.sv,\
	  release_peak_longer,^differs +test-peak: release [0-9]+ quads)
	sed 's#"rtl/nzt_grade_1125.sv"#"rtl/nzt_grade_1250.sv"#' designs/nzt_top_tall.json > $(TEST_BAD)/nzt_top_tall.json
	! cmp -s designs/nzt_top_tall.json $(TEST_BAD)/nzt_top_tall.json
	@$(call test_expect_fail,check-shared-design SHARED_DESIGNS="design.json $(TEST_BAD)/nzt_top_tall.json",\
	  tall_design_other_grade,^FAIL +files .*only in .*nzt_top_tall.json: "rtl/nzt_grade_1250.sv")
	for copy in $(TEST_BAD)/rtl_*/*.sv; do cmp -s $$copy rtl/$$(basename $$copy) && { echo "unchanged: $$copy"; exit 1; }; done; true

# Both speed grades run every bench run with the pass-mask port written out each cycle. The two
# streams must be equal, and the 1.25 GHz grade's valid copy in the gather must follow the tiles'
# out_valid. A unit bench then meets the copy with stall high during reset, which the top never
# produces.
GATHER_VALID      = $(OWN_TESTS)/gather-valid
GATHER_UNIT       = $(OWN_TESTS)/gather-valid-unit
design_files      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
GATHER_RTL_1125  ?= $(call design_files,design.json)
GATHER_RTL_1250  ?= $(call design_files,designs/nzt_top_1250.json)
PM_STREAM_FILES  := tb/nzt_tb_pkg.sv tb/nzt_tb.sv tb/nzt_pm_stream.sv tb/nzt_pm_stream_bind.sv

.PHONY: test-gather-valid test-gather-valid-bench test-gather-valid-unit test-gather-valid-mutant

test-gather-valid: test-gather-valid-bench test-gather-valid-unit

test-gather-valid-bench: $(BENCH_RUNS)
	rm -rf $(GATHER_VALID) && mkdir -p $(GATHER_VALID)
	test -n "$(GATHER_RTL_1125)" && test -n "$(GATHER_RTL_1250)"
	test $$(wc -l < $(BENCH_RUNS)) -gt 0
	while read -r run; do \
	  name=$$(echo $$run | tr -d + | tr ' =' ',-'); base=$(GATHER_VALID)/$$name; \
	  $(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(GATHER_RTL_1125) $(OWN_MODELS) $(PM_STREAM_FILES) \
	    --top nzt_tb $$run +pm_stream=$$base.1125.txt > $$base.1125.log 2>&1; echo $$? > $$base.1125.status; \
	  $(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(GATHER_RTL_1250) $(OWN_MODELS) $(PM_STREAM_FILES) \
	    --top nzt_tb $$run +pm_stream=$$base.1250.txt > $$base.1250.log 2>&1; echo $$? > $$base.1250.status; \
	  bash tb/nzt_pm_stream_verdict.sh $$name $$base >> $(GATHER_VALID)/verdicts.txt; \
	done < $(BENCH_RUNS)
	cat $(GATHER_VALID)/verdicts.txt
	test $$(grep -c '^PASS' $(GATHER_VALID)/verdicts.txt) -eq $$(wc -l < $(BENCH_RUNS))
	awk '/^gather valid copy: [0-9]/ { checked += $$4; stalled += $$7; in_reset += $$10 } \
	  END { print "gather valid copy, all runs: " checked " cycles checked, " stalled " with stall, " in_reset " with stall in reset"; \
	  exit checked == 0 || stalled == 0 }' $(GATHER_VALID)/*.1250.log

test-gather-valid-unit:
	rm -rf $(GATHER_UNIT) && mkdir -p $(GATHER_UNIT)
	$(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(GATHER_RTL_1250) $(OWN_MODELS) tb/nzt_gather_valid_tb.sv \
	  --top nzt_gather_valid_tb > $(GATHER_UNIT)/unit.log 2>&1; status=$$?; \
	  summary=$$(grep -m 1 '^gather valid unit: [0-9]' $(GATHER_UNIT)/unit.log); echo "$${summary:-no unit summary}"; \
	  [ $$status -eq 0 ] && echo "$$summary" | grep -q ' [1-9][0-9]* with stall in reset, 0 mismatches$$'

# Mutants of the copy in a build copy of the gather, each given to both stimuli in place of
# rtl/nzt_gather.sv, after both have passed on the RTL. A stimulus kills a mutant when it fails
# with the message named and survives it when it passes. Any other failure fails the target, and
# so does a mutant that no stimulus kills.
GATHER_MUTANTS := $(OWN_TESTS)/mutant-gather-valid
gather_copy_line = /g_valid_copy/,/g_valid_tiles/s
gather_mutant_rtl = $(subst rtl/nzt_gather.sv,$(GATHER_MUTANTS)/$(1)/nzt_gather.sv,$(GATHER_RTL_1250))
gather_mutant_run = $(MAKE) --no-print-directory test-gather-valid-$(2) GATHER_RTL_1250="$(call gather_mutant_rtl,$(1))" \
    OWN_TESTS=$(GATHER_MUTANTS)/$(1)/$(2) > $(GATHER_MUTANTS)/$(1)/$(2).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "SURVIVED  $(1), $(2)"; \
  elif cat $(GATHER_MUTANTS)/$(1)/$(2).log $(GATHER_MUTANTS)/$(1)/$(2)/*/*.log | grep -m 1 -E '$(3)' \
    > $(GATHER_MUTANTS)/$(1)/$(2).seen; then echo "KILLED  $(1), $(2): $$(cut -c 1-160 $(GATHER_MUTANTS)/$(1)/$(2).seen)"; \
  else echo "ERROR  $(1), $(2): failed without the expected message"; fi >> $(GATHER_MUTANTS)/verdicts.txt

gather_copy_message := gather valid copy: cycle [0-9]+: copy|pm stream differs from the 1.125 GHz grade
gather_unit_message := gather valid unit: cycle [0-9]+: copy

test-gather-valid-mutant: $(BENCH_RUNS)
	rm -rf $(GATHER_MUTANTS) && mkdir -p $(addprefix $(GATHER_MUTANTS)/,gate_no_reset ungated_clock core_reset)
	sed 's/(~stall | ~rst_tile_n)/(~stall)/' rtl/nzt_gather.sv > $(GATHER_MUTANTS)/gate_no_reset/nzt_gather.sv
	sed '$(gather_copy_line)/@(posedge clk_valid)/@(posedge clk)/' rtl/nzt_gather.sv > $(GATHER_MUTANTS)/ungated_clock/nzt_gather.sv
	sed '$(gather_copy_line)/if (!rst_tile_n)/if (!rst_core_n)/' rtl/nzt_gather.sv > $(GATHER_MUTANTS)/core_reset/nzt_gather.sv
	for copy in $(GATHER_MUTANTS)/*/nzt_gather.sv; do \
	  test $$(diff rtl/nzt_gather.sv $$copy | grep -c '^>') -eq 1 || { echo "not one changed line: $$copy"; exit 1; }; \
	done
	echo " $(GATHER_RTL_1250) " | grep -q ' rtl/nzt_gather.sv '
	$(MAKE) --no-print-directory test-gather-valid OWN_TESTS=$(GATHER_MUTANTS)/rtl > $(GATHER_MUTANTS)/rtl.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "PASS  RTL"; else echo "FAIL  RTL"; fi > $(GATHER_MUTANTS)/verdicts.txt
	for mutant in gate_no_reset ungated_clock core_reset; do \
	  $(call gather_mutant_run,$$mutant,bench,$(gather_copy_message)); \
	  $(call gather_mutant_run,$$mutant,unit,$(gather_unit_message)); \
	done
	cat $(GATHER_MUTANTS)/verdicts.txt
	grep -q '^PASS  RTL' $(GATHER_MUTANTS)/verdicts.txt && ! grep -q '^ERROR' $(GATHER_MUTANTS)/verdicts.txt
	for mutant in gate_no_reset ungated_clock core_reset; do \
	  grep -q "^KILLED  $$mutant," $(GATHER_MUTANTS)/verdicts.txt || { echo "never killed: $$mutant"; exit 1; }; \
	done

# Mutants of the reset synchronizer in build copies: one plain stage more or less, entry or exit
# alone one edge late, exit or entry alone one edge early, each in both domains and in one alone.
# The bench's reset runs take each at both grades' periods, with the steps on an edge and the
# steps 1 ps beside one run apart, after the RTL has passed the same runs.
RESET_MUTANTS := $(OWN_TESTS)/mutant-reset-edges

.PHONY: test-reset-edges-mutant

test-reset-edges-mutant: $(BENCH_RUNS)
	mkdir -p $(RESET_MUTANTS)
	grep 'test=reset_' $(BENCH_RUNS) > $(OWN_TESTS)/reset_runs.txt
	test $$(wc -l < $(OWN_TESTS)/reset_runs.txt) -eq 3
	SIM="$(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS))" MODELS="$(OWN_MODELS)" BENCH="tb/nzt_tb_pkg.sv tb/nzt_tb.sv" \
	  RTL_1125="$(GATHER_RTL_1125)" RTL_1250="$(GATHER_RTL_1250)" \
	  bash tb/nzt_reset_mutants.sh $(RESET_MUTANTS) $(OWN_TESTS)/reset_runs.txt

# Release 1.3's testbench and this one on the 1.125 GHz RTL at its clk period: every run's count
# line must be the same, taken before the coincident reset steps where a run has them.
# Release 1.3's bench is a committed copy, tb/release-1.3/nzt_tb.sv, so that the test needs no
# tag or history in the clone: a generated file whose header names its generator, the target
# release-bench-copy, run where tag v1.3 exists. release-bench-check confirms, with no tag, that
# the copy below its header is the Git blob of tb/nzt_tb.sv at v1.3 (commit 8b3250c).
RELEASE_COUNTS := $(OWN_TESTS)/release-counts
RELEASE_BENCH_COPY ?= tb/release-1.3/nzt_tb.sv
RELEASE_BENCH_BLOB := 20c81a04426abd1d1a8d30601deb7153be76ad97
RELEASE_BENCH_HEAD := 4
RELEASE_BENCH  ?= $(RELEASE_COUNTS)/nzt_tb_v1.3.sv
RELEASE_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: test-release-counts release-bench-copy release-bench-check

release-bench-copy:
	git cat-file -e v1.3:tb/nzt_tb.sv
	test "$$(git rev-parse v1.3:tb/nzt_tb.sv)" = $(RELEASE_BENCH_BLOB)
	mkdir -p $(dir $(RELEASE_BENCH_COPY))
	{ echo "// Generated file: release 1.3's testbench, tb/nzt_tb.sv at tag v1.3 (commit 8b3250c),"; \
	  echo "// Git blob $(RELEASE_BENCH_BLOB), written below these $(RELEASE_BENCH_HEAD) lines unchanged"; \
	  echo "// by 'make release-bench-copy' (tb/own_tests.mk). Do not edit: test-release-counts"; \
	  echo "// runs it as release 1.3's bench and checks the blob."; \
	  git show v1.3:tb/nzt_tb.sv; } > $(RELEASE_BENCH_COPY)

release-bench-check:
	@test -s $(RELEASE_BENCH_COPY) || { echo "release bench: missing $(RELEASE_BENCH_COPY)"; exit 1; }
	@blob=$$(tail -n +$$(($(RELEASE_BENCH_HEAD) + 1)) $(RELEASE_BENCH_COPY) | git hash-object --stdin) \
	  && test -n "$$blob" || { echo "release bench: git hash-object gave nothing"; exit 1; }; \
	  if [ "$$blob" = $(RELEASE_BENCH_BLOB) ]; then echo "release bench: blob $$blob, release 1.3's"; \
	  else echo "release bench: body is blob $$blob, not release 1.3's $(RELEASE_BENCH_BLOB)"; exit 1; fi

test-release-counts: $(BENCH_RUNS) release-bench-check
	rm -rf $(RELEASE_COUNTS)/release $(RELEASE_COUNTS)/now && mkdir -p $(RELEASE_COUNTS)/release $(RELEASE_COUNTS)/now
	tail -n +$$(($(RELEASE_BENCH_HEAD) + 1)) $(RELEASE_BENCH_COPY) > $(RELEASE_COUNTS)/nzt_tb_v1.3.sv
	while read -r run; do \
	  name=$$(echo $$run | tr -d + | tr ' =' ',-'); \
	  $(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(GATHER_RTL_1125) $(OWN_MODELS) tb/nzt_tb_pkg.sv $(RELEASE_BENCH) \
	    --top nzt_tb $$run +period_ns=$(RELEASE_PERIOD) > $(RELEASE_COUNTS)/release/$$name.log 2>&1; \
	  $(OWN_PIN) $(call SIM_LIMITED_RUN,1,$(TEST_THREADS)) $(GATHER_RTL_1125) $(OWN_MODELS) tb/nzt_tb_pkg.sv tb/nzt_tb.sv \
	    --top nzt_tb $$run +period_ns=$(RELEASE_PERIOD) > $(RELEASE_COUNTS)/now/$$name.log 2>&1; \
	done < $(BENCH_RUNS)
	python3 tb/nzt_counts_compare.py $(BENCH_RUNS) $(RELEASE_COUNTS)/release $(RELEASE_COUNTS)/now
