# simulation with a chosen seed, for runs repeated over several
SIM_SEEDED_RUN = $(SIM_EXE) sim --seed $(1)

# the same held to a number of threads, for builds and runs that share the machine
SIM_LIMITED_RUN = $(SIM_EXE) sim --seed $(1) --threads $(2) --build-threads $(2)

# a timer setting that the boundary comparison sources to take joint inputs out of flat timing
TIMER_SEPARATE_INPUTS = $(abspath tools/timer_separate_inputs.tcl)

# every bench run from a random start of the design's flip-flops and memories, once for
# each seed, with the collision probe bound in
BENCH_RANDOM ?= $(OWN_BUILD)/bench-random
BENCH_SEEDS  ?= 1 2 3
BENCH_FILES   = tb/nzt_tb_pkg.sv tb/nzt_tb.sv tb/nzt_tb_probe.sv
BENCH_THREADS ?= 3
CORES.bench-random-start = $(BENCH_THREADS)

.PHONY: bench-random-start
bench-random-start:
	mkdir -p $(BENCH_RANDOM)
	rm -f $(BENCH_RANDOM)/*.log $(BENCH_RANDOM)/verdicts.txt
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_RANDOM)/runs.txt
	for seed in $(BENCH_SEEDS); do \
	  while read -r run; do \
	    name=$$(echo $$run | tr -d + | tr ' =' ',-'),start-$$seed; \
	    log=$(BENCH_RANDOM)/$$name.log; \
	    if $(OWN_PIN) $(call SIM_LIMITED_RUN,$$seed,$(BENCH_THREADS)) --two-state=random:$$seed --two-state-module nzt_top \
	         $(OWN_RTL) $(OWN_MODELS) $(BENCH_FILES) --top nzt_tb $$run +probe > $$log 2>&1 \
	       && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; \
	    then echo "PASS  $$name" >> $(BENCH_RANDOM)/verdicts.txt; \
	    else echo "FAIL  $$name" >> $(BENCH_RANDOM)/verdicts.txt; fi; \
	  done < $(BENCH_RANDOM)/runs.txt; \
	done
	cat $(BENCH_RANDOM)/verdicts.txt
	grep -H '^same-cycle' $(BENCH_RANDOM)/test-collide,*.log
	test $$(grep -c '^PASS' $(BENCH_RANDOM)/verdicts.txt) -eq \
	  $$(( $$(wc -l < $(BENCH_RANDOM)/runs.txt) * $(words $(BENCH_SEEDS)) ))
