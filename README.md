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

**Release 1.2** is commit eb025b9, tagged `v1.2`; [doc/releases.rst](doc/releases.rst)
gives what it changed against release 1.1 (commit 331e973,
tagged `v1.1`) and how to build either. It adds spare groups at both levels
for a metal-only change and makes the ID register's revision byte
metal-programmable, with the function unchanged (runs top-16 and top-17),
and traces and lowers the clock skew through both levels from 95.2 to 72.9 ps
(run top-18).

Both levels are **signed off** on the release 1.2 flow: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 7ff5288 built the tile
and the top from the RTL and passed both whole sign-offs with the outline
goals (SIGNOFF PASS nzt_tile, 27 checks, and SIGNOFF PASS nzt_top, 29 checks,
run full-09, recorded in `runs/signoff.csv`). Its own checks passed but the
bad inputs, whose scan-cut pattern named one chain and was widened (commit
613650e), after which the bad inputs and the hand-off passed on the same
build ([runs/full-09-signoff.rst](runs/full-09-signoff.rst)). The release run,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release
commit eb025b9, passed both levels with the release bars (SIGNOFF PASS
nzt_tile, 28 checks, and nzt_top, 30 checks) and built full-09's layout byte
for byte (run full-10, recorded in the same file), so the table's figures are
those of the release. CI at the release commit failed one check, the spare
reach of its own top placement (20.8 um against 20), and passes from commit
6e4df1f, which states the checks' bound as 23 um and changes no layout. Four of the release targets are missed
and stand in the open items below: top and flat setup, the port-skew spare
and the count of delay cells. `signoff/pending` is empty. The RTL is frozen
at commit 9e40e10 with the one change of the revision byte (commit a460823,
[doc/plan.rst](doc/plan.rst), RTL freeze), and the testbench at its release
1.0 content. Figures come from the runs named, at the commits given in
`runs/README.rst`.

The spare groups stand in every area of the top that holds its own logic and
on a lattice over each tile, every register within 23 um of one (18.7 um at
the worst in run full-09). Their cells
are named `spare_<area>_<n>_<cell>_<k>`, every input is on the group's
TIELO and every output is open, so a metal-only change takes an input off
the tie net and an output onto the design's net; the revision byte's eight
tie cells stand beside a group in the APB region. The integration notes
(Spare cells and metal-only changes) give the areas and the procedure.

| target | specification | release 1.2 (run full-09) | release 1.1 |
|---|---|---|---|
| clock, 1.125 GHz | setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV, uncertainty 27 and 10 ps | tile: setup +73.4 ps, hold +8.3 ps; top (tiles as models): setup +51.7 ps, hold +6.6 ps in both modes; flat across both levels: setup +47.6 ps, hold +7.2 ps in both modes | tile +77.4 / +10.6; top +79.2 / +6.7; flat +72.7 / +7.1 |
| release 1.2 setup aim | no more than 10 ps under release 1.1 | tile met; top 27.5 ps under and flat 25.1 ps under, missed (open items) | |
| stall and broadcast, flat | one cycle each | broadcast +99.9 ps, stall +306.4 ps (SS setup) | +99.3, +287.1 |
| peak throughput | 32 pixels per cycle | 32.00 (bench `+test=peak`) | 32.00 |
| latency, quad in to mask out | at most 12 cycles without stall | 9 | 9 |
| stress, `pm_ready` low 30% | 21.952 to 22.848 pixels per cycle over 20,000 cycles, bit-exact, none lost or repeated | 22.483 at 29.70% low, 14,062 quads sent and checked, none lost or repeated (bench `+test=workload`) | the same |
| outline | tile at most 3,616 um2, top at most 86,912 um2 | tile 60.048 x 60.21 um (3,615.5 um2), top 307.152 x 282.96 um (86,911.7 um2) | the same |
| tile size | about 23,000 cells (estimate) | 12,872 after synthesis with `EVALUATORS` = 4, 14,614 routed with 325 spare cells | 12,872, 14,338 |
| top size | about 13,000 cells (estimate) | 12,058 after synthesis, 32,199 routed with buffers, hold cells and 741 spare cells | 12,176, 30,468 |
| spare cells | 1% to 2% of each level's cell area | tile 25 groups, 35.4 um2 (1.67%), worst register 8.1 um from a group; top 57 groups, 80.6 um2 (1.74%), worst register 18.7 um from a group | none |
| hold buffers and delay cells | release 1.2 aims at 7,500 or fewer in the block | 8,583: 6,943 in the top, 205 in each tile, missed (open items) | 7,125 |
| cell area | none set | tile 2,119.0 um2, top 4,643.0 um2 | 2,097.7, 4,435.7 |
| clock insertion, both levels | at most 595 ps, skew 100 ps (release 1.2 aims at 85), at SS | 379.7 to 452.6 ps, skew 72.9 ps, latest late arrival 480.7 ps | 389.8 to 484.9, 95.2 |
| port skew of `clk` | within 44.4 ps of the mean arrival at every corner, release 1.2 aims at 10 ps to spare | 40.8 ps at SS, 3.6 ps to spare, missed (open items) | 28.8 |
| SLVT share | at most 25% of cells | 3.21% of the block | 4.38% |
| static IR drop | 3% per rail, tile 0.5%, top 2.5% | tile 0.27%; top 2.10% on each rail; sum at the tile pins 2.37% | 0.24; 2.11; 2.35 |
| layers | tiles M1-M6, top M1-M7, M8-M9 power | as specified, checked by sign-off's routing check | the same |
| global route overflow after the top's tree | none set; reported | 305 tracks, cleared by the detailed router | 476 |
| power | no limit set | 145.9 mW at TT in the sustained workload, tiles 8.71 mW each; the spares take 0.28 mW of the block | 145.9, 8.74 |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | PASS |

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
| `make signoff` | all of the above but the draws and pictures, from a clean checkout: about 35 minutes on 15 cores, both levels SIGNOFF PASS (run full-09); `SIGNOFF_ARGS=--record` writes the figures, `--release` judges the release bars |

The test command, which CI runs, is `.ci/run`. It calls `make ci`: the RTL
sign-off checks of both levels (lock, design, bench, coverage, mutants), the
bench runs from random start states, the tile's flow through global placement with its floorplan, scan and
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
- No metal-only change has been made with the spares; that their pins and
  the revision ties can be reached in metal alone was not tried.
- A build on a host with fewer cores in all has not been run
  ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
- The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.
- One mutant of the fill parser survives and is argued equivalent under the
  protocol (`doc/verification.rst`). The probed collision checks and the
  random start states run only in the project's own bench target, not in
  the sign-off's bench.
