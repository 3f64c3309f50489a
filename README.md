# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 as the top level `nzt_top`, with seven SRAMs
and eight copies of the hardened tile `nzt_tile`, each of which tests one
2x2 quad per cycle with four pixel evaluators. It comes in two speed grades
with the same outline, pins and power grid: 1.125 GHz, the specification's
block, and 1.25 GHz (`GRADE=1250`, levels `nzt_tile_1250` and `nzt_top_1250`).

![floorplan of the top level, run full-09](runs/top-floorplan.png)

The floorplan above is drawn from the layout of run full-09 by
`make top-floorplan-picture`; the spare groups are the short grey rows, since
they belong to no module. Release 1.3 keeps that floorplan; its routed top is
[runs/full-14-routed.png](runs/full-14-routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

**Release 2.0** is commit a59f5c2, tagged `v2.0`. It carries both speed grades with the same outline, pins, power
grid and function (revision 0x02). The 1.125 GHz grade is release 1.3's
layouts, byte for byte (tile GDS 7674c1b4, top GDS 553a9598, top DEF
ed2e5803, tile LEF b8a07f4e, run full-16). The 1.25 GHz grade is the tile of
run tile-07 and the top's layout c6 (top DEF b3f67d53, GDS fdf4c976), whose
whole sign-off passed in run full-18, `make GRADE=1250 signoff
SIGNOFF_ARGS=--record` from a clean checkout of 486f352: SIGNOFF PASS of
`nzt_tile_1250` (27 checks) and `nzt_top_1250` (29), every own check and the
hand-off. `signoff/pending` is empty at every level.
The release runs full-21 and full-22, `make signoff SIGNOFF_ARGS=--release`
of each grade from clones of the release commit a59f5c2 without tags, gave
SIGNOFF PASS of all four levels with the release bars (tiles 28 checks,
tops 30), every own check and both hand-offs, and built the layouts above
byte for byte; CI on a shallow clone of a59f5c2 without tags passed 34 of
34 ([runs/full-21-release.rst](runs/full-21-release.rst)). The first
release commit, 1c0a6b7 (runs full-19 and full-20, the same results),
failed CI in a clone without tags, because `test-release-counts` read
release 1.3's testbench from tag `v1.3`; a59f5c2 commits that testbench as
a generated copy and changes no design, constraint or flow file.
[doc/releases.rst](doc/releases.rst) gives what changed against release 1.3.

What release 2.0 changed:

- The specification now says what a change of `rst_n` or `apb_presetn` at
  the instant of an edge of its domain's clock does. That edge lies inside
  the synchronizer's recovery and removal window and may take the change or
  not, so the domain enters reset at the third or fourth edge counted from
  it and leaves at the fourth or fifth; every other count stays exact
  ([doc/plan.rst](doc/plan.rst), Resets). The testbench, out of the lock for
  this release, accepts either outcome at such an edge and nowhere else, and
  places resets on, ahead of, behind and 1 ps to either side of an edge on
  purpose. It passes on both grades' RTL and netlists, kills a synchronizer
  one stage longer or shorter by steps on and beside an edge, and gives
  release 1.3's counts on its runs (run bench-02,
  [runs/bench-02-reset-edges.rst](runs/bench-02-reset-edges.rst)).
- The 1.25 GHz grade's routed hold repair pads only the ends under its
  margin. The repair that padded every end had put 7,722 delay cells in the
  block on layout c5; layout c6 holds 6,239 (run top-22,
  [runs/top-22-delay-cells.rst](runs/top-22-delay-cells.rst)).

