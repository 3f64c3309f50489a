Releases
========

Release 2.0
-----------

Release 2.0 is commit a59f5c2, tagged ``v2.0``. It carries two speed grades with the same outline, pins, power
grid, layers, macros' places, spare groups, revision ties and function
(revision 0x02, ``ID`` 0x4E5A5402):

===========  ==============================  ==========================================
grade        levels                          layouts
===========  ==============================  ==========================================
1.125 GHz    ``nzt_tile``, ``nzt_top``       release 1.3's, byte for byte
1.25 GHz     ``nzt_tile_1250``,              tile of run tile-07, top layout c6 of run
             ``nzt_top_1250``                top-22, signed off whole in run full-18
===========  ==============================  ==========================================

What changed
~~~~~~~~~~~~

* The 1.25 GHz grade: its own constraints at 800 ps, port budgets at the
  same shares of the period, flow settings and sign-off levels
  (``GRADE=1250``), and a copy of the tiles' valid bits in the gather that
  enables stage G's data gate (design review R18). Its tile and top pins
  are placed from tables of release 1.3's pin boxes, so each level's LEF
  pins are release 1.3's (runs trial-01, tile-07, top-20).
* The specification says what a change of ``rst_n`` or ``apb_presetn`` at
  the instant of an edge of its domain's clock does: the edge may take it or
  not, so the domain enters reset at the third or fourth edge counted from
  it and leaves at the fourth or fifth (``doc/plan.rst``, Resets). Release
  1.3's RTL already behaves so, and release 1.3's testbench required one
  outcome, which failed its ``reset_both`` run at 800 ps.
* ``tb/nzt_tb.sv`` was out of the lock for this release. Its reset tracking
  accepts either outcome at such an edge and nowhere else, and
  ``reset_core``, ``reset_apb`` and ``reset_both`` end with resets placed on,
  ahead of, behind and 1 ps to either side of an edge. Its other checks and
  counts are release 1.3's (run bench-02). ``make test-reset-edges-mutant``
  and ``make test-release-counts`` are in CI.
* The 1.25 GHz grade's routed hold repair pads only the ends under its
  margin, which takes the block from 7,722 delay cells on layout c5 to
  6,239 on c6 (run top-22). The 1.125 GHz grade's flow is unchanged.
* ``signoff/pending`` is empty at every level.

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-16    782828d    ``make signoff`` with ``--release`` from a clean
                      checkout: SIGNOFF PASS of ``nzt_tile`` (28 checks)
                      and ``nzt_top`` (30), release 1.3's layouts byte for
                      byte
full-17    782828d    ``make GRADE=1250 signoff``: ``nzt_tile_1250`` PASS,
                      ``nzt_top_1250`` OPEN on release 1.3's testbench's
                      ``reset_both`` run (layout c5)
full-18    486f352    ``make GRADE=1250 signoff`` with ``--record`` from a
                      clean checkout: SIGNOFF PASS of ``nzt_tile_1250`` (27)
                      and ``nzt_top_1250`` (29), every own check and the
                      hand-off, layout c6
full-19    1c0a6b7    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of
                      ``nzt_tile`` (28) and ``nzt_top`` (30), every own
                      check and the hand-off, release 1.3's layouts byte
                      for byte
full-20    1c0a6b7    ``make GRADE=1250 signoff`` with ``--release`` from
                      another: SIGNOFF PASS of ``nzt_tile_1250`` (28) and
                      ``nzt_top_1250`` (30), every own check and the
                      hand-off, layout c6 byte for byte
full-21    a59f5c2    as full-19, from a clone of the release commit
                      without tags: the same results, byte for byte
full-22    a59f5c2    as full-20, from another such clone: the same results,
                      byte for byte
========== =========  ====================================================

1c0a6b7 was the first release commit. CI on a clone of it with the tags
passed 34 of 34, but CI on a clone without tags failed
``test-release-counts``, which read release 1.3's testbench from tag
``v1.3``. Commit a59f5c2 commits that testbench as a generated copy
(``tb/release-1.3/nzt_tb.sv``, from ``make release-bench-copy``) and checks
it against the tag's blob with no tag present; it changes no RTL,
constraint, flow or sign-off file. The tag ``v2.0`` was moved to a59f5c2,
and CI on a shallow clone of it without tags passed 34 of 34 (runs full-21
and full-22 beside it).

