# synthesis
SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := $(abspath tools/synth.tcl)
SYNTH_EFFORT  ?= medium
SYNTH_SDC_DIR := /opt/signoff
SYNTH_RUN      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# optimised flat, with cells grouped under their modules for the counts
SYNTH_BY_MODULE := -all -across

# place and route
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_RUN        = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# the router's own commands that the metal-only change uses, as procs
ROUTE_HOOKS   := $(abspath tools/route_hooks.tcl)

# equivalence: the job is written by eqcheck_job.py next to this file
EQ_EXE        ?= eqcheck
REF_EXE       ?= gatesyn
EQ_WALL_S     ?= 3600
EQ_SCRIPT     := tools/eqcheck_job.py
EQ_RUN         = python3 $(abspath $(EQ_SCRIPT)) --eqcheck $(EQ_EXE) --ref-tool $(REF_EXE) \
                 --threads $(THREADS) --wall $(EQ_WALL_S)

# simulation
SIM_EXE       ?= poppy
SIM_RUN        = $(SIM_EXE) sim --seed 1

# a netlist with the kit's cell models, their paths and timing checks off
SIM_NETLIST_ARGS = -nospecify

# clock tree: the hook builds it within a skew bound, and the flow's own call then keeps it
PNR_CTS_SKEW_ARGS = -max_skew $(1)
PNR_CTS_KEEP_ARGS = -keep_tree

# power grid: a via stack whose metal on the given layers stays at the minimum width
PNR_PDN_THIN_ARGS = -min_width_layers $(1)
