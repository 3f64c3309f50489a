# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![floorplan of the top level, run full-02](runs/top-floorplan.png)

The floorplan above is drawn from the layout of run full-02 by
`make top-floorplan-picture`; the routed picture of the same layout is
[runs/full-02-routed.png](runs/full-02-routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

**Release 1.0** is commit cfcde6a, tagged `v1.0`
([doc/releases.rst](doc/releases.rst)); the commits after it add only the
records of its runs. Both levels are **signed off**:
`make signoff` from a clean checkout built the tile and the top from the
RTL and passed both whole sign-offs with the outline goals (SIGNOFF PASS
nzt_tile, 27 checks, and SIGNOFF PASS nzt_top, 29 checks, run full-02 at
commit f66ecc9, recorded in `runs/signoff.csv`), the own checks (run
own-10) and the hand-off package, and the release bars passed at both
levels on the same layout (run release-01). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit
cfcde6a passed at both levels with the same figures and layout (run
full-03). `signoff/pending` is empty. The RTL is
frozen at commit 9e40e10 ([doc/plan.rst](doc/plan.rst), RTL freeze).
Figures come from the runs named, at the commits given in
`runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile: setup +69.2 ps, hold +13.7 ps; top (tiles as models): setup +59.7 ps, hold +8.4 ps; flat across both levels: setup +64.4 ps, hold +9.5 ps | full-02, own-10 |
| stall and broadcast, flat | one cycle each | broadcast +111.7 ps, stall +241.0 ps (SS setup) | own-10 |
| peak throughput | 32 pixels per cycle | 32.00 | bench `+test=peak`, full-02 |
| latency, quad in to mask out | at most 12 cycles without stall | 9 | bench `+test=peak`, full-02 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, 14,062 quads sent and checked, none lost or repeated, the same on the routed netlists | bench `+test=workload`, hand-off stress report, full-02 |
| outline | tile at most 3,616 um2, top at most 86,912 um2 | tile 60.048 x 60.21 um (3,615.5 um2), top 307.152 x 282.96 um (86,911.7 um2) | full-02 |
| tile size | about 23,000 cells (estimate) | 12,872 after synthesis with `EVALUATORS` = 4, 16,824 routed | `make synth-tile`, full-02 |
| top size | about 13,000 cells (estimate) | 12,063 own cells after synthesis, 33,566 routed with buffers and hold cells | full-02 |
| clock insertion, both levels | at most 595 ps, skew 100 ps, at SS | 376.0 to 455.9 ps, skew 80.0 ps | own-10 |
| port skew of `clk` | within 44.4 ps of the mean arrival at every corner | 33.8 ps at SS | full-02 |
| SLVT share | at most 25% of cells | 2.06% of the block | own-10 |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | tile 0.30%; top 2.28% (VDD), 2.29% (VSS); sum at the tile pins 2.58% | full-02, own-10 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check | full-02 |
| power | no limit set | 152.1 mW at TT in the sustained workload, tiles 9.49 mW each | full-02 |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | full-02 |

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
| `make drc-draws DRC_SEEDS="2 3"` | further draws of the top's sampled DRC windows, each in its own folder (see [runs/drc-draws.rst](runs/drc-draws.rst)) |
| `make top-floorplan-picture` | the floorplan picture above, from the routed top |
| `make signoff` | all of the above but the draws and pictures, from a clean checkout: 37 minutes, both levels SIGNOFF PASS (run full-02); `SIGNOFF_ARGS=--record` writes the figures, `--release` judges the release bars |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
bench runs from random start states, the tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, the top's synthesis and placement
with its floorplan check, and the early sign-off of both levels. It prints
each target's result and a closing count, in about 15 minutes.

## Open items

Sign-off misses stand in `signoff/pending`, which is empty at run full-02,
and the run table is in [runs/README.rst](runs/README.rst). These are known
weaknesses, each written down where it is measured:

- The top's sign-off reads the tiles through their timing models, which
  cannot carry the delay of the eight tiles' `out_valid` switching together
  at the gather's AND tree. Flat timing sees it and reads the three
  endpoints behind that tree 38.6 ps tighter than the models (+115.6 ps
  against +154.2 ps at the gate's enable); every other boundary path agrees
  within 1.7 ps (runs top-07 and own-10). The top's sign-off figure is
  therefore quoted with the flat one beside it.
- Hold at FF is +8.4 ps at the top, on an APB write-data input, the
  thinnest margin of run full-02. The port skew of `clk` has 10.6 ps to
  spare (33.8 ps against 44.4 ps), set by the fill parser's and the reset
  synchronizer's registers (run top-09).
- The block holds 29,881 hold buffers and delay cells, not the half of its
  29,654 of run top-06 that was aimed at: 3,664 of the top's 7,729 sit
  before the quad and fill port registers, whose minimum input delay is 0,
  and 2,769 in each tile, about 2,100 of them before T0. A minimum input
  delay of 30 ps on the tile's broadcast inputs cut a tile's to 1,181, but
  the top placed again on the new model missed setup by 146 ps and was
  taken back (run top-12).
- After the top's clock tree the global route overflows 422 tracks, at the
  west pin edges of raw 1 and plane 1 and the arbiter region's east edge,
  which the detailed router clears with no violation (run top-12). The
  flow's own repairs after global route are turned off at the top (run
  top-02 gives the reason).
- Sign-off's DRC deck checks a sample of 180 of the top's 899 windows in
  each run. Eleven draws on the released layout found no marker and are
  expected to have covered 91.4% of the windows; the report does not name
  its windows, so the share is not measured
  ([runs/drc-draws.rst](runs/drc-draws.rst)).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
- One mutant of the fill parser survives and is argued equivalent under the
  protocol (`doc/verification.rst`). The probed collision checks and the
  random start states run only in the project's own bench target, not in
  the sign-off's bench.