Building older releases
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds from its tag as before (``git checkout v1.3``, then
``make signoff``), with its own testbench, which passes its runs at
888.89 ps (run bench-02). The sign-off's ``lock`` check compares a checkout
with today's locked files. At ``v1.3`` it now fails on the 1.25 GHz grade's
two limit files, which the tag predates, and nothing else, since
``tb/nzt_tb.sv`` is out of the lock. Once release 2.0's testbench is locked
again, the check fails at ``v1.3`` and every older tag on ``tb/nzt_tb.sv``
as well, because each tag holds the testbench it was signed off with. An
older release is then judged by the rest of its run.

Release 1.3
-----------

Release 1.3 is commit 8b3250c, tagged ``v1.3``. It is a full-layer re-spin of the top with revision 0x02 of
the function in ``rtl/``: the ``ID`` register reads 0x4E5A5402, a write to
``ID`` completes with ``apb_pslverr`` = 1, and ``STATUS`` bit 1
``FILL_OVERRUN`` records a bad fill header counted while ``FILL_ERROR`` is
still set, as in release 1.2.1 (``doc/interface.rst``). The tile, the
floorplan, outlines, pins, power grid, layers, the SRAMs' places, the spare
groups and the revision ties are those of release 1.2. Its layout is that
of run full-14, and run full-15, ``make signoff`` with ``--release`` from a
clean checkout of the release commit, built it again byte for byte.

What changed
~~~~~~~~~~~~

* ``rtl/`` carries revision 0x02 (design review R17), and ``eco/`` no longer
  holds its patches. ``FILL_OVERRUN`` is an ordinary scan flip-flop on chain
  0. The locked testbench is release 1.2.1's, with ID 0x4E5A5402 and the
  revision 0x02 tests.
* The reference model carries the register view of revision 0x02, and
  tests of its own compare the RTL with the model's register streams, watch
  the SRAM write ports and kill the sign-off's surviving mutant
  (``doc/verification.rst``).
* ``make equivalence-respin`` proves release 1.3's synthesized top equal to
  release 1.2.1's changed netlist, register by register (run equiv-01).
* The ECO after the top's detailed routing sets the clock of the port
  registers, the gather's delayed data gate and the tiles' clock pins on the
  extracted wires, times the hold repair's inputs from the mean of both
  levels, buffers every input port that still meets a register or a tile's
  pin directly, and repairs setup to +85 ps by sizing alone (run top-19).
* The top's pins are placed from a table written from release 1.2's routed
  top, since the changed netlist's placement moved them.
* ``make signoff`` signs off the tile and the top and builds one hand-off.
  ``nzt_top_eco``, the configuration of a metal-only change, is kept for the
  next one and is not run while ``eco/`` holds no patch.

Figures against releases 1.2.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of run full-14, release 1.2.1's of run
eco-01 and release 1.2's of run full-09, at SS for setup and at FF for hold.
The tile is the same in all three.

======================================  ===============  ===============  ===============
figure                                  release 1.2      release 1.2.1    release 1.3
======================================  ===============  ===============  ===============
tile setup / hold, ps                   +73.4 / +8.3     +73.4 / +8.3     +73.4 / +8.3
top setup / hold, ps, tiles as models   +51.7 / +6.6     +51.7 / +6.6     +92.0 / +7.3
flat setup / hold, ps                   +47.6 / +7.2     +47.6 / +7.2     +65.8 / +7.5
port skew of ``clk`` at SS, ps          40.8             40.7             16.1
clock insertion at SS, ps               379.7 to 452.6   379.8 to 452.6   309.9 to 388.6
clock skew through both levels, ps      72.9             72.8             78.7
delay cells, block                      8,583            8,583            6,894
of them in the top                      6,943            6,943            5,254
power at TT, workload, mW               145.9            145.9            145.5
summed static drop at a tile            2.37%            2.37%            2.37%
SLVT share of the block                 3.21%            3.21%            3.17%
spare cells in use, top                 0                16 of 741        0 of 741
======================================  ===============  ===============  ===============

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-12    2623230    ``make signoff`` with ``--record`` in the working
                      folder: SIGNOFF PASS of the tile, whose figures are
                      release 1.2's; the top's electrical check failed on
                      four scan inputs that met tile pins with no buffer,
                      and the run was stopped
