# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![routed top level, run top-06](runs/top-06-routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

Both levels are **signed off**: the tile's whole sign-off passes (SIGNOFF
PASS, run tile-05) and so does the top's (SIGNOFF PASS nzt_top, 29 checks,
run top-06 at commit 048ca59, recorded in `runs/signoff.csv`), and
`signoff/pending` is empty. The project's own checks all pass on the same
layout (run own-09). The RTL is frozen at commit 9e40e10
([doc/plan.rst](doc/plan.rst), RTL freeze). Figures come from the runs
named, at the commits given in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile: setup +69.2 ps, hold +13.7 ps; top: setup +49.0 ps, hold +9.7 ps; flat across both levels: setup +19.5 ps, hold +10.5 ps | tile-05, top-06, own-09 |
| stall and broadcast, flat | one cycle each | broadcast +111.3 ps, stall +193.7 ps (SS setup) | own-09 |
| peak throughput | 32 pixels per cycle | 32.00 | bench `+test=peak`, top-06 |
| latency, quad in to mask out | at most 12 cycles without stall | 9 | bench `+test=peak`, top-06 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, all masks exact | bench `+test=workload`, top-06 |
| tile size | about 23,000 cells (estimate) | 12,872 after synthesis with `EVALUATORS` = 4, 16,824 routed | `make synth-tile`, tile-05 |
| top size | about 13,000 cells (estimate) | 12,063 own cells after synthesis, 33,264 routed with buffers and hold cells | top-06, own-09 |
| clock insertion, both levels | at most 595 ps, skew 100 ps, at SS | 349.8 to 412.1 ps, skew 62.3 ps | own-09 |
| SLVT share | at most 25% of cells | 1.93% of the block | own-09 |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | tile 0.30%; top 2.28% (VDD), 2.29% (VSS); sum at the tile pins 2.58% | tile-05, top-06, own-09 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check | tile-05, top-06 |
| power | no limit set | 151.8 mW at TT in the sustained workload, tiles 9.49 mW each | top-06, tile-05 |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | tile-05, top-06 |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 and the sign-off command `signoff`, which
the project needs and does not contain. Results go to `build/`.

| command | result |
|---|---|
| `make synth-tile place-tile` | tile netlist and placed database |
| `make route-tile tile-abstract` | routed tile, GDS, LEF and Liberty views |
| `make synth-top place-top route-top` | top netlist, placed and routed database, GDS with the tiles merged |
| `make signoff-tile`, `make signoff-top` | whole sign-off runs |
| `make report-routed-top handoff` | routed top's timing reports; hand-off views of both levels in `build/handoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | the project's own checks on the routed block |
| `make signoff` | all of the above from a clean checkout: 31 minutes, both levels SIGNOFF PASS and the same layout as run top-06 (run full-01) |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, the top's synthesis and placement
with its floorplan check, and the early sign-off of both levels. It prints
each target's result and a closing count, in about 15 minutes.

## Open items

Sign-off misses stand in `signoff/pending`, which is empty at run top-06,
and the run table is in [runs/README.rst](runs/README.rst). These are known
weaknesses, each written down where it is measured:

- The top's sign-off reads the tiles through their timing models, which hide
  the eight tiles' `out_valid` bits switching together at the gather's AND
  tree. Flat timing of both levels sees it and reads that path 43 ps
  tighter, +19.5 ps against +62.2 ps (run own-09, `doc/own_checks.rst`).
- The top's `clk` port skew is 43.4 ps against sign-off's 44.4 ps, and hold
  at FF is +9.7 ps: the thinnest margins of run top-06.
- The sampled DRC deck ran on 180 of the top's 899 windows, as on every
  run of a die this size; the rest are unchecked.
- After the top's clock tree the global route still overflowed 390 tracks,
  which the detailed router cleared with no violation. The flow's own
  repairs after global route are turned off at the top (run top-02 gives
  the reason).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
- One mutant of the fill parser survives and is argued equivalent under the
  protocol, and two collision rows of the interface are untested
  (`doc/verification.rst`).
