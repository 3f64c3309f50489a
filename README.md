# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![placed top level](runs/top-00-placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the testbench's results
in [doc/verification.rst](doc/verification.rst). The tools behind each step
are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow of both
levels through global placement are complete. The tile has been taken to
GDS and passed a whole sign-off run (SIGNOFF PASS, run tile-05); the top
level has been placed but not yet routed. The RTL is not frozen.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF | tile routed and signed off: setup +69.2 ps (SS), hold +13.7 ps (FF); top placed: setup -5.3 ps, hold +8.4 ps (SS, ideal clocks) | tile-05, 5d5d389; top-00, f103208 |
| peak throughput | 32 pixels per cycle | 32.00 | bench `+test=peak`, c1d4fe6 |
| latency, quad in to mask out | at most 12 cycles | 9 | bench `+test=peak`, c1d4fe6 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles | 22.483 (29.70% low) | bench `+test=workload`, c1d4fe6 |
| tile size | about 23,000 cells (estimate) | 12,872 cells after synthesis, `EVALUATORS` = 4 | `make synth-tile`, aa645da |
| top size | about 13,000 cells (estimate) | 12,178 own cells after synthesis, 25,275 placed | top-00, f103208 |
| clock insertion, both levels | at most 595 ps, skew 100 ps | tile alone 172.5 ps at SS, skew 7.1 ps; the top's tree is not built | tile-05 |
| SLVT share | at most 25% of cells | tile 5.7% after synthesis | `make synth-tile`, aa645da |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.30%; top not run | tile-05 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | tile routed on M1-M6; top not routed | tile-05 |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: lock, design, bench, coverage and mutants pass, the rest not run | tile-05, 5d5d389; CI |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 and the sign-off command `signoff`, which
the project needs and does not contain. Results go to `build/`.

| command | result |
|---|---|
| `make synth-tile place-tile` | tile netlist and placed database |
| `make route-tile tile-abstract` | routed tile, GDS, LEF and Liberty views |
| `make synth-top place-top` | top netlist and placed database |
| `make signoff-tile`, `make signoff-top` | whole sign-off runs |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, and the early sign-off of both
levels.

## Open items

Open items stand in `signoff/pending` with their figures, and the run table
is in [runs/README.rst](runs/README.rst).