full-13    6b1a963    the same after the fix: SIGNOFF PASS of both levels,
                      every own check and the hand-off, but 1,049 of the
                      top's 1,350 signal pins had moved; not released
full-14    845ae6b    the same on release 1.2's pins: SIGNOFF PASS of both
                      levels (tile 27 checks, top 29), every own check
                      and the hand-off
full-15    8b3250c    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of both
                      levels (tile 28 checks, top 30), every own check and
                      the hand-off, full-14's layouts byte for byte
========== =========  ====================================================

Building older releases
~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its tag as it was released: ``git checkout v1.2.1``
(commit ae200e3), ``v1.2`` (eb025b9), ``v1.1`` (331e973) or ``v1.0``
(cfcde6a), then ``make signoff``. Release 1.2.1's run builds release 1.2's
layout and its metal change, and both hand-offs. Each tag's
``runs/signoff.csv`` holds its own release's figures, so ``--release`` judges
it against its own record.

The sign-off's ``lock`` check compares a checkout with today's locked files,
not with those of the tag's day. The locked testbench is now release
1.2.1's, so at every older tag the check fails on ``tb/nzt_tb.sv`` and
``tb/nzt_tb_pkg.sv``, and at v1.0, v1.1 and v1.2, which predate it, also on
``signoff/nzt_top_eco.limits.toml``. Its other items pass. An older release
is therefore judged by the rest of its run; the tag's testbench is the one
that release was signed off with.

Release 1.2.1
-------------

Release 1.2.1 is commit ae200e3, tagged ``v1.2.1``. It is release 1.2's
layout changed in the metal layers alone to revision 0x02 of the function,
the change that integration asked for: the ``ID`` register reads 0x4E5A5402,
a write to ``ID`` completes with ``apb_pslverr`` = 1, and ``STATUS`` bit 1
``FILL_OVERRUN`` records a bad fill header counted while ``FILL_ERROR`` is
still set (``doc/interface.rst``). The tiles, every cell and its place, the
fill and every base layer are release 1.2's, and the masks of M5 to M9 and of
the vias above V3 are unchanged. ``rtl/``, ``tb/``, the constraints and the
flow of both levels are those of release 1.2, so ``make`` still builds
release 1.2's layout byte for byte and signs it off. The change is
``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy of the sources, and
the scripted ECO stage ``make eco`` on release 1.2's routed top (run eco-01).

What changed
~~~~~~~~~~~~

* The revision ties of bits 0 and 1 trade nets.
* Three spare cells of the ``apb`` area flag a write to ``ID``; thirteen of
  the ``gather`` and ``strip_east`` areas and one spare flip-flop hold
  ``FILL_OVERRUN`` and read it through the register handshake. Thirty-seven
  nets are touched and no other net's wiring changed.
* A third sign-off configuration, ``signoff/nzt_top_eco.toml``, judges the
  changed top against the patched RTL and testbench with the top's limits
  (locked as ``nzt_top_eco.limits.toml``) and a ``[frozen]`` table that holds
  ports, pins, pin order, outline, placement, base layers, the clock tree and
  the masks of M5 to M9 to release 1.2's.
* The own checks run on both layouts of the top (``own-checks`` and
  ``own-checks-eco``), and ``make handoff`` gives release 1.2.1's views;
  ``make handoff HANDOFF_REVISION=1`` gives release 1.2's.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are those of run full-09; release 1.2.1's are those of
run eco-01, at SS for setup and at FF for hold. The tile is unchanged.

======================================  ===============  ===============
figure                                  release 1.2      release 1.2.1
======================================  ===============  ===============
top setup / hold, ps, tiles as models   +51.7 / +6.6     +51.7 / +6.6
flat setup / hold, ps                   +47.6 / +7.2     +47.6 / +7.2
the change's own paths, setup / hold    --               +201.0 / +34.7
clock insertion at SS, ps               379.7 to 452.6   379.8 to 452.6
clock skew through both levels, ps      72.9             72.8
port skew of ``clk`` at SS, ps          40.8             40.7
power at TT, workload, mW               145.9            145.9
summed static drop at a tile            2.37%            2.37%
spare cells in use, top                 0                16 of 741
layers changed                          --               M1 to M4, V1 to V3
cells added, removed, moved, resized    --               none
stress, pixels per cycle                22.483           22.483
======================================  ===============  ===============

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
eco-01     a071484    ``signoff run signoff/nzt_top_eco.toml --record`` in the
                      working folder: all checks but levels passed, the
                      build holding no tile run; power, drop and levels
                      passed after the tile's run (run eco-01)