| target | 1.25 GHz aim | 1.25 GHz grade (tile-07, full-18, layout c6) | 1.125 GHz grade, release 1.3 (full-14) |
|---|---|---|---|
| setup at SS, tile / top (tiles as models) / flat | at least +10 ps each | +55.1 / +82.3 / +50.8 ps | +73.4 / +92.0 / +65.8 ps |
| hold at FF, tile / top / flat | at least +5 ps | +8.5 / +6.6 / +7.0 ps | +8.3 / +7.3 / +7.5 ps |
| `clk` port skew, SS / TT / FF | at most 30 ps (sign-off's bar 40 ps) | 18.4 / 14.2 / 11.5 ps | 16.1 / 13.1 / 12.3 ps (bar 44.4 ps) |
| clock insertion and skew, both levels, SS | at most 595 ps, skew at most 85 ps | 352.8 to 402.9 ps, skew 50.1 ps | 309.9 to 388.6 ps, skew 78.7 ps |
| latency, peak, stress | 12 cycles, 32 pixels a cycle, locked stress goals | 9, 32.00, 22.483 at 29.7% low | 9, 32.00, 22.483 |
| power at TT, sustained workload | at most 166.5 mW | 158.82 mW, tiles 9.69 mW each | 145.5 mW |
| static drop, summed at a tile | at most 3% | 2.63% (top 2.34%, tile 0.30%) | 2.37% |
| SLVT share of the block | at most 25% | 7.04% | 3.17% |
| delay cells in the block | at most 7,500 | 6,239 (4,495 in the top, 218 a tile) | 6,894 |
| tile input minimum | at least 30 ps | 38.5 ps | 42.4 ps |
| outline, pins, grid, layers, macros, spares, ties | release 1.3's | the same; both LEFs' pins equal release 1.3's; spares all free (top 741 in 57 groups, tile 325 in 25) | release 1.3 |
| DRC draws of the top | | default and seeds 2 and 3, no marker ([runs/drc-draws.rst](runs/drc-draws.rst)) | default draw |
| sign-off | SIGNOFF PASS with `--release`, nothing pending | PASS with `--release`, tile 28 checks, top 30 (full-20) | PASS with `--release` (full-15, full-16, full-19) |

The grade's repair change was judged on three placements of the same
netlist (run top-22): seeds 2 and 3 hold 5,837 and 5,877 delay cells, and
every aim but one holds on them. Seed 2's top reads +3.8 ps of hold in
sign-off, with or without the change (open items).

### The 1.125 GHz grade: release 1.3's layouts

**Release 1.3** is commit 8b3250c, tagged `v1.3`; [doc/releases.rst](doc/releases.rst)
gives what it changed against releases 1.2.1 and 1.2 and how to build each
release from its tag. It is a full-layer re-spin of the top with revision
0x02 of the function in `rtl/`: the `ID` register reads 0x4E5A5402, a write
to `ID` completes with `apb_pslverr` = 1, and `STATUS` bit 1 `FILL_OVERRUN`
records a bad fill header counted while `FILL_ERROR` is still set, as
release 1.2.1 made them in metal ([doc/interface.rst](doc/interface.rst)).
`FILL_OVERRUN` is an ordinary scan flip-flop. The tile, floorplan, outlines,
pins, power grid, layers, macros' places, spare groups and revision ties are
those of release 1.2; the pins are placed from a table written from release
1.2's routed top. The synthesized top is proved equal to release
1.2.1's changed netlist, register by register (`make equivalence-respin`,
[runs/equiv-01-respin.rst](runs/equiv-01-respin.rst)).

The margin that release 1.2 lost is won back on the routed clock. The tree
is built on estimates that read the long branches' trunks on M6 and M7 up to
27 ps slower than their extraction, so the ECO after the top's detailed
routing sets the clock of the port registers, the gather's delayed data
gate and the tiles' clock pins on the extracted wires, and repairs setup
there by sizing
([runs/top-19-clock.rst](runs/top-19-clock.rst)). The record run full-14
(`make signoff SIGNOFF_ARGS=--record` in the working folder) gave SIGNOFF PASS of the tile (27 checks) and the top (29), every own check and the hand-off;
its record is [runs/full-14-release.rst](runs/full-14-release.rst). The
release run full-15, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of 8b3250c, passed both levels with the release bars (tile 28
checks, top 30), every own check and the hand-off in 32 minutes, and built
full-14's layouts byte for byte. CI on a clean checkout of 8b3250c passed
20 of 20. `signoff/pending` is empty. Figures come from the runs named, at the
commits given in [runs/README.rst](runs/README.rst).

