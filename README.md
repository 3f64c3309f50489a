# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![routed top level](runs/top-routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The tile passes the whole sign-off
(SIGNOFF PASS). The top is routed to GDS and its first whole sign-off run
(run top-03) passed 26 checks and failed on static IR drop, on one DRC rule
and on the record of its figures. The grid was then changed for both faults,
and on the rebuilt layout the drop (2.28%) and DRC checks pass when run
alone (run top-04). No whole run has judged that layout, so the top is not
signed off, and `signoff/pending` keeps the record row. The RTL is not frozen. Figures come
from the runs named, at the commits given in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile: setup +69.2 ps, hold +13.7 ps; top: setup +24.3 ps, hold +9.1 ps; flat across both levels: setup +40.5 ps, hold +9.3 ps | tile-05, top-03, own-06 |
| stall and broadcast, flat | one cycle each | broadcast +40.5 ps, stall +261.2 ps (SS setup) | own-06 |
| peak throughput | 32 pixels per cycle | 32.00 | bench `+test=peak` |
| latency, quad in to mask out | at most 12 cycles without stall | 9 | bench `+test=peak` |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, all masks exact | bench `+test=workload` |
| tile size | about 23,000 cells (estimate) | 12,872 after synthesis with `EVALUATORS` = 4, 16,824 routed | `make synth-tile`, tile-05 |
| top size | about 13,000 cells (estimate) | 12,178 own cells after synthesis, 31,216 placed with buffers and hold cells | top-03 |
| clock insertion, both levels | at most 595 ps, skew 100 ps, at SS | 374.1 to 453.2 ps, skew 79.2 ps | own-06 |
| SLVT share | at most 25% of cells | 2.28% of the block | own-06 |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | tile 0.30%; top 3.29% on VDD in top-03, 2.28% after the grid change; sum at the tile pins 2.52% (on top-03) | tile-05, top-03, top-04, own-06 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check | tile-05, top-03 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top: whole run failed on ir, drc and record, then ir and drc pass alone on the changed grid | tile-05, top-03, top-04 |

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
| `make own-checks` | the project's own checks on the routed block |
| `make signoff` | all of the above from a clean checkout |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, the top's synthesis and placement
with its floorplan check, and the early sign-off of both levels. It prints
each target's result and a closing count, in about 15 minutes.

## Open items

Sign-off misses stand in `signoff/pending` with their figures, and the run
table is in [runs/README.rst](runs/README.rst).

- The top's static drop (3.29% on VDD against 2.5%, run top-03) and its V6
  cut spacing (2,415 faults) failed the whole run. Both were answered in the
  grid, and the changed layout passed those checks alone (run top-04). A
  whole run on it is the next step.
- `runs/signoff.csv` has no row for the top until a whole run passes.
- The top's hand-off views (LEF, Liberty, SPEF for the chip) are not built;
  the tile's are.
- The RTL is not frozen.
- After the top's clock tree the global route still overflowed 378 tracks,
  which the detailed router cleared with no violation. The flow's own repairs
  after global route are turned off at the top (run top-02 gives the reason).
- One mutant of the fill parser survives and is argued equivalent under the
  protocol, and two collision rows of the interface are untested
  (`doc/verification.rst`).