full-11    ae200e3    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of all
                      three configurations (tile 28 checks, top 30,
                      changed top 31), the layouts those of the working
                      folder byte for byte
========== =========  ====================================================

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2's layout and views are built by release 1.2.1's commit and its
tag ``v1.2.1`` as well as by its own tag ``v1.2`` (commit eb025b9); from
release 1.3 on, the RTL and flow build release 1.3.

Release 1.2
-----------

Release 1.2 is commit eb025b9, tagged ``v1.2``. It delivers the same hard block
with the same function, testbench, ports, outline, pins and port budgets as
release 1.1, and adds what a metal-only revision needs: spare groups at both
levels and a revision byte that metal can change. Its layout is that of run
full-09, the ``make signoff`` of a clean checkout of commit 7ff5288; the
commits after it up to the release change the own bad inputs (commit
613650e) and records and documents, but no input of the layout.

What changed
~~~~~~~~~~~~

* Spare groups of 13 LVT cells (inverters, NAND, NOR, AOI, OAI, XOR, an AO22
  multiplexer, a scan flop and two ties): 25 in each tile on a 5 x 5 lattice
  and 57 at the top in every area that holds its own logic, every register
  within 20 um of one, placed and fixed before the design's cells, every
  input tied to the group's TIELO and every output open (run top-16). The
  top's spare flops are sinks of the ungated tree; the tile's join their
  nearest leaf after the tile's tree.
* The ID register's revision byte comes from eight kept tie cells beside a
  spare group in the APB region, so a metal-only change can raise it. The
  register reads 0x4E5A5401 as before (run top-17, design review R15).
* Neither end of a top scan chain may be a register of the gather's late
  data branch or of the fill parser, whose scan-port registers broke port
  skew (run top-18).
* The placed-design checks of both levels count, tie and reach-check the
  spare groups, and ``own-spares`` holds the routed layouts to the placed
  spares.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of run full-07; release 1.2's are those of
run full-09, at SS for setup and at FF for hold.

======================================  ===============  ===============
figure                                  release 1.1      release 1.2
======================================  ===============  ===============
spare groups, tile / top                0 / 0            25 / 57
spare area, tile / top, um2             0 / 0            35.4 / 80.6
worst register to spare group, um       --               8.1 / 18.7
tile setup / hold, ps                   +77.4 / +10.6    +73.4 / +8.3
top setup / hold, ps, tiles as models   +79.2 / +6.7     +51.7 / +6.6
flat setup / hold, ps                   +72.7 / +7.1     +47.6 / +7.2
hold buffers and delay cells, block     7,125            8,583
of them in the top                      4,909            6,943
of them in each tile                    277              205
cell area, tile, um2                    2,097.7          2,119.0
cell area, top, um2                     4,435.7          4,643.0
power at TT, workload, mW               145.9            145.9
power of a tile, mW                     8.74             8.71
clock insertion at SS, ps               389.8 to 484.9   379.7 to 452.6
clock skew through both levels, ps      95.2             72.9
port skew of ``clk`` at SS, ps          28.8             40.8
SLVT share of the block                 4.38%            3.21%
summed static drop at a tile            2.35%            2.37%
overflow after the top's tree, tracks   476              305
stress, pixels per cycle                22.483           22.483
======================================  ===============  ===============

The spares take 1.67% of the tile's cell area and 1.74% of the top's, and
0.28 mW of the block's power at TT (sign-off's power of each instance),
most of it in the spare flops' clock pins. Four aims of the release are
missed: top and flat setup (27.5 and 25.1 ps more than the 10 ps allowed),
port skew with 3.6 ps to spare instead of 10, and 8,583 delay cells instead
of 7,500 or fewer. Their cause and the sixteen runs that traced it are in
run top-18 and the README's open items.

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-09    7ff5288    ``make signoff`` from a clean checkout with
                      ``--record``: SIGNOFF PASS of both levels (tile 27
                      checks, top 29); the own bad inputs failed on a scan
                      pattern that named one chain, and passed with the
                      hand-off from commit 613650e on the same build
