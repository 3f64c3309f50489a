# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. The hard block `nzt_top` is built in ASAP7 with seven SRAMs and
eight copies of the hardened tile `nzt_tile`, each of which tests one 2x2
quad per cycle with four pixel evaluators.

![routed top of release 1.3, run full-14](runs/full-14-routed.png)

The picture is the routed top of release 1.3 (run full-14), which release
2.0 ships unchanged as its 1.125 GHz grade.

The specification is [doc/plan.rst](doc/plan.rst), beside the
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[verification](doc/verification.rst), [own checks](doc/own_checks.rst) and
[integration notes](doc/integration.rst). The releases are described in
[doc/releases.rst](doc/releases.rst) and the runs in [runs/README.rst](runs/README.rst).

## Products

| product | levels | commit | layouts | runs |
|---|---|---|---|---|
| release 2.0, 1.125 GHz | `nzt_tile`, `nzt_top` | a59f5c2, and 1353a07 in release 2.1 | release 1.3's, byte for byte | full-14 (record), full-21 and full-23 (release) |
| release 2.0, 1.25 GHz (`GRADE=1250`) | `nzt_tile_1250`, `nzt_top_1250` | a59f5c2, and 1353a07 in release 2.1 | tile of run tile-07, top layout c6 | full-18 (record), full-22 and full-23 (release) |
| release 2.1, tall outline (`OUTLINE=tall`) | `nzt_top_tall` on release 2.0's `nzt_tile` | 1353a07 | layout of run tall-07, global placement's third draw | tall-07 (layout), full-23 (release) |

A clone carries no tags and may be shallow, so each release is named by its
commit, and the tags (`v2.0` and older) exist in the working repository
only. Both grades have the same outline, pins, power grid, layers and
function (revision 0x02), so either drops into the same place. The release
runs of a59f5c2 started from clones without tags
([runs/full-21-release.rst](runs/full-21-release.rst)). The first release
commit, 1c0a6b7, failed CI in such a clone, and a59f5c2 fixes that test
without changing a design, constraint or flow file.

`nzt_top_tall`, released as 2.1, is the same block at 1.125 GHz in a tall
outline of 231.12 x 416.88 um for a slot of at most 240 x 440 um: the SRAM
row in a band across the middle, a 24 um strip on each side, two tile rows
below as placed and two above mirrored, and release 2.0's tile as a hard
macro. It is built from `nzt_top`'s netlist and design files, with its own
floorplan, pins, bump field, tree and routing ([doc/plan.rst](doc/plan.rst),
Tall outline; [doc/integration.rst](doc/integration.rst), Tall outline).

## Targets and results

The figures are those of release 2.0, commit a59f5c2, whose release runs
rebuilt the measured layouts byte for byte. Each figure comes from the run
named in its column or cell, [runs/README.rst](runs/README.rst) gives the
commit of every run, and a grade's own aim stands in parentheses. Release
2.1 (commit 1353a07, run full-23) rebuilt both grades' layouts byte for
byte and signed off all three products with `--release`, and
`signoff/pending` is empty. Both grades meet every target in the table. The
derivative meets every target but the block's delay cells (7,674 against
7,500, see open items). The tall column is run full-23's, from sign-off and
the own checks.

