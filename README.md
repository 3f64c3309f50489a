# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![floorplan of the top level, run full-07](runs/top-floorplan.png)

The floorplan above is drawn from the layout of run full-07 by
`make top-floorplan-picture`; the routed picture of the same layout is
[runs/full-07-routed.png](runs/full-07-routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

**Release 1.1** is commit 331e973, tagged `v1.1`; [doc/releases.rst](doc/releases.rst)
gives what it changed against release 1.0 (commit cfcde6a, tagged `v1.0`)
and how to build either. It recovers the hold buffers and delay cells that
the function does not need, at their causes: a minimum input delay of 30 ps
on the tile's broadcast inputs, which the top provides and an own check holds
it to, the scan chains walked again by clock leaf after the tree, smaller
repair margins, and a top that no longer swings with the tile's model
(runs tile-06, top-13, top-14, top-15). The block's delay cells fell from
29,881 to 7,125.

Both levels are **signed off** on the release 1.1 flow: `make signoff` from a
clean checkout of commit fad6c61 built the tile and the top from the RTL and
passed both whole sign-offs with the outline goals (SIGNOFF PASS nzt_tile,
27 checks, and SIGNOFF PASS nzt_top, 29 checks, run full-07, recorded in
`runs/signoff.csv`). Its own checks passed after the tile input minimum check
was corrected to judge the tile pin rather than the top's driver (commit
3225bbb, [runs/full-04-signoff.rst](runs/full-04-signoff.rst)); its hand-off
package was made afterwards. The release run, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of the release commit 331e973
held to ten cores, passed both levels with the release bars (SIGNOFF PASS
nzt_tile, 28 checks, and nzt_top, 30 checks), all own checks and the
hand-off, and built full-07's layout byte for byte (run full-08,
[runs/full-08-release.rst](runs/full-08-release.rst)); the table's figures
are therefore those of the release. The commits after 331e973 add only the
records of that run. `signoff/pending` is empty. The RTL
is frozen at commit 9e40e10 ([doc/plan.rst](doc/plan.rst), RTL freeze), and
the testbench at its release 1.0 content. Figures come from the runs named,
at the commits given in `runs/README.rst`.

| target | specification | release 1.1 (run) | release 1.0 |
|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile: setup +77.4 ps, hold +10.6 ps; top (tiles as models): setup +79.2 ps, hold +6.7 ps in both modes; flat across both levels: setup +72.7 ps, hold +7.1 ps in both modes (full-07) | tile +69.2 / +13.7; top +59.7 / +8.4; flat +64.4 / +9.5 |
| stall and broadcast, flat | one cycle each | broadcast +99.3 ps, stall +287.1 ps (SS setup, full-07) | +111.7, +241.0 |
| peak throughput | 32 pixels per cycle | 32.00 (bench `+test=peak`, full-07) | 32.00 |
| latency, quad in to mask out | at most 12 cycles without stall | 9 (full-07) | 9 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, 14,062 quads sent and checked, none lost or repeated (bench `+test=workload`, full-07) | the same |
| outline | tile at most 3,616 um2, top at most 86,912 um2 | tile 60.048 x 60.21 um (3,615.5 um2), top 307.152 x 282.96 um (86,911.7 um2) | the same |
| tile size | about 23,000 cells (estimate) | 12,872 after synthesis with `EVALUATORS` = 4, 14,338 routed (full-07) | 12,872, 16,824 |
| top size | about 13,000 cells (estimate) | 12,176 own cells after synthesis, 30,468 routed with buffers and hold cells (full-07) | 12,063, 33,566 |
| hold buffers and delay cells | none set; release 1.1 aims at 15,000 in the block | 7,125: 4,909 in the top, 277 in each tile (full-07, run top-15) | 29,881 |
| cell area | none set | tile 2,097.7 um2, top 4,435.7 um2 (full-07) | 2,300.7, 4,640.9 |
| clock insertion, both levels | at most 595 ps, skew 100 ps, at SS | 389.8 to 484.9 ps, skew 95.2 ps (full-07) | 376.0 to 455.9, 80.0 |
| port skew of `clk` | within 44.4 ps of the mean arrival at every corner | 28.8 ps at SS (full-07) | 33.8 |
| SLVT share | at most 25% of cells | 4.38% of the block (full-07) | 2.06% |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | tile 0.24%; top 2.11% on each rail; sum at the tile pins 2.35% (full-07) | 0.30; 2.28, 2.29; 2.58 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check (full-07) | the same |
| global route overflow after the top's tree | none set; aim none | 476 tracks, cleared by the detailed router (full-07) | 422 |
| power | no limit set | 145.9 mW at TT in the sustained workload, tiles 8.74 mW each (full-07) | 152.1, 9.49 |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS (full-07) | PASS |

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
| `make signoff` | all of the above but the draws and pictures, from a clean checkout: 30 minutes on 15 cores, both levels SIGNOFF PASS (run full-07); `SIGNOFF_ARGS=--record` writes the figures, `--release` judges the release bars |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
bench runs from random start states, the tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, the top's synthesis and placement
with its floorplan check, and the early sign-off of both levels. It prints
each target's result and a closing count, in about 15 minutes.