full-10    eb025b9    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of both
                      levels (tile 28 checks, top 30), the layout that of
                      full-09 byte for byte
========== =========  ====================================================

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 builds from its tag as it did when it was released:
``git checkout v1.1`` (commit 331e973, in case tags are not kept), then
``make signoff``, which gives the layout of runs full-07 and full-08. Its
``runs/signoff.csv`` holds that layout's figures, so ``--release`` judges
it against its own record.

Release 1.1
-----------

Release 1.1 is commit 331e973, tagged ``v1.1``. It delivers the same hard block,
with the same function, RTL (frozen at commit 9e40e10), testbench, ports,
outline, pins and port budgets as release 1.0, and recovers the hold buffers
and delay cells that the function does not need. Its layout is that of run
full-07, the ``make signoff`` of a clean checkout of commit fad6c61; the
commits after it up to the release change the own input minimum check
(commit 3225bbb) and records and documents, but no input of the layout.

What changed
~~~~~~~~~~~~

* The tile's broadcast inputs (every ``in_*`` port) have a minimum input
  delay of 30 ps in both modes, derived in ``doc/plan.rst`` (Timing budgets)
  from the top's earliest arrival in release 1.0. The top provides it: the
  own input minimum check holds every tile pin of the routed block to it in
  flat timing at FF (run tile-06).
* The scan chains of both levels are walked again by clock leaf after the
  clock tree, and the top's chains open at their southernmost flop with their
  ports moved under their ends (run top-14).
* The top's setup repair after the tree keeps placement's repeaters; the
  swing of run top-12 (-146 ps and 6,862 tracks of overflow on a new tile
  model) came from its rebuffering step, set off by a scan port path
  (run top-13).
* Repair margins: hold 10 ps in the tile and 5 ps at the top after the tree,
  7 ps in the top's repair on the routed wires, instead of 15 ps; setup 40 ps
  in the tile instead of none (runs top-15 and full-04 to full-07).
* The top's slew repair on the routed wires gives a hold cell that drives a
  long wire a buffer beside it (run full-06).
* No build step is tied to a fixed CPU list, thread counts stay pinned, and
  the final GDS of each level has its header dates cleared, so that a
  rebuild gives the same bytes (run build-01).

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are those of run full-02; release 1.1's are those of
run full-07, at SS for setup and at FF for hold.

======================================  ===============  ===============
figure                                  release 1.0      release 1.1
======================================  ===============  ===============
hold buffers and delay cells, block     29,881           7,125
of them in the top                      7,729            4,909
of them in each tile                    2,769            277
tile setup / hold, ps                   +69.2 / +13.7    +77.4 / +10.6
top setup / hold, ps, tiles as models   +59.7 / +8.4     +79.2 / +6.7
flat setup / hold, ps                   +64.4 / +9.5     +72.7 / +7.1
cell area, tile, um2                    2,300.7          2,097.7
cell area, top, um2                     4,640.9          4,435.7
power at TT, workload, mW               152.1            145.9
power of a tile, mW                     9.49             8.74
clock insertion at SS, ps               376.0 to 455.9   389.8 to 484.9
clock skew through both levels, ps      80.0             95.2
port skew of ``clk`` at SS, ps          33.8             28.8
summed static drop at a tile            2.58%            2.35%
overflow after the top's tree, tracks   422              476
stress, pixels per cycle                22.483           22.483
======================================  ===============  ===============

Hold is met in both modes at both levels and in flat timing; the top's
worst hold, +6.7 ps at FF on the APB reset synchronizer, is the same in both
modes.

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-07    fad6c61    ``make signoff`` from a clean checkout with
                      ``--record``: SIGNOFF PASS of both levels (tile 27
                      checks, top 29); the own input minimum check failed
                      at the top's drivers and passed at the pins from
                      commit 3225bbb, with the other own checks and the
                      hand-off