| target | specification | release 1.3 (run full-14) | release 1.2.1 (run eco-01) | release 1.2 (run full-09) |
|---|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile +73.4 / +8.3 ps; top (tiles as models) +92.0 / +7.3 ps; flat +65.8 / +7.5 ps (inside the tiles) | top +51.7 / +6.6 ps; flat +47.6 / +7.2 ps | tile +73.4 / +8.3 ps; top +51.7 / +6.6 ps; flat +47.6 / +7.2 ps |
| release 1.3 setup aims | top at least +69.2 ps, flat +62.7 ps, tile +73.4 ps | met: top +92.0 ps, flat +65.8 ps, tile +73.4 ps, on the release layout (top-19 gives two other placements) | | |
| stall and broadcast, flat | one cycle each | broadcast +100.1 ps, stall +236.8 ps (SS setup) | as 1.2 | broadcast +99.9 ps, stall +306.4 ps |
| peak throughput | 32 pixels per cycle | 32.00 (bench `+test=peak`) | as 1.2 | 32.00 |
| latency, quad in to mask out | at most 12 cycles without stall | 9 | as 1.2 | 9 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, 14,062 quads sent and checked, none lost or repeated, on the RTL and the routed netlists | as 1.2 | 22.483 at 29.70% low, 14,062 quads, none lost or repeated |
| outline | tile at most 3,616 um2, top at most 86,912 um2 | as 1.2 | as 1.2 | tile 60.048 x 60.21 um, top 307.152 x 282.96 um |
| tile size | about 23,000 cells (estimate) | as 1.2 | as 1.2 | 12,872 after synthesis, 14,614 routed with 325 spare cells |
| top size | about 13,000 cells (estimate) | 12,089 after synthesis, 31,331 routed with buffers, hold cells and 741 spare cells | as 1.2, 16 spare cells in use | 12,058 after synthesis, 32,199 routed |
| spare cells | 1% to 2% of each level's cell area | as 1.2, none in use; worst register 18.8 um from a group | 16 of the top's 741 in use | tile 25 groups (1.67%), top 57 groups (1.74%), worst register 18.7 um from a group |
| delay cells | release 1.3 aims at 7,500 or fewer in the block | 6,894: 5,254 in the top, 205 in each tile | as 1.2 | 8,583: 6,943 in the top, 205 in each tile |
| cell area | none set | tile 2,119.0 um2, top 4,517.0 um2 | as 1.2 | tile 2,119.0 um2, top 4,643.0 um2 |
| clock insertion, both levels | at most 595 ps at SS; skew at most 85 ps (release aim) | 309.9 to 388.6 ps, skew 78.7 ps | 379.8 to 452.6 ps, skew 72.8 ps | 379.7 to 452.6 ps, skew 72.9 ps |
| port skew of `clk` | within 44.4 ps of the mean arrival at every corner; release 1.3 aims at 34.4 ps | 16.1 ps at SS, 13.1 at TT, 12.3 at FF | 40.7 ps at SS | 40.8 ps at SS |
| SLVT share | at most 25% of cells | 3.17% of the block | as 1.2 | 3.21% of the block |
| static IR drop | 3% per rail, tile 0.5%, top 2.5%, summed at most 3% | tile 0.27%; top 2.10%; sum at the tile pins 2.37% | top 2.10%; sum 2.37% | tile 0.27%; top 2.10%; sum 2.37% |
| power | at most 147.4 mW at TT in the sustained workload (release aim) | 145.5 mW, tiles 8.71 mW each | 145.9 mW | 145.9 mW |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check | as 1.2 | as specified |
| global route overflow after the top's tree | none set; reported | 277 tracks, cleared by the detailed router | as 1.2 | 305 tracks, cleared by the detailed router |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS (run full-14), with the release bars (run full-15) | tile, top and changed top PASS | tile PASS, top PASS |