| target | limit | 1.125 GHz (full-14) | 1.25 GHz (full-18) | tall, 1.125 GHz (full-23) |
|---|---|---|---|---|
| setup at SS, tile / top with tile models / flat | met with 27 ps uncertainty | +73.4 / +92.0 / +65.8 ps (+73.4 / +69.2 / +62.7) | +55.1 (tile-07) / +82.3 / +50.8 ps (+10 each) | the tile's / +53.6 / +53.6 ps (+10) |
| hold at FF, tile / top / flat | met with 10 ps uncertainty | +8.3 / +7.3 / +7.5 ps | +8.5 (tile-07) / +6.6 / +7.0 ps (+5 each) | the tile's / +7.1 / +7.2 ps (+5) |
| `clk` port skew at SS / TT / FF | 44.4 ps, 40 ps at 1.25 GHz | 16.1 / 13.1 / 12.3 ps (34.4) | 18.4 / 14.2 / 11.5 ps (30) | 28.2 ps in sign-off (34.4) |
| clock insertion through both levels, SS | at most 595 ps, skew within 100 ps | 309.9 to 388.6 ps, skew 78.7 ps (85) | 352.8 to 402.9 ps, skew 50.1 ps (85) | 401.1 to 464.2 ps, skew 63.1 ps (85) |
| latency, peak, stress with `pm_ready` low 30% | 12 cycles, 32 pixels a cycle, 21.952 to 22.848 | 9, 32.00, 22.483 | 9, 32.00, 22.483 | 9, 32.00, 22.483 |
| power at TT, sustained workload | | 145.5 mW (147.4) | 158.82 mW (166.5) | 142.95 mW (148.4) |
| static drop, summed at a tile | at most 3% | 2.37% | 2.63% | 2.51% |
| SLVT share of the block | at most 25% | 3.17% | 7.04% | 3.27% |
| delay cells in the block | | 6,894 (7,500) | 6,239, run top-22 (7,500) | 7,674: 6,034 in the top, 205 a tile (7,500), missed |
| tile input minimum | at least 30 ps | 42.4 ps | 38.5 ps | 38.7 ps |
| outline of tile and top | 3,616 and 86,912 um2 | 60.048 x 60.21 and 307.152 x 282.96 um | the same, with the same pins | the tile's; 231.12 x 416.88 um, 96,349 um2 (within 240 x 440 um) |
| sign-off with `--release` | SIGNOFF PASS | tile 28 checks, top 30 (full-21); 27 and 29 in full-23 | tile 28, top 30 (full-22); 27 and 29 in full-23 | top 29 checks (full-23) |

## Building and testing

The project needs the machine's sign-off command `signoff`, which it does
not contain, and only its verdict SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the steps each one runs are in [tools/README.rst](tools/README.rst).
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3 do the rest.
Results go to `build/`. The most used targets are below, and every target
and the build of each older release by its commit are in
[doc/releases.rst](doc/releases.rst) (Building).

| command | result |
|---|---|
| `make signoff` | the 1.125 GHz grade built and signed off at both levels, with the own checks and the hand-off (`SIGNOFF_ARGS=--release` judges the release bars) |
| `make GRADE=1250 signoff` | the same for the 1.25 GHz grade |
| `make OUTLINE=tall signoff` | after `make signoff`: the tile checked against release 2.0's, and the derivative's top built, signed off, checked and handed off in `build/handoff_tall` |
| `make synth-tile place-tile route-tile tile-abstract` | the routed tile, its GDS, LEF and Liberty views |
| `make synth-top place-top route-top` | the routed top, its GDS with the tiles merged |
| `make signoff-tile`, `make signoff-top` | the sign-off of one level |
| `make own-checks` | the own checks on the routed block |
| `make handoff` | the hand-off views in `build/handoff` |

The test command is `.ci/run`, which runs `make ci` and prints each target's
result and a closing count. It covers the RTL sign-off checks (lock, design,
bench, coverage, mutants), the bench from random start states, the own
tests, each grade's flow through placement with its floorplan, scan and
equivalence checks and the early sign-off of both levels, the derivative's
placement with its checks and early sign-off, and the check that the
derivative's design description names `nzt_top`'s files. It runs its
targets side by side within `nproc` cores ([runs/ci-01-parallel.rst](runs/ci-01-parallel.rst)):
at 34b1022 it passed 39 of 39 in 11.6 minutes beside a sign-off run.

## Open items

Each item of release 2.0 is given in full in [doc/releases.rst](doc/releases.rst) (Release 2.0, Known weaknesses).

- The derivative's `clk` port registers stand up to 400 um apart, and their
  spread swings with placement. Sign-off reads 28.2 ps on the release layout,
  but the flow's own measure (each port register against the mean) reads
  42.4 ps there and 39.9 to 61.0 ps on other draws. The quad input's 919
  registers behind one gate in an 11 um column and the fill parser's gated
  branch set it; the attempts are in
  [runs/tall-05-clock-signoff.rst](runs/tall-05-clock-signoff.rst).