full-08    331e973    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit, on ten cores:
                      SIGNOFF PASS of both levels (tile 28 checks, top 30),
                      own checks and hand-off passed, the layout that of
                      full-07 byte for byte
========== =========  ====================================================

Known weaknesses
~~~~~~~~~~~~~~~~

* The tile's broadcast inputs rely on the top for 30 ps of their hold, and
  only the own input minimum check holds the top to it; the top's sign-off
  reads the tile model's hold arcs instead.
* The top's worst hold is +6.7 ps, 1.7 ps less than release 1.0's, and the
  clock skew through both levels is 95.2 ps, 4.8 ps under its limit.
* 2,522 delay cells still sit before the quad and fill port registers, and
  634 before the SRAMs' pins (run top-15).
* Global routing after the tree overflows 476 tracks, which the detailed
  router clears.
* The weaknesses of release 1.0 below that concern the gather's AND tree,
  the DRC sample, the SRAM views and the surviving mutant stand as they were.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit cfcde6a (tag ``v1.0``): check it
out into a clean folder and run ``make signoff`` there, with the same tools.
Its makefiles tie steps to CPUs 0 to 14 (``taskset``), so the host needs at
least 15 cores; ``TILE_CPUS`` and ``TOP_CPUS`` move some of them, but the
top's route and reports are tied to CPUs 7 to 14 in ``flow/top/top.mk``. Its
final GDS files carry the date of their run in their header records, so
their bytes differ from build to build. A rebuild of commit cfcde6a in this
way reproduced run full-03's tile views and top DEF byte for byte. In that
release the tile's views must be made by a make call of their own after
the tile is routed, as its ``make signoff`` does; a single call of ``make
route-tile tile-abstract`` on a clean build takes the views from the placed
tile.

Release 1.0
-----------

Release 1.0 is commit cfcde6a, tagged ``v1.0``. It delivers the hard block
``nzt_top`` with eight copies of the tile ``nzt_tile``, as
``doc/integration.rst`` describes. Its layout is that of run full-02, the
``make signoff`` of a clean checkout of commit f66ecc9. Commits after
f66ecc9 up to the release changed records and documents only, and the
drawing of further DRC samples, but no input of the build.

======================  =====================================================
item                    release 1.0
======================  =====================================================
RTL                     frozen at commit 9e40e10, unchanged since
tile layout             60.048 x 60.21 um, M1 to M6, flow of the release
top layout              307.152 x 282.96 um, M1 to M7 and the mesh on M8 and
                        M9, flow of the release (the layout of run top-11)
hand-off views          ``make handoff``: GDS, LEF, Liberty at SS, TT and FF,
                        netlists, SPEF, SDC of both modes, the clock
                        insertion, stress and flat timing reports, with a
                        manifest
======================  =====================================================

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-02    f66ecc9    ``make signoff`` from a clean checkout with
                      ``--record``: SIGNOFF PASS of both levels (tile 27
                      checks, top 29), own checks and hand-off passed
release-01 6e74539    ``--release`` on full-02's layout: SIGNOFF PASS of
                      both levels (tile 28 checks, top 30)
full-03    cfcde6a    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of
                      both levels, own checks and hand-off passed, the
                      layout that of full-02
========== =========  ====================================================

The main figures are in the README's status table. Top setup is +59.7 ps
at SS and hold +8.4 ps at FF with the tiles as models, and flat timing of
both levels reads +64.4 ps and +9.5 ps (run own-10).

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's sign-off cannot see the joint-input delay at the gather's AND
  tree of the tiles' ``out_valid``, which flat timing puts at 38.6 ps on
  three endpoints (run top-07).
* Hold at FF is +8.4 ps at the top, the thinnest margin; the port skew of
  ``clk`` has 10.6 ps to spare.
* The block holds 29,881 hold buffers and delay cells; the aim of halving
  them was not met (run top-12).
* Global routing after the tree overflows 422 tracks, which the detailed
  router clears (run top-12).
* The DRC deck checks a sample of windows in each run. Eleven draws on the
  released layout found no marker and are expected to have covered 91.4%
  of the windows; the report does not name its windows, so the share is
  not measured (``runs/drc-draws.rst``).
* The SRAM views are typical only.
* One fill-parser mutant survives, argued equivalent
  (``doc/verification.rst``).
