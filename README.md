# Notornis-ZT

Notornis-ZT is the compressed-depth EQUAL-test unit of a GPU render backend.
Every cycle it takes one half of an 8x8 screen tile for one primitive, reads
that screen tile's stored depth planes or raw depths, evaluates each covered
pixel's stored plane exactly as the rasterizer does, and returns a 32-bit
pass mask. The hard block `nzt_top` is built in ASAP7 with seven SRAMs and
eight copies of the hardened tile `nzt_tile`, each of which tests one 2x2
quad per cycle with four pixel evaluators.

![routed top of the 1.125 GHz grade in release 2.2, run full-24](runs/full-24-routed.png)

The picture is the routed top of release 2.2's 1.125 GHz grade (run full-24).

The specification is [doc/plan.rst](doc/plan.rst), beside the
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[verification](doc/verification.rst), [own checks](doc/own_checks.rst) and
[integration notes](doc/integration.rst). The releases are described in
[doc/releases.rst](doc/releases.rst) and the runs in [runs/README.rst](runs/README.rst).

## Products

| product | levels | commit | layouts | runs |
|---|---|---|---|---|
| release 2.2, 1.125 GHz | `nzt_tile`, `nzt_top` | e486d63 | tile of release 1.3, byte for byte; new top | full-24 (record), full-25 (release) |
| release 2.2, 1.25 GHz (`GRADE=1250`) | `nzt_tile_1250`, `nzt_top_1250` | e486d63 | tile of run tile-07, byte for byte; new top | full-24 (record), full-25 (release) |
| release 2.2, tall outline (`OUTLINE=tall`) | `nzt_top_tall` on the 1.125 GHz grade's `nzt_tile` | e486d63 | new top, tile channels within 12 um | tall-08 (layout), full-24 (record), full-25 (release) |

A clone carries no tags and may be shallow, so each release is named by its
commit, and the tags (`v2.2` and older) exist in the working repository
only. Release 2.2 mends the reset entry at the ports: `quad_ready` and
`fill_ready` now fall at the second `clk` edge after `rst_n` falls, one edge
before the `clk` domain enters reset, so no quad or fill beat is taken and
lost at that edge ([runs/bench-03-reset-entry.rst](runs/bench-03-reset-entry.rst)).
Every top is therefore laid out again; the tiles are release 2.0's. Both
grades have the same outline, pins, power grid, layers and function
(revision 0x02), so either drops into the same place.

`nzt_top_tall` is the same block at 1.125 GHz in a tall outline of 231.12 x
414.72 um for a slot of at most 240 x 440 um: the SRAM row in a band across
the middle, a strip on each side, two tile rows below as placed and two
above mirrored, with tile channels of 11.664 and 11.88 um, and the released
tile as a hard macro. It is built from `nzt_top`'s netlist and design files,
with its own floorplan, pins, bump field, tree and routing
([doc/plan.rst](doc/plan.rst), Tall outline; [doc/integration.rst](doc/integration.rst), Tall outline).

## Targets and results

The figures are those of release 2.2, commit e486d63: sign-off's from the
record runs full-24 in the working folder, the own checks' on the same
layouts, which the release runs full-25 rebuilt from clones
([runs/full-24-release.rst](runs/full-24-release.rst)). A grade's own aim
stands in parentheses. `signoff/pending` is empty. Every product meets every
limit of the specification. Two aims are missed: the 1.125 GHz top's flat
setup and the derivative's delay cells (see open items).

| target | limit | 1.125 GHz | 1.25 GHz | tall, 1.125 GHz |
|---|---|---|---|---|
| setup at SS, tile / top with tile models / flat | met with 27 ps uncertainty | +73.4 / +86.9 / +29.4 ps (+73.4 / +69.2 / +62.7), flat missed | +55.1 (tile-07) / +68.5 / +50.8 ps (+10 each) | the tile's / +57.9 / +42.1 ps (+10) |
| hold at FF, tile / top / flat | met with 10 ps uncertainty | +8.3 / +7.1 / +5.9 ps | +8.5 (tile-07) / +6.4 / +7.2 ps (+5 each) | the tile's / +5.7 / +5.9 ps (+5) |
| `clk` port skew, sign-off | 44.4 ps, 40 ps at 1.25 GHz | 20.2 ps (34.4) | 25.9 ps (30) | 26.3 ps (34.4) |
| clock insertion through both levels, SS | at most 595 ps, skew within 100 ps | 348.4 to 416.9 ps, skew 68.5 ps (85) | 398.8 to 451.4 ps, skew 52.6 ps (85) | 401.6 to 473.4 ps, skew 71.8 ps (85) |
| latency, peak, stress with `pm_ready` low 30% | 12 cycles, 32 pixels a cycle, 21.952 to 22.848 | 9, 32.00, 22.483 | 9, 32.00, 22.483 | 9, 32.00, 22.483 |
| power at TT, sustained workload | | 145.44 mW (147.4) | 158.91 mW (166.5) | 143.85 mW (148.4) |
| static drop, top / summed at a tile | 2.5% / 3% | 2.10% / 2.37% | 2.34% / 2.63% | 2.48% / 2.72% |
| SLVT share of the block | at most 25% | 3.08% | 6.82% | 3.24% |
| delay cells in the block | | 6,788 (7,500) | 5,849 (7,500) | 8,097: 6,457 in the top, 205 a tile (7,500), missed |
| tile input minimum | at least 30 ps | 42.4 ps | 44.0 ps | 34.3 ps |
| outline of tile and top | 3,616 and 86,912 um2; channels at most 12 um | 60.048 x 60.21 and 307.152 x 282.96 um, channels 9.94 and 11.07 um | the same, with the same pins | the tile's; 231.12 x 414.72 um, 95,850 um2 (within 240 x 440 um), channels 11.664 and 11.88 um |
| sign-off with `--release` | SIGNOFF PASS | tile 28 checks, top 30 (full-25) | tile 28, top 30 (full-25) | top 30 checks (full-25) |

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
at 34b1022 it passed 39 of 39 in 11.6 minutes beside a sign-off run, and at
e486d63 in 24.2 minutes beside three release runs ([runs/full-24-release.rst](runs/full-24-release.rst)).