Release 1.3's figures stand on one layout, the flow's own placement. The
same flow on two other placements read top setup of +72.2 and +84.2 ps in
its routed report, but flat setup of +36.5 ps on one and over 7,500 delay
cells in the block on both (run top-19). The spare
cells are all free on release 1.3's layout: the top's 741 in 57 groups (apb 5, arbiter 4, fill 4, gather 10, stage_i 5, strip_east 8, strip_west 6 and three in each of the five SRAM channels) and each tile's 325 in 25 groups, 13 cells a group, as `make own-spares` counts them on the routed layouts. The integration
notes (Spare cells and metal-only changes) give the areas and the
procedure. `signoff/nzt_top_eco.toml`, the configuration of a metal-only
change, is kept with its locked limits for the next such change on release
1.3's layout. It judges nothing of release 1.3, so neither `make signoff`
nor CI runs it; its rows in `runs/signoff.csv` are release 1.2.1's.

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
| `make report-routed-top` | routed top's timing reports and delay cells by endpoint group and hold requirement |
| `make clock-trace-top` | the top's clock, estimated against routed, by leaf group and stage (see [runs/top-19-clock.rst](runs/top-19-clock.rst)) |
| `make signoff-tile`, `make signoff-top` | whole sign-off runs |
| `make own-checks` | the project's own checks on the routed block |
| `make handoff` | hand-off views of release 1.3 in `build/handoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make equivalence-respin` | release 1.3's synthesized top against release 1.2.1's changed netlist, built from tag v1.2.1 unless `RESPIN_OLD_NETLIST` names one |
| `make test-registers test-sram-writes test-fill-valid-mutant` | the project's own tests of revision 0x02's registers, of the SRAM writes and of the sign-off's surviving mutant (see [doc/verification.rst](doc/verification.rst)) |
| `make drc-draws DRC_SEEDS="2 3"` | further draws of the top's sampled DRC windows, each in its own folder, `GRADE=1250` on the faster grade's top (see [runs/drc-draws.rst](runs/drc-draws.rst)) |
| `make top-floorplan-picture` | the floorplan picture above, from the routed top |
| `make eco`, `make signoff-eco`, `make own-checks-eco` | a metal-only change on the routed top from `eco/rtl.patch` and `eco/tb.patch`, its sign-off and own checks; they refuse to run while `eco/` holds no patch |
| `make GRADE=1250 ...`, `make speed-...` | any target above for the 1.25 GHz grade, in `build/tile_1250`, `build/top_1250`, `build/own_1250` and `build/handoff_1250` |
| `make test-gather-valid test-gather-valid-mutant` | both grades' mask streams compared under stall, the gather's valid copy against the tiles, and its mutants |
| `make test-reset-edges-mutant test-release-counts` | the reset synchronizer's mutants against the resets on and beside a clock edge, and the testbench's counts against release 1.3's (run bench-02) |
| `make GRADE=1250 delay-chains-top` | the routed top's delay cell chains against the hold that their ends need (run top-22) |
| `make -f Makefile -f flow/trial.mk trial-800` | built layouts timed against the 1.25 GHz grade's constraints, endpoints by group (run trial-01) |
| `make signoff` | all of the above but the draws, pictures, the equivalence across releases and a metal-only change, 34 minutes on 15 cores in the working folder (run full-14); `SIGNOFF_ARGS=--record` writes the figures, `--release` judges the release bars |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
bench runs from random start states, the project's own tests of the model's
vectors, the registers, the SRAM writes and the surviving mutant, the tile's
flow through global placement with its floorplan, scan and equivalence
checks, the tile's abstract, the top's synthesis and placement with its
floorplan check, the early sign-off of both levels, the gather valid tests, the
reset synchronizer's mutants and the comparison with release 1.3's testbench,
and for the 1.25 GHz grade the top's RTL checks and both levels' flow
through placement with their early sign-off. It prints each target's result
and a closing count.

## Open items

Sign-off misses stand in `signoff/pending`, which is empty at every level
from commit b1279cb on, and the run table is in [runs/README.rst](runs/README.rst).
These are known weaknesses, each written down where it is measured:

- CI passes but took 42.5 minutes beside two whole runs at a59f5c2 (30
  minutes at fa81cb0 on a less loaded machine), over the 20 minutes aimed
  at. The RTL sign-off checks of both tops take most of it.
- The 1.25 GHz grade's delay cells meet the aim on the release layout c6
  (6,239) and on seeds 2 and 3 (5,837 and 5,877), but seed 2's top reads
  +3.8 ps of hold in sign-off, under the aim of +5 ps, on
  `u_gather.coverage_q[10]` to the register file's `evaluated_q[10]`, a path
  with no delay cell, with the routed repair of either kind (run top-22).
  Only the release placement is signed off.
- On layout c6 the top's hold in sign-off is +6.6 ps (on `apb_pwdata[2]`),
  0.4 ps under layout c5's, inside the aim of +5 ps.
- The routed hold repair of the 1.25 GHz grade keeps the LVT cells that
  the old repair had swapped to RVT, so the delay cells' leakage rose by
  0.49 uW while their area and power fell (run top-22). The SRAM inputs
  still carry 924 cells, some 700 over the fewest that cover their hold,
  from the repair after the tree and the fan-out cells.
