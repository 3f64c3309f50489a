# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. It is built in ASAP7 at 1.125 GHz as the top level `nzt_top`,
with seven SRAMs and eight copies of the hardened tile `nzt_tile`, each of
which tests one 2x2 quad per cycle with four pixel evaluators.

![floorplan of the top level, run full-09](runs/top-floorplan.png)

The floorplan above is drawn from the layout of run full-09 by
`make top-floorplan-picture`; the spare groups are the short grey rows, since
they belong to no module. The routed picture of the same layout is
[runs/full-09-routed.png](runs/full-09-routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the testbench and its results
in [doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The tools behind each step are
listed in [tools/README.rst](tools/README.rst).

## Status

**Release 1.2.1** is commit ae200e3, tagged `v1.2.1`; [doc/releases.rst](doc/releases.rst)
gives what it changed against release 1.2 (commit eb025b9, tagged `v1.2`)
and how to build either. It is release 1.2's routed top changed in the
metal layers alone to revision 0x02 of the function: the `ID` register reads
0x4E5A5402, a write to `ID` completes with `apb_pslverr` = 1, and `STATUS`
bit 1 `FILL_OVERRUN` records a bad fill header counted while `FILL_ERROR` is
still set ([doc/interface.rst](doc/interface.rst)). The change is a patch to
the RTL and one to the testbench in `eco/`, which the build applies to a
copy, and the scripted ECO stage `make eco` on release 1.2's routed top, which
uses 16 spare cells of four groups and the revision ties, touches 37 nets
and no other net's wiring, and changes M1 to M4 and the vias V1 to V3 only
([runs/eco-01-revision2.rst](runs/eco-01-revision2.rst)). The RTL, testbench,
constraints and flow of release 1.2 are unchanged, so `make` still builds
release 1.2's layout byte for byte.

The tile and the top are signed off on release 1.2's layout as before (run
full-09). The changed top, `signoff/nzt_top_eco.toml`, is judged against the
patched RTL and testbench with a frozen table that holds everything below M1
and the masks of M5 to M9 to release 1.2's. In the working folder (run
eco-01) it passed every check, the levels check once the tile's own run had
judged the same build, and its figures are recorded in `runs/signoff.csv`.
The release run, `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of the release commit, passed all three configurations with the release bars (SIGNOFF PASS nzt_tile, 28 checks; nzt_top, 30; nzt_top_eco, 31), every own check on both layouts of the top and the hand-off of both releases, and built the working folder's layouts byte for byte ([runs/full-11-release.rst](runs/full-11-release.rst)). CI on a clean checkout of ae200e3 passed 15 of 15. `signoff/pending` is
empty. Four aims of release 1.2 stay missed, as the open items give. Figures
come from the runs named, at the commits given in `runs/README.rst`.

The spare groups stand in every area of the top that holds its own logic and
on a lattice over each tile, every register within 23 um of one (18.7 um at
the worst in run full-09). Their cells are named
`spare_<area>_<n>_<cell>_<k>`, every input is on the group's TIELO and every
output is open, so a metal-only change takes an input off the tie net and an
output onto the design's net. Release 1.2.1 uses 16 of the top's 741 spare
cells; the cells still free, ties aside, are apb 52, arbiter 44, fill 44,
gather 99, stage_i 55, strip_east 86, strip_west 66 and 33 in each of the
five SRAM channels, and every tile's 325. The integration notes (Spare cells
and metal-only changes) give the areas and the procedure.

![revision 0x02 over the routed top, run eco-01](runs/eco-01-die.png)

The picture shows release 1.2.1's top with the wiring of the other nets left
out: the change's new nets in yellow, the existing nets that it joins in
cyan and the spare cells in use in green (`make eco-picture`); the areas of
the change are drawn closer in [runs/eco-01-apb.png](runs/eco-01-apb.png) and
[runs/eco-01-gather.png](runs/eco-01-gather.png). The floorplan of the top,
from the layout of run full-09, is [runs/top-floorplan.png](runs/top-floorplan.png).

| target | specification | release 1.2.1 (run eco-01) | release 1.2 (run full-09) | release 1.1 |
|---|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | top (tiles as models): setup +51.7 ps, hold +6.6 ps; flat: setup +47.6 ps, hold +7.2 ps; the change's own paths: setup +201.0 ps, hold +34.7 ps | tile: setup +73.4 ps, hold +8.3 ps; top (tiles as models): setup +51.7 ps, hold +6.6 ps in both modes; flat across both levels: setup +47.6 ps, hold +7.2 ps in both modes | tile +77.4 / +10.6; top +79.2 / +6.7; flat +72.7 / +7.1 |
| release 1.2 setup aim | no more than 10 ps under release 1.1 | as 1.2 | tile met; top 27.5 ps under and flat 25.1 ps under, missed (open items) |  |
| stall and broadcast, flat | one cycle each | as 1.2 | broadcast +99.9 ps, stall +306.4 ps (SS setup) | +99.3, +287.1 |
| peak throughput | 32 pixels per cycle | as 1.2 | 32.00 (bench `+test=peak`) | 32.00 |
| latency, quad in to mask out | at most 12 cycles without stall | as 1.2 | 9 | 9 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | as 1.2 | 22.483 at 29.70% low, 14,062 quads sent and checked, none lost or repeated (bench `+test=workload`) | the same |
| outline | tile at most 3,616 um2, top at most 86,912 um2 | as 1.2 | tile 60.048 x 60.21 um (3,615.5 um2), top 307.152 x 282.96 um (86,911.7 um2) | the same |
| tile size | about 23,000 cells (estimate) | as 1.2 | 12,872 after synthesis with `EVALUATORS` = 4, 14,614 routed with 325 spare cells | 12,872, 14,338 |
| top size | about 13,000 cells (estimate) | as 1.2, 16 spare cells in use | 12,058 after synthesis, 32,199 routed with buffers, hold cells and 741 spare cells | 12,176, 30,468 |
| spare cells | 1% to 2% of each level's cell area | 16 of the top's 741 in use, in groups apb_1, gather_0, gather_2 and strip_east_7 | tile 25 groups, 35.4 um2 (1.67%), worst register 8.1 um from a group; top 57 groups, 80.6 um2 (1.74%), worst register 18.7 um from a group | none |
| hold buffers and delay cells | release 1.2 aims at 7,500 or fewer in the block | as 1.2 | 8,583: 6,943 in the top, 205 in each tile, missed (open items) | 7,125 |
| cell area | none set | as 1.2 | tile 2,119.0 um2, top 4,643.0 um2 | 2,097.7, 4,435.7 |
| clock insertion, both levels | at most 595 ps, skew 100 ps (release 1.2 aims at 85), at SS | 379.8 to 452.6 ps, skew 72.8 ps | 379.7 to 452.6 ps, skew 72.9 ps, latest late arrival 480.7 ps | 389.8 to 484.9, 95.2 |
| port skew of `clk` | within 44.4 ps of the mean arrival at every corner, release 1.2 aims at 10 ps to spare | 40.7 ps at SS | 40.8 ps at SS, 3.6 ps to spare, missed (open items) | 28.8 |
| SLVT share | at most 25% of cells | as 1.2 | 3.21% of the block | 4.38% |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | top 2.10% on each rail; sum at the tile pins 2.37% | tile 0.27%; top 2.10% on each rail; sum at the tile pins 2.37% | 0.24; 2.11; 2.35 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as 1.2 | as specified, checked by sign-off's routing check | the same |
| global route overflow after the top's tree | none set; reported | as 1.2 | 305 tracks, cleared by the detailed router | 476 |
| power | no limit set | 145.9 mW at TT in the sustained workload, as 1.2 | 145.9 mW at TT in the sustained workload, tiles 8.71 mW each; the spares take 0.28 mW of the block | 145.9, 8.74 |
| sign-off | SIGNOFF PASS at both levels | tile and top PASS on release 1.2's layout, changed top PASS | tile PASS, top PASS | PASS |
| metal-only change | spares and revision ties only; every base layer, cell, place and the tiles unchanged; aim at no mask change above M4 | no cell added, removed, moved or resized; M1 to M4 and V1 to V3 changed, M5 to M9 and the tiles' GDS unchanged; 37 nets rewired, none beyond the change | | |
| timing of the change | setup at most 2 ps worse than release 1.2 at the top and flat, hold at least +5 ps; clock insertion, skew and port skew within 1 ps | setup unchanged, hold +6.6 ps (top) and +7.2 ps (flat); insertion +0.1 ps at its earliest, skew -0.1 ps, port skew -0.1 ps | | |
| DRC of the change | every window that holds changed shapes checked by the sampled deck at least once | 24 windows hold changed shapes; the default draw and seeds 2, 3, 4, 6, 27 and 45 checked every one at least once, with no marker ([runs/drc-draws.rst](runs/drc-draws.rst)) | | |
| rebuild of the change | two builds give the same GDS | the working folder and the release run full-11 built the same DEF and GDS (sha256 08dafd44241d075b) | | |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 and the sign-off command `signoff`, which
the project needs and does not contain. Results go to `build/`.

| command | result |
|---|---|---|---|---|
| `make synth-tile place-tile` | tile netlist and placed database |
| `make route-tile tile-abstract` | routed tile, GDS, LEF and Liberty views |
| `make synth-top place-top route-top` | top netlist, placed and routed database, GDS with the tiles merged |
| `make signoff-tile`, `make signoff-top` | whole sign-off runs |
| `make eco` | revision 0x02 on the routed top: the patched copy of the sources in `build/eco/src`, its synthesis, the mapping onto spares, the connections and routes, GDS, routed timing, the change's paths and the comparisons with release 1.2 (see [runs/eco-01-revision2.rst](runs/eco-01-revision2.rst)) |
| `make signoff-eco`, `make own-checks-eco` | sign-off and own checks of the changed top |
| `make handoff HANDOFF_REVISION=1` | release 1.2's hand-off views in `build/handoff-1.2` |
| `make drc-draws DRC_CONFIG=nzt_top_eco DRC_SEEDS="..."`, `make drc-cover-eco DRC_SEEDS="..."` | further draws on the changed top, and the windows of the change that each draw checked |
| `make eco-picture` | the pictures of the change |
| `make report-routed-top handoff` | routed top's timing reports; hand-off views of release 1.2.1 in `build/handoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make own-checks` | the project's own checks on the routed block |
| `make drc-draws DRC_SEEDS="2 3"` | further draws of the top's sampled DRC windows, each in its own folder (see [runs/drc-draws.rst](runs/drc-draws.rst)) |
| `make top-floorplan-picture` | the floorplan picture above, from the routed top |
| `make signoff` | all of the above but the draws and pictures, from a clean checkout, with the hand-off of both releases: 57 minutes on 15 cores, all three configurations SIGNOFF PASS (run full-11); `SIGNOFF_ARGS=--record` writes the figures, `--release` judges the release bars |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
lock, design and bench checks of the changed top on the patched copy of the
sources, the bench runs from random start states, the tile's flow through global placement with its floorplan, scan and
equivalence checks, the tile's abstract, the top's synthesis and placement
with its floorplan check, and the early sign-off of both levels. It prints
each target's result and a closing count, in about 15 minutes.

## Open items

Sign-off misses stand in `signoff/pending`, which is empty at run full-09,
and the run table is in [runs/README.rst](runs/README.rst). These are known
weaknesses, each written down where it is measured:

- Top setup at SS is +51.7 ps and flat setup +47.6 ps, against release 1.1's
  +79.2 and +72.7 ps and the aim of no more than 10 ps less. The worst paths
  run from the fill port (`fill_data` to `u_fill_parser.stage_data_q`, and
  `fill_valid` to `u_arbiter.fill_ready` in earlier runs), whose budget of
  445 ps counts from the mean clock arrival, into port registers clocked up
  to 40 ps before it. The spare groups changed the placement and with it the
  top's tree, which now clocks the quad and fill port registers 15 to 20 ps
  early on average. Sixteen runs traced the tree on release 1.2's layout
  (run top-18); the port-register step of `flow/top/cts.tcl` moves only late
  registers, and a step for early ones (run s16) found none in the estimate,
  since routing made the west branch faster than estimated. Best figure
  among layouts that pass sign-off: +51.7 ps (full-09).
- Port skew of `clk` is 40.8 ps at SS, 3.6 ps under the limit against the
  aim of 10 ps to spare: `u_output_queue.pm_valid` is clocked 40.8 ps before
  the mean (run full-09). Its cause is the one above; runs s5 to s15 of
  top-18 moved the worst register between the fill parser, the gather and
  the scan ports.
- The block holds 8,583 delay cells against the aim of 7,500: 6,943 in the
  top and 205 in each tile (run full-09). The tiles fell from 277; the top
  rose from 4,909, mostly before the quad input (2,699), quad hold (1,242)
  and fill parser (970) registers, whose clocks the new tree spreads wider.
  Run s15 of top-18 read 7,465 on the same flow from a placement made with
  earlier tile views, so the count moves by over 1,000 with the placement.
- The top's sign-off reads the tiles through their timing models, which
  cannot carry the delay of the eight tiles' `out_valid` switching together
  at the gather's AND tree. Flat timing sees it and reads the endpoints
  behind that tree 57.1 ps tighter than the models in full-09 (68.1 ps in
  release 1.1), and the top's sign-off figure is therefore quoted with the
  flat one beside it (`make own-boundary`).
- The tile's broadcast inputs rely on the top for 30 ps of their hold. The
  top's sign-off reads the tile model's hold arcs, not that minimum; only the
  own input minimum check holds the routed block to it (46.7 ps at the
  earliest tile pin in full-09, [doc/own_checks.rst](doc/own_checks.rst),
  Tile input minimum).
- Hold at FF is +6.6 ps at the top, on a scan hop of stage I (full-09).
- The SRAMs remain clocked through their own buffers fed two levels ahead of
  the nearest register leaf; on release 1.1's placement this made them the
  earliest pins, and taking them into the register range cost setup on
  rerouted paths (run top-18). The gather's single-load buffer that set
  release 1.1's latest pins does not occur in release 1.2's tree.
- After the top's clock tree the global route overflows 305 tracks, which
  the detailed router clears with no violation.
- Sign-off's DRC deck checks a sample of 180 of the top's 899 windows in
  each run. Four draws on release 1.2's layout, expected to cover 59.1% of
  the windows, found no marker ([runs/drc-draws.rst](runs/drc-draws.rst)).
  On release 1.2.1's layout the draws were chosen to check every window
  that holds a changed shape (run eco-01); the other windows hold release
  1.2's shapes.
- The flip-flop of `FILL_OVERRUN` is not on a scan chain, so the chains
  stay those of release 1.2, and the thirteen gates around it are covered
  only by patterns of two captures (integration notes, Revision 0x02).
- Sign-off allows the bench twelve runs, so revision 0x02's three tests end
  the `apb`, `reset_both` and `collide` runs. They are not run with
  `COUNT_EN` = 0, and the reference model has no `FILL_OVERRUN`
  ([doc/verification.rst](doc/verification.rst), Revision 0x02).
- Sign-off's `[frozen] layers` names the layers that must not change, so the
  changed top's configuration lists M5 to M9 and V4 to V8; the layers that
  the change alters are given by the mask comparison of `make eco-compare`.
- A build on a host with fewer cores in all has not been run
  ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
- One mutant of the fill parser survives and is argued equivalent under the
  protocol (`doc/verification.rst`). The probed collision checks and the
  random start states run only in the project's own bench target, not in
  the sign-off's bench.