## Open items

Sign-off misses stand in `signoff/pending`, which is empty at run full-07,
and the run table is in [runs/README.rst](runs/README.rst). These are known
weaknesses, each written down where it is measured:

- The top's sign-off reads the tiles through their timing models, which
  cannot carry the delay of the eight tiles' `out_valid` switching together
  at the gather's AND tree. Flat timing sees it and reads the three endpoints
  behind that tree 68.1 ps tighter than the models in full-07 (+89.7 against
  +157.9 ps at the gate's enable; 38.6 ps in release 1.0), and every other
  boundary path within 1.7 ps (runs top-07 and full-07, `make own-boundary`).
  The top's sign-off figure is therefore quoted with the flat one beside it.
- The tile's broadcast inputs rely on the top for 30 ps of their hold. The
  top's sign-off reads the tile model's hold arcs, not that minimum; only the
  own input minimum check holds the routed block to it (41.4 ps at the
  earliest tile pin in full-07). At the top's drivers six pins of tile 2 read
  26.4 ps and more, under the minimum, before their wires to the pins
  ([doc/own_checks.rst](doc/own_checks.rst), Tile input minimum).
- Hold at FF is +6.7 ps at the top, on the APB reset synchronizer, the
  thinnest margin of run full-07, where release 1.0 had +8.4 ps. The clock
  skew through both levels rose from 80.0 to 95.2 ps at SS, 4.8 ps under its
  limit: the latest pins, the gather's registers, arrive at 484.9 ps, 29 ps
  later than release 1.0's latest, and two raw-store SRAMs at 389.8 ps are the
  earliest; why the tree reaches them so differently was not traced.
- The block still holds 7,125 delay cells. 2,522 of the top's 4,909 sit before
  the quad and fill port registers, whose minimum input delay of 0 counts
  from the mean clock arrival while each port register is checked at its own
  late clock; a short common clock branch for them was not tried. 634 serve
  the SRAMs' hold, which their typical-only view and its derate set, and are
  left (run top-15).
- After the top's clock tree the global route overflows 476 tracks, which
  the detailed router clears with no violation. The broadcast registers and
  their repeaters are placed by global placement, not by script (run top-13).
- Sign-off's DRC deck checks a sample of 180 of the top's 899 windows in
  each run. Eleven draws on release 1.0's layout found no marker; no further
  draws were made on release 1.1's layout
  ([runs/drc-draws.rst](runs/drc-draws.rst)).
- A build on a host with fewer cores in all has not been run; the release
  run held to ten of this host's fifteen cores gave the same DEF and GDS as
  a build on all of them
  ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
- One mutant of the fill parser survives and is argued equivalent under the
  protocol (`doc/verification.rst`). The probed collision checks and the
  random start states run only in the project's own bench target, not in
  the sign-off's bench.