- The testbench's weaknesses for resets on an edge
  ([runs/bench-02-reset-edges.rst](runs/bench-02-reset-edges.rst)): a
  synchronizer that enters reset one edge early is killed only by the steps
  beside an edge, since the zero-delay run never takes a fall at its own
  edge; the order of a change and its edge inside a time step is fixed
  only for the RTL; the held `ID` write's completion edge is read from the
  interface, which does not name it; whether the domain is up at the open
  edge is read from its readies and `pm_valid`; and no change is placed
  ahead of a shared `clk` and `apb_pclk` edge.
- The 1.25 GHz grade's gather keeps its own copy of the tiles' valid bits.
  The copy's reset term can't be exercised at the top, because `stall` is
  always low while the tiles' reset is applied, so only a unit testbench
  kills a mutant of it ([doc/verification.rst](doc/verification.rst)).

- Release 1.3's aims are met on the release layout; they were not judged
  for a spread of placements of its netlist. The same flow on two other placements (runs
  q2 and q3 of top-19, not signed off) met the top's setup and port skew
  aims, but one read flat setup of +36.5 ps, from a tile's `out_valid`
  into the gather's gate through the AND tree that only flat timing sees,
  and both held over 7,500 delay cells in the block (7,833 and 7,617).
- The delay-cell count still follows the placement, by over 1,000 cells
  between layouts of the same flow (4,824 to 6,943 at the top in the runs of
  top-19 and release 1.2). The hold repair runs on the tree stage's estimated
  clock, and its cells stay where routing moves that clock; the quad input
  group's offset alone is worth some 1,000 cells for every 10 ps. Estimates
  that foretell extraction, hold repair on the routed wires alone, and
  taking out over-padded cells on the routed wires did not remove the swing
  (run top-19, Delay cells). Release 1.3 holds 6,894: 5,254 in the top, 205 in each tile.
- Estimates that foretell extraction fix the tree stage's estimate of the
  west branch but not the routed clock: the trees built on them spread
  wider, and they are not used (`TOP_FORECAST`, run top-19).
- The clock step on the routed wires moves a whole group only where a leaf
  of its root lies within reach; a late quad input group (+21.7 ps in run
  v0s2) stays where it is.
- The top's sign-off reads the tiles through their timing models, which
  cannot carry the delay of the eight tiles' `out_valid` switching together
  at the gather's AND tree. Flat timing sees it, and the top's sign-off
  figure is therefore quoted with the flat one beside it (`make
  own-boundary`).
- The tile's broadcast inputs rely on the top for 30 ps of their hold. The
  top's sign-off reads the tile model's hold arcs, not that minimum; only the
  own input minimum check holds the routed block to it
  ([doc/own_checks.rst](doc/own_checks.rst), Tile input minimum), 42.4 ps at the earliest tile pin in run full-14.
- The SRAMs remain clocked through their own buffers fed two levels ahead of
  the nearest register leaf (run top-18).
- After the top's clock tree the global route overflows 277 tracks,
  which the detailed router clears with no violation.
- Sign-off's DRC deck checks a sample of 180 of the top's 899 windows in
  each run; on release 1.3's layout only the default draw of each run was
  checked, and on the 1.25 GHz grade's layout c6 the default draw and two
  more ([runs/drc-draws.rst](runs/drc-draws.rst) lists the draws of
  earlier layouts).
- The sign-off's mutant draw lands no mutant in revision 0x02's logic, and
  its one survivor, the fill parser's `stage_valid_q` stuck at 1, is killed
  only by the project's own SRAM write check, which watches the macro pins
  and runs on the RTL alone ([doc/verification.rst](doc/verification.rst)).
- Coverage of revision 0x02's logic by single-capture scan patterns is read
  from the netlist's structure, not from a pattern generator: every gate of
  the ID-write error and of `FILL_OVERRUN` lies between ports or scanned
  flip-flops and scanned flip-flops, `FILL_OVERRUN` sits on chain 0, and,
  as for every register of the `clk` domain, its synchronous reset comes
  from the reset synchronizer outside the chains.
- Sign-off's `lock` check at release 1.3's tag fails on the 1.25 GHz
  grade's two limit files, which the tag predates, and at older tags also
  on the testbench and the changed top's limits. The testbench is out of
  the lock until release 2.0's review locks it again, after which every
  older tag fails on it too ([doc/releases.rst](doc/releases.rst)).
- Sign-off's `[frozen] layers` names the layers that must not change, so a
  metal-only change's configuration lists the unaltered ones; the layers
  that a change alters are given by the mask comparison of `make eco-compare`.
- A build on a host with fewer cores in all has not been run
  ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