- The derivative's block holds 7,674 delay cells against the aim of 7,500:
  6,034 in its top (5,254 in `nzt_top`'s) and 205 in each tile. The quad
  input's registers take 3,327 of them against 2,451 in `nzt_top`, since
  their gated branch is clocked late of the mean, which lengthens the hold
  that their port's minimum delay of 0 asks. No attempt aimed at it was
  made; draw e2 of run tall-04 held 5,553 in its top
  ([runs/full-23-release.rst](runs/full-23-release.rst)).
- Of the derivative's three draws only the release layout met hold and the
  spread aims; the other two missed hold (-5.6 ps), port skew or setup, each
  with its cause in [runs/tall-06-signoff.rst](runs/tall-06-signoff.rst) and
  [runs/tall-07-release-layout.rst](runs/tall-07-release-layout.rst).
- The derivative's pins come from its release layout's pin placement; a
  later layout that must keep them needs a pin table written from it
  ([doc/design_review.rst](doc/design_review.rst), R29).
- CI's length depends on the machine's load; its two top RTL sign-offs set
  it ([runs/ci-01-parallel.rst](runs/ci-01-parallel.rst)).
- The release runs of 2.1 ran in clones with no copy of the lock beside
  them, so their `lock` check was not applicable; `signoff lock` passed in
  the working repository at 1353a07 ([runs/full-23-release.rst](runs/full-23-release.rst)).
- Today's lock check fails at every release commit, at a59f5c2 on the tall
  derivative's limits alone ([doc/releases.rst](doc/releases.rst)).
- The 1.25 GHz top's hold is +6.6 ps on c6, and +3.8 ps, under its aim, on
  a placement that is not signed off. Its repair keeps LVT cells (leakage
  +0.49 uW), and the SRAM inputs carry some 700 delay cells more than their
  hold needs ([runs/top-22-delay-cells.rst](runs/top-22-delay-cells.rst)).
- The testbench has five known gaps for resets on a clock edge ([runs/bench-02-reset-edges.rst](runs/bench-02-reset-edges.rst)).
- Only a unit testbench kills a mutant of the reset term of the 1.25 GHz
  gather's valid copy ([doc/verification.rst](doc/verification.rst)).
- Release 1.3's aims were judged on its own placement only. Of two others,
  one missed flat setup and both the delay cell aim, and the count swings by
  over 1,000 cells with placement. Estimates that foretell extraction and
  repairs on the routed wires did not remove the swing, and the routed clock
  step cannot move a late quad input group ([runs/top-19-clock.rst](runs/top-19-clock.rst)).
- The top's sign-off cannot see the tiles' `out_valid` switching together,
  so flat timing is quoted beside it, and the tile's 30 ps of input hold is
  held by an own check alone ([doc/own_checks.rst](doc/own_checks.rst)).
- The SRAMs are clocked through their own buffers two levels ahead of the
  nearest register leaf ([runs/top-18-skew.rst](runs/top-18-skew.rst)). They
  have a typical view only, and their power is the specification's figure.
- The top's global route overflows 277 tracks after the tree, cleared by the
  detailed router ([runs/full-14-release.rst](runs/full-14-release.rst)).
- The DRC deck checks 180 of the top's 899 windows a draw, and release 1.3's
  top had one draw, c6 three, and the derivative's top three of its 1,008
  windows' 202 each, all without a judged marker ([runs/drc-draws.rst](runs/drc-draws.rst)).
- No mutant of the sign-off's draw lands in revision 0x02, and its survivor
  is killed by an own test alone ([doc/verification.rst](doc/verification.rst)).
  Scan coverage of revision 0x02 is read from the netlist's structure
  ([doc/integration.rst](doc/integration.rst)).
- A metal-only change's `[frozen] layers` lists the unaltered layers ([runs/eco-01-revision2.rst](runs/eco-01-revision2.rst)).
- No build has been run on a host with fewer cores ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