## Open items

Each item of release 2.0 is given in full in [doc/releases.rst](doc/releases.rst) (Release 2.0, Known weaknesses).

- The 1.125 GHz top's flat setup is +29.4 ps against release 1.3's aim of
  +62.7 ps, on the path from `u_tile4`'s `out_valid` through five repair
  buffers to the gather's data gate. The top's sign-off reads +86.9 ps with
  the tile's timing model, which does not show that path as the worst, so
  the repair sized it against the model. Release 2.2 mends only the reset
  entry and the channels, and no attempt was made at it.
- The derivative's block holds 8,097 delay cells against the aim of 7,500:
  6,457 in its top and 205 in each tile. The quad input's registers take
  3,111 of them, since their gated branch is clocked late of the mean, which
  lengthens the hold that their port's minimum delay of 0 asks. No attempt
  aimed at it was made; the count ran from 6,055 to 7,316 in the top on the
  seven draws of run tall-08 ([runs/tall-08-channels.rst](runs/tall-08-channels.rst)).
- Of the derivative's seven draws in run tall-08 only the release layout met
  every limit and aim but the delay cells: four missed hold, one of them
  also the skew limit and another the insertion limit, and two drawn before
  the grid's change failed the drop in sign-off.
- The derivative's top drop is 2.48% on `VDD` at `u_tile7`'s supply node
  against the top's share of 2.5%, and its tile input minimum 34.3 ps
  against 30 ps.
- The derivative's `clk` port registers stand up to 400 um apart. Sign-off
  reads 26.3 ps on the release layout, but the flow's own measure of their
  spread reads 32.8, 34.7 and 37.4 ps at SS, TT and FF, over the aim of
  34.4 ps at TT and FF ([runs/tall-05-clock-signoff.rst](runs/tall-05-clock-signoff.rst)).
- The derivative's pins come from its release layout's pin placement; a
  later layout that must keep them needs a pin table written from it
  ([doc/design_review.rst](doc/design_review.rst), R29).
- CI's length depends on the machine's load; its two top RTL sign-offs set
  it ([runs/ci-01-parallel.rst](runs/ci-01-parallel.rst)).
- Today's lock check fails at every release commit from a59f5c2 back
  ([doc/releases.rst](doc/releases.rst)).
- `reset_busy` makes runs of quads by holding the fill source's header
  back, so during a run of four the fill source is not offering, and the
  reset synchronizer's mutants never move the readies' fall alone; the
  ready check of every run covers that fall ([doc/verification.rst](doc/verification.rst)).
- The testbench has five known gaps for resets on a clock edge ([runs/bench-02-reset-edges.rst](runs/bench-02-reset-edges.rst)).
- Only a unit testbench kills a mutant of the reset term of the 1.25 GHz
  gather's valid copy ([doc/verification.rst](doc/verification.rst)).
- Placement swings the aims: release 1.3's layout met its flat setup aim
  and release 2.2's does not, and the delay cells swing by over 1,000 with
  placement. Estimates that foretell extraction and repairs on the routed
  wires did not remove the swing ([runs/top-19-clock.rst](runs/top-19-clock.rst)).
  On release 2.0's 1.25 GHz layout c6 the SRAM inputs carried some 700
  delay cells more than their hold needed ([runs/top-22-delay-cells.rst](runs/top-22-delay-cells.rst));
  release 2.2's layouts were not measured for it.
- The top's sign-off cannot see the tiles' `out_valid` switching together,
  so flat timing is quoted beside it, and the tile's 30 ps of input hold is
  held by an own check alone ([doc/own_checks.rst](doc/own_checks.rst)).
- The SRAMs are clocked through their own buffers two levels ahead of the
  nearest register leaf ([runs/top-18-skew.rst](runs/top-18-skew.rst)). They
  have a typical view only, and their power is the specification's figure.
- The tops' global routes overflow after the tree (496, 553 and 133 tracks
  on the three products), and the detailed router clears it
  ([runs/full-24-release.rst](runs/full-24-release.rst)).
- The DRC deck checks a sample of a top's windows in each draw, and release
  2.2's tops had the default draw of their sign-off alone
  ([runs/drc-draws.rst](runs/drc-draws.rst) gives the older layouts' further draws).
- No mutant of the sign-off's draw lands in revision 0x02, and its survivor
  is killed by an own test alone ([doc/verification.rst](doc/verification.rst)).
  Scan coverage of revision 0x02 is read from the netlist's structure
  ([doc/integration.rst](doc/integration.rst)).
- The metal-only change of release 1.2.1 (`flow/eco`, `signoff/nzt_top_eco.toml`)
  and the equivalence with its netlist (`flow/respin.mk`) are not needed by
  release 2.2's layouts. They stay in the tree outside the build and CI,
  and run at commits ae200e3 and 8b3250c ([doc/releases.rst](doc/releases.rst), Release 2.2).
  A metal-only change's `[frozen] layers` lists the unaltered layers ([runs/eco-01-revision2.rst](runs/eco-01-revision2.rst)).
- No build has been run on a host with fewer cores ([runs/build-01-repeatable.rst](runs/build-01-repeatable.rst)).
