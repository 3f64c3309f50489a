Releases
========

Notornis-ZT is released as a commit of this repository. A clone carries no
tags and may be shallow, so every release is named by its commit below. The
tags are names in the working repository only.

=======  =======  ======  ===============================================  ======================
release  commit   tag     content                                          release runs
=======  =======  ======  ===============================================  ======================
2.2      e486d63  v2.2    readies low one edge before the ``clk`` domain   full-25 (runs 25 to 27)
                          enters reset; the three tops laid out again,
                          the tall one with channels within 12 um
2.1      1353a07  v2.1    ``nzt_top_tall``, the block in a tall outline,   full-23 (runs 23 to 25)
                          beside both grades of 2.0
2.0      a59f5c2  v2.0    1.125 GHz grade on release 1.3's layouts,        full-21, full-22
                          1.25 GHz grade on layout c6
1.3      8b3250c  v1.3    full-layer re-spin of the top with revision      full-15
                          0x02
1.2.1    ae200e3  v1.2.1  revision 0x02 in the metal layers of release     full-11
                          1.2's top
1.2      eb025b9  v1.2    spare groups and a revision byte in ties         full-10
1.1      331e973  v1.1    hold buffers and delay cells recovered           full-08
1.0      cfcde6a  v1.0    the first hard block                             full-03
=======  =======  ======  ===============================================  ======================

Release 2.2 holds the same three products as release 2.1: both speed grades
and ``nzt_top_tall``. Its RTL lowers ``quad_ready`` and ``fill_ready`` one
edge before the ``clk`` domain enters reset, so every top is laid out again,
and the tall outline's tile channels are within the specification's 12 um.
The tiles are release 2.0's, byte for byte.

Building
--------

The flow needs the synthesis, place-and-route, simulation and equivalence
tools of the tools folder (`Tools <../tools/README.rst>`__),
OpenROAD-flow-scripts in ``$FLOW_HOME``, Verilator, Python 3 and the
sign-off command ``signoff``, which the project needs and does not contain.
Results go to ``build/``. Every target below also runs for the 1.25 GHz
grade as ``make GRADE=1250`` or with the prefix ``speed-``, in
``build/tile_1250``, ``build/top_1250``, ``build/own_1250`` and
``build/handoff_1250``. With ``OUTLINE=tall`` or the prefix ``tall-`` the
top's targets run for the derivative ``nzt_top_tall``, in ``build/top_tall``,
``build/own_tall`` and ``build/handoff_tall``; ``make OUTLINE=tall signoff``
takes the tile that ``make signoff`` left, checks that it is release 2.0's,
and builds, signs off, checks and hands off the derivative's top.

================================================  ================================================
command                                           result
================================================  ================================================
``make signoff``                                  the tile and the top built and signed off,
                                                  every own check and the hand-off, in 34
                                                  minutes on 15 cores in the working folder
                                                  (run full-14)
``make signoff SIGNOFF_ARGS=--record``            the same, writing the figures to
                                                  ``runs/signoff.csv``
``make signoff SIGNOFF_ARGS=--release``           the same, judged against the release bars
``make synth-tile place-tile``                    tile netlist and placed database
``make route-tile tile-abstract``                 routed tile, GDS, LEF and Liberty views
``make synth-top place-top route-top``            top netlist, placed and routed database, GDS
                                                  with the tiles merged
``make report-routed-top``                        the routed top's timing reports and delay cells
                                                  by endpoint group and hold requirement
``make clock-trace-top``                          the top's clock, estimated against routed, by
                                                  leaf group and stage (run top-19)
``make signoff-tile``, ``make signoff-top``       the sign-off of one level
``make own-checks``                               the own checks on the routed block
``make handoff``                                  hand-off views in ``build/handoff``
``make equivalence-respin``                       release 1.3's synthesized top against release
                                                  1.2.1's changed netlist, built from release
                                                  1.2.1 unless ``RESPIN_OLD_NETLIST`` names one.
                                                  A full clone without tags needs
                                                  ``RESPIN_TAG=ae200e3``, since the default is
                                                  the tag ``v1.2.1``.
``make test-registers test-sram-writes``          the own tests of revision 0x02's registers and
                                                  of the SRAM writes
``make test-fill-valid-mutant``                   the own test that kills the sign-off's
                                                  surviving mutant
``make test-gather-valid``                        both grades' mask streams compared under stall,
                                                  the gather's valid copy against the tiles
``make test-gather-valid-mutant``                 the valid copy's mutants
``make test-reset-edges-mutant``                  the reset synchronizer's mutants against resets
                                                  on and beside a clock edge (run bench-02)
``make test-release-counts``                      the testbench's counts against release 1.3's,
                                                  from the committed copy of its testbench
``make release-bench-copy``                       that copy, written from tag ``v1.3`` in the
                                                  working repository
``make release-bench-check``                      the copy checked against the blob of release
                                                  1.3's testbench, with no tag needed
``make drc-draws DRC_SEEDS="2 3"``                further draws of the top's sampled DRC
                                                  windows, each in its own folder
``make top-floorplan-picture``                    the floorplan picture from the routed top
``make eco``, ``make signoff-eco``                a metal-only change on the routed top from
                                                  ``eco/rtl.patch`` and ``eco/tb.patch``, and its
                                                  sign-off, which refuse to run while ``eco/``
                                                  holds no patch
``make own-checks-eco``                           the own checks of that change
``make GRADE=1250 delay-chains-top``              the routed top's delay cell chains against the
                                                  hold that their ends need (run top-22)
``make -f Makefile -f flow/trial.mk trial-800``   built layouts timed against the 1.25 GHz
                                                  grade's constraints, endpoints by group (run
                                                  trial-01)
``make OUTLINE=tall route-trial-top``             the derivative's trial global route, its guides
                                                  and their cut lines by ``scripts/guide_cuts.py``
``make OUTLINE=tall report-budgets-top``          the plan's long paths on the derivative's
                                                  routed top (``report-budgets-top`` serves
                                                  ``nzt_top`` too)
``make tile-release-check``                       the tile's views checked against release 2.0's
                                                  and its sign-off report against PASS
``make check-shared-design``                      ``nzt_top``'s and the derivative's design
                                                  descriptions compared
``make ci``                                       the targets of CI, which ``.ci/run`` calls
================================================  ================================================

``make signoff`` runs all of these but the draws, the pictures, the
equivalence across releases and a metal-only change.

Building a release
~~~~~~~~~~~~~~~~~~

A release is built from a full clone, since a shallow one does not hold the
older commits, by checking out its commit in a clean folder:

.. code-block:: text

   git clone <repository> notornis-zt
   cd notornis-zt
   git checkout 8b3250c
   make signoff

=======  =======  ==============================================================
release  commit   commands after ``git checkout``
=======  =======  ==============================================================
2.2      e486d63  ``make signoff SIGNOFF_ARGS=--release``, ``make GRADE=1250
                  signoff SIGNOFF_ARGS=--release``, and after the first, ``make
                  OUTLINE=tall signoff SIGNOFF_ARGS=--release``
2.1      1353a07  the same three
2.0      a59f5c2  ``make signoff SIGNOFF_ARGS=--release`` and
                  ``make GRADE=1250 signoff SIGNOFF_ARGS=--release``
1.3      8b3250c  ``make signoff``, with release 1.3's own testbench, which passes
                  its runs at 888.89 ps (run bench-02)
1.2.1    ae200e3  ``make signoff``, which builds release 1.2's layout, its metal
                  change and both hand-offs
1.2      eb025b9  ``make signoff``, as does release 1.2.1's commit
1.1      331e973  ``make signoff``, which gives the layout of runs full-07 and
                  full-08
1.0      cfcde6a  ``make signoff`` on a host with at least 15 cores
=======  =======  ==============================================================

Each commit's ``runs/signoff.csv`` holds its own release's figures, so
``SIGNOFF_ARGS=--release`` judges a release against its own record. From
release 1.3 on, the RTL and flow build release 1.3's layouts.

Release 1.0's makefiles tie steps to CPUs 0 to 14 (``taskset``).
``TILE_CPUS`` and ``TOP_CPUS`` move some of them, but the top's route and
reports stay on CPUs 7 to 14 in ``flow/top/top.mk``. Its final GDS files
carry the date of their run in their header records, so their bytes differ
from build to build. A rebuild of cfcde6a in this way reproduced run
full-03's tile views and top DEF byte for byte. In that release the tile's
views must be made by a make call of their own after the tile is routed,
as its ``make signoff`` does, because a single call of ``make route-tile
tile-abstract`` on a clean build takes the views from the placed tile.

The sign-off's ``lock`` check compares a checkout with today's locked files,
not with those of the release's day. Run as ``signoff run
signoff/nzt_top.toml --only lock`` at each release commit, against the lock
that holds the tall derivative's limits, it fails on these files and passes
its other items:

=======  =======  ==============================================================
release  commit   locked files missing or changed
=======  =======  ==============================================================
2.1      1353a07  none while ``tb/nzt_tb.sv`` stands outside the lock
2.0      a59f5c2  ``signoff/nzt_top_tall.limits.toml``
1.3      8b3250c  that file, ``signoff/nzt_tile_1250.limits.toml``,
                  ``signoff/nzt_top_1250.limits.toml`` and ``tb/nzt_tb.sv``
1.2.1    ae200e3  those of release 1.3 and ``tb/nzt_tb_pkg.sv``
1.2      eb025b9  those of release 1.2.1 and ``signoff/nzt_top_eco.limits.toml``
1.1      331e973  those of release 1.2
1.0      cfcde6a  those of release 1.2
=======  =======  ==============================================================

The limits files are missing because the commits predate them. Release
2.0's testbench is locked again, and every older commit holds the testbench
that its release was signed off with. No release commit can therefore give
SIGNOFF PASS against today's lock, and a release is judged by the rest of
its run.

Release 2.2
-----------

Release 2.2 is commit e486d63, tagged ``v2.2`` in the working repository.
It mends one fault at the ports and one target of the tall outline.

* Reset entry: with traffic running, a fall of ``rst_n`` between edges let
  a quad or a fill beat be taken at the third ``clk`` edge after it, the
  edge at which stage I takes its reset, and the transfer was lost. The
  arbiter now loads both readies from the reset synchronizer's third stage
  as well, so they are low from the second edge
  (`Notornis-ZT specification <plan.rst>`__, Resets). The exit, ``pm_valid``
  and the APB port are unchanged. The testbench's ``reset_busy`` run and
  its transfer and ready checks fail on release 2.1's RTL (run bench-03).
* Tall outline: the tile channels are 11.664 um between the columns and
  11.88 um between the rows, within the specification's 12 um, and the
  floorplan check holds every outline to 12 um. The die is 231.12 x 414.72
  um. The core's M5 straps stand 0.432 um west of ``nzt_top``'s, so that
  every SRAM pin channel holds two strap pairs (run tall-08).

Every top is laid out again from the new RTL by the same flow: the 1.125 GHz
grade's, the 1.25 GHz grade's and the derivative's, each on the default
draw of its flow. The tiles, their views and sign-offs are release 2.0's.
The pins of both grades come from release 1.2's pin table as before, and
the derivative's from its pin placement within the same stretches. The
figures are in the README, from runs full-24 (record runs) and full-25
(release runs).

Release 2.2 is commit e486d63. Its release runs (run full-25) started from
three clones of it without tags, beside the specification's lock: ``make
signoff SIGNOFF_ARGS=--release``, ``make GRADE=1250 signoff
SIGNOFF_ARGS=--release``, and the tile's build and sign-off followed by
``make OUTLINE=tall signoff SIGNOFF_ARGS=--release``. All six levels gave
SIGNOFF PASS, the ``lock`` check included, with every own check and the
three hand-offs. The layouts' digests begin with these digits:

=================  ==========  ==========  ==========  ==========
product            tile GDS    tile LEF    top GDS     top DEF
=================  ==========  ==========  ==========  ==========
1.125 GHz          7674c1b4    b8a07f4e    f3333ffb    d48e4a05
1.25 GHz           fa8d46e3    b8a07f4e    e24cdd91    a92e48d0
tall outline       7674c1b4    b8a07f4e    5c68b6ee    86a3af20
=================  ==========  ==========  ==========  ==========

Two aims are missed, and no attempt was made at either: the 1.125 GHz top's
flat setup (+29.4 ps against release 1.3's aim of +62.7 ps) and the tall
block's delay cells (8,097 against 7,500).

The metal-only change of release 1.2.1 (``flow/eco``, ``signoff/nzt_top_eco.toml``
and ``make eco``, ``signoff-eco`` and ``own-checks-eco``) is not needed by
these layouts. It stays in the tree outside the build and CI, and runs at
commit ae200e3, where ``eco/`` holds its patches. The equivalence of the
synthesized top with that change's netlist (``flow/respin.mk``, ``make
equivalence-respin``) holds for release 1.3's RTL and runs at commit
8b3250c; release 2.2's readies differ from it.

Release 2.1
-----------

Release 2.1 holds the three products: both grades of release 2.0, whose
layouts it rebuilds byte for byte, and ``nzt_top_tall``. The derivative
keeps the 1.125 GHz grade's RTL, function, ports and the edge of each,
clocks, modes, constraints and targets, reads ``nzt_top``'s synthesized
netlist, and places release 2.0's tile (GDS 7674c1b4, LEF b8a07f4e) as a
hard macro, checked by ``make tile-release-check``. Its floorplan, pins,
bump field, clock tree and routing are its own, behind ``OUTLINE=tall``
(``flow/top/config_tall.mk``, ``flow/top/geometry_tall.tcl``). The plan is
in the specification (Tall outline), the review of its first cut and of its
departures in the design review (R19 to R30), and the runs in tall-01 to
tall-07. The release layout is global placement's third draw at 950f50f.

Release 2.1 is commit 1353a07, tagged ``v2.1`` in the working repository.
Its release runs (run full-23) started from three clones of it without tags:
``make signoff SIGNOFF_ARGS=--release``, ``make GRADE=1250 signoff
SIGNOFF_ARGS=--release``, and the tile's build and sign-off followed by
``make OUTLINE=tall signoff SIGNOFF_ARGS=--release``. All six levels gave
SIGNOFF PASS, with every own check and the three hand-offs. Both grades
rebuilt release 2.0's layouts byte for byte (tile GDS 7674c1b4 and fa8d46e3,
tile LEF b8a07f4e, top GDS 553a9598 and fdf4c976, top DEF ed2e5803 and
b3f67d53); the derivative's top is GDS f718333a and DEF f55e5e9c. Its
figures against the aims are in the README and in run full-23. It meets
every aim but the block's delay cells, 7,674 against 7,500. The
``lock`` check was not applicable in those clones, which stand where no copy
of the specification's lock lies beside them, and ``signoff lock`` passed in
the working repository at 1353a07.

Other changes: CI runs its targets side by side within ``nproc`` cores
(run ci-01) and checks that the derivative's design description names
``nzt_top``'s files; the README is short, with the older releases' tables
here; the releases are named by their commits.

Release 2.0
-----------

Release 2.0 is commit a59f5c2, tagged ``v2.0``. It carries two speed grades
with the same outline, pins, power grid, layers, macros' places, spare
groups, revision ties and function (revision 0x02, ``ID`` 0x4E5A5402):

===========  ==============================  ==========================================
grade        levels                          layouts
===========  ==============================  ==========================================
1.125 GHz    ``nzt_tile``, ``nzt_top``       release 1.3's, byte for byte
1.25 GHz     ``nzt_tile_1250``,              tile of run tile-07, top layout c6 of run
             ``nzt_top_1250``                top-22, signed off whole in run full-18
===========  ==============================  ==========================================

The layouts' SHA-256 digests begin with these digits. Run full-21 gives
them to 16 digits, with the 1.25 GHz tile's (`Release 2.0 again, at a59f5c2
<../runs/full-21-release.rst>`__).

===========  ==========  ==========  ==========  ==========
grade        tile GDS    tile LEF    top GDS     top DEF
===========  ==========  ==========  ==========  ==========
1.125 GHz    7674c1b4    b8a07f4e    553a9598    ed2e5803
1.25 GHz     fa8d46e3                fdf4c976    b3f67d53
===========  ==========  ==========  ==========  ==========

What changed
~~~~~~~~~~~~

* The 1.25 GHz grade: its own constraints at 800 ps, port budgets at the
  same shares of the period, flow settings and sign-off levels
  (``GRADE=1250``), and a copy of the tiles' valid bits in the gather that
  enables stage G's data gate (design review R18). Its tile and top pins
  are placed from tables of release 1.3's pin boxes, so each level's LEF
  pins are release 1.3's (runs trial-01, tile-07, top-20).
* The specification says what a change of ``rst_n`` or ``apb_presetn`` at
  the instant of an edge of its domain's clock does. The edge may take it or
  not, so the domain enters reset at the third or fourth edge counted from
  it and leaves at the fourth or fifth (`Notornis-ZT specification
  <plan.rst>`__, Resets). Release 1.3's RTL already behaves so, and release
  1.3's testbench required one outcome, which failed its ``reset_both`` run
  at 800 ps.
* ``tb/nzt_tb.sv`` was out of the lock for this release. Its reset tracking
  accepts either outcome at such an edge and nowhere else, and
  ``reset_core``, ``reset_apb`` and ``reset_both`` end with resets placed on,
  ahead of, behind and 1 ps to either side of an edge. Its other checks and
  counts are release 1.3's (`run bench-02
  <../runs/bench-02-reset-edges.rst>`__). It passes on both grades' RTL and
  netlists, and kills a synchronizer one stage longer or shorter by the
  steps on and beside an edge.
  ``make test-reset-edges-mutant`` and ``make test-release-counts`` are in
  CI.
* The 1.25 GHz grade's routed hold repair pads only the ends under its
  margin, which takes the block from 7,722 delay cells on layout c5 to
  6,239 on c6 (`run top-22 <../runs/top-22-delay-cells.rst>`__). The
  1.125 GHz grade's flow is unchanged.
* ``signoff/pending`` is empty at every level from commit b1279cb on.

Figures
~~~~~~~

The 1.25 GHz grade's figures are those of run full-18 on layout c6, its
tile's those of run tile-07 (`Release 2.0's 1.25 GHz grade, whole sign-off
<../runs/full-18-signoff.rst>`__). The 1.125 GHz grade's are release 1.3's,
from run full-14. Setup is read at SS and hold at FF.

=====================================  ======================  ======================  ======================
figure                                 1.25 GHz aim            1.25 GHz grade          1.125 GHz grade
=====================================  ======================  ======================  ======================
setup, tile / top / flat, ps           at least +10 ps each    +55.1 / +82.3 / +50.8   +73.4 / +92.0 / +65.8
hold, tile / top / flat, ps            at least +5 ps each     +8.5 / +6.6 / +7.0      +8.3 / +7.3 / +7.5
``clk`` port skew, SS / TT / FF, ps    at most 30, sign-off's  18.4 / 14.2 / 11.5      16.1 / 13.1 / 12.3, bar
                                       bar 40                                          44.4
clock insertion, both levels, SS, ps   at most 595             352.8 to 402.9          309.9 to 388.6
clock skew, both levels, SS, ps        at most 85              50.1                    78.7
latency, peak, stress                  12 cycles, 32 pixels a  9, 32.00, 22.483 at     9, 32.00, 22.483
                                       cycle, locked goals     29.7% low
power at TT, sustained workload, mW    at most 166.5           158.82, tiles 9.69      145.5
                                                               each
static drop, summed at a tile          at most 3%              2.63% (top 2.34%, tile  2.37%
                                                               0.30%)
SLVT share of the block                at most 25%             7.04%                   3.17%
delay cells in the block               at most 7,500           6,239: 4,495 in the     6,894
                                                               top, 218 a tile
tile input minimum, ps                 at least 30             38.5                    42.4
outline, pins, grid, macros, ties      release 1.3's           the same, both LEFs'    release 1.3
                                                               pins release 1.3's
spare cells free, top / tile                                   741 in 57 groups / 325  741 / 325
                                                               in 25
DRC draws of the top                                           default, seeds 2 and    default draw
                                                               3, no marker
sign-off                               SIGNOFF PASS with       PASS with               PASS with
                                       ``--release``, nothing  ``--release``, tile 28  ``--release``
                                       pending                 checks, top 30          (full-15, full-16,
                                                               (full-20, full-22)      full-19, full-21)
=====================================  ======================  ======================  ======================

The grade's repair change was judged on three placements of the same
netlist (run top-22). Seeds 2 and 3 hold 5,837 and 5,877 delay cells, and
every aim but one holds on them. Seed 2's top reads +3.8 ps of hold in
sign-off, with or without the change (Known weaknesses). The DRC draws are
listed in `DRC draws on the released layout <../runs/drc-draws.rst>`__.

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
passed 34 of 34 in 43.7 minutes, but CI on a clone without tags failed
``test-release-counts``, which read release 1.3's testbench from tag
``v1.3``. Commit a59f5c2 commits that testbench as a generated copy
(``tb/release-1.3/nzt_tb.sv``, from ``make release-bench-copy``) and checks
it against the tag's blob with no tag present. It changes no RTL,
constraint, flow or sign-off file. The tag ``v2.0`` was moved to a59f5c2,
and CI on a shallow clone of it without tags passed 34 of 34 in 42.5
minutes, beside runs full-21 and full-22. The runs are recorded in
`Release 2.0 (runs full-19 and full-20) <../runs/full-19-release.rst>`__
and `Release 2.0 again, at a59f5c2 <../runs/full-21-release.rst>`__.

Known weaknesses
~~~~~~~~~~~~~~~~

* CI passes but took 42.5 minutes beside both release runs at a59f5c2 (30
  minutes at fa81cb0 on a less loaded machine), over the 20 minutes aimed
  at. The RTL sign-off checks of both tops take most of it.
* Today's ``lock`` check fails at every release commit, at a59f5c2 on the
  tall derivative's limits alone (Building a release).
* The 1.25 GHz grade's delay cells meet the aim on the release layout c6
  (6,239) and on seeds 2 and 3 (5,837 and 5,877), but seed 2's top reads
  +3.8 ps of hold in sign-off, under the aim of +5 ps, on
  ``u_gather.coverage_q[10]`` to the register file's ``evaluated_q[10]``, a
  path with no delay cell, with the routed repair of either kind (run
  top-22). Only the release placement is signed off.
* On layout c6 the top's hold in sign-off is +6.6 ps (on ``apb_pwdata[2]``),
  0.4 ps under layout c5's, inside the aim of +5 ps.
* The routed hold repair of the 1.25 GHz grade keeps the LVT cells that the
  old repair had swapped to RVT, so the delay cells' leakage rose by
  0.49 uW while their area and power fell (run top-22). The SRAM inputs
  still carry 924 cells, some 700 over the fewest that cover their hold,
  from the repair after the tree and the fan-out cells.
* The testbench's weaknesses for resets on an edge (run bench-02): a
  synchronizer that enters reset one edge early is killed only by the steps
  beside an edge, since the zero-delay run never takes a fall at its own
  edge. The order of a change and its edge inside a time step is fixed only
  for the RTL. The held ``ID`` write's completion edge is read from the
  interface, which does not name it. Whether the domain is up at the open
  edge is read from its readies and ``pm_valid``. No change is placed ahead
  of a shared ``clk`` and ``apb_pclk`` edge.
* The 1.25 GHz grade's gather keeps its own copy of the tiles' valid bits.
  The copy's reset term can't be exercised at the top, because ``stall`` is
  always low while the tiles' reset is applied, so only a unit testbench
  kills a mutant of it (`Verification <verification.rst>`__).
* Release 1.3's aims are met on the release layout. They were not judged
  for a spread of placements of its netlist. The same flow on two other
  placements (runs q2 and q3 of `top-19 <../runs/top-19-clock.rst>`__, not
  signed off) met the top's setup and port skew aims, with top setup of
  +72.2 and +84.2 ps in the flow's routed report, but one read flat
  setup of +36.5 ps, from a tile's ``out_valid`` into the gather's gate
  through the AND tree that only flat timing sees, and both held over 7,500
  delay cells in the block (7,833 and 7,617).
* The delay cell count still follows the placement, by over 1,000 cells
  between layouts of the same flow (4,824 to 6,943 at the top in the runs of
  top-19 and release 1.2). The hold repair runs on the tree stage's
  estimated clock, and its cells stay where routing moves that clock. The
  quad input group's offset alone is worth some 1,000 cells for every
  10 ps. Estimates that foretell extraction, hold repair on the routed wires
  alone, and taking out over-padded cells on the routed wires did not remove
  the swing (run top-19, Delay cells). Release 1.3 holds 6,894, with 5,254
  in the top and 205 in each tile.
* Estimates that foretell extraction fix the tree stage's estimate of the
  west branch but not the routed clock. The trees built on them spread
  wider, and they are not used (``TOP_FORECAST``, run top-19).
* The clock step on the routed wires moves a whole group only where a leaf
  of its root lies within reach. A late quad input group (+21.7 ps in run
  v0s2 of top-19) stays where it is.
* The top's sign-off reads the tiles through their timing models, which
  cannot carry the delay of the eight tiles' ``out_valid`` switching
  together at the gather's AND tree. Flat timing sees it, and the top's
  sign-off figure is therefore quoted with the flat one beside it
  (``make own-boundary``).
* The tile's broadcast inputs rely on the top for 30 ps of their hold. The
  top's sign-off reads the tile model's hold arcs, not that minimum, and only
  the own input minimum check holds the routed block to it (`Own sign-off
  checks <own_checks.rst>`__, Tile input minimum). It reads 42.4 ps at the
  earliest tile pin in run full-14 and 38.5 ps in run full-18.
* The SRAMs remain clocked through their own buffers fed two levels ahead of
  the nearest register leaf (`run top-18 <../runs/top-18-skew.rst>`__).
* After the top's clock tree the global route overflows 277 tracks (release
  1.3, run full-14), which the detailed router clears with no violation.
* Sign-off's DRC deck checks a sample of 180 of the top's 899 windows in
  each run. On release 1.3's layout only the default draw of each run was
  checked, and on the 1.25 GHz grade's layout c6 the default draw and two
  more.
* The sign-off's mutant draw lands no mutant in revision 0x02's logic, and
  its one survivor, the fill parser's ``stage_valid_q`` stuck at 1, is
  killed only by the own SRAM write check, which watches the macro pins and
  runs on the RTL alone (`Verification <verification.rst>`__).
* Coverage of revision 0x02's logic by single-capture scan patterns is read
  from the netlist's structure, not from a pattern generator. Every gate of
  the ID-write error and of ``FILL_OVERRUN`` lies between ports or scanned
  flip-flops and scanned flip-flops, and ``FILL_OVERRUN`` sits on chain 0.
  As for every register of the ``clk`` domain, its synchronous reset comes
  from the reset synchronizer outside the chains (`Integration notes
  <integration.rst>`__).
* Sign-off's ``[frozen] layers`` names the layers that must not change, so
  a metal-only change's configuration lists the unaltered ones. The layers
  that a change alters are given by the mask comparison of ``make
  eco-compare`` (`run eco-01 <../runs/eco-01-revision2.rst>`__).
* A build on a host with fewer cores in all has not been run (`run build-01
  <../runs/build-01-repeatable.rst>`__).
* The SRAMs have a typical view only, so timing through them is an
  estimate, and their power is the specification's figure.

Release 1.3
-----------

Release 1.3 is commit 8b3250c, tagged ``v1.3``. It is a full-layer re-spin
of the top with revision 0x02 of the function in ``rtl/``. The ``ID``
register reads 0x4E5A5402, a write to ``ID`` completes with ``apb_pslverr``
= 1, and ``STATUS`` bit 1 ``FILL_OVERRUN`` records a bad fill header counted
while ``FILL_ERROR`` is still set, as in release 1.2.1 (`Notornis-ZT
interface <interface.rst>`__). The tile, the floorplan, outlines, pins,
power grid, layers, the SRAMs' places, the spare groups and the revision
ties are those of release 1.2. Its layout is that of run full-14, and run
full-15, ``make signoff`` with ``--release`` from a clean checkout of the
release commit, built it again byte for byte (`full-14: release 1.3
<../runs/full-14-release.rst>`__).

What changed
~~~~~~~~~~~~

* ``rtl/`` carries revision 0x02 (design review R17), and ``eco/`` no longer
  holds its patches. ``FILL_OVERRUN`` is an ordinary scan flip-flop on chain
  0. The locked testbench is release 1.2.1's, with ID 0x4E5A5402 and the
  revision 0x02 tests.
* The reference model carries the register view of revision 0x02, and
  own tests compare the RTL with the model's register streams, watch the
  SRAM write ports and kill the sign-off's surviving mutant
  (`Verification <verification.rst>`__).
* ``make equivalence-respin`` proves release 1.3's synthesized top equal to
  release 1.2.1's changed netlist, register by register (`run equiv-01
  <../runs/equiv-01-respin.rst>`__).
* The ECO after the top's detailed routing sets the clock of the port
  registers, the gather's delayed data gate and the tiles' clock pins on the
  extracted wires, times the hold repair's inputs from the mean of both
  levels, buffers every input port that still meets a register or a tile's
  pin directly, and repairs setup to +85 ps by sizing alone (`run top-19
  <../runs/top-19-clock.rst>`__). The tree's estimates had read the long
  branches' trunks on M6 and M7 up to 27 ps slower than their extraction.
* The top's pins are placed from a table written from release 1.2's routed
  top, since the changed netlist's placement moved them.
* ``make signoff`` signs off the tile and the top and builds one hand-off.
  ``nzt_top_eco``, the configuration of a metal-only change, is kept with
  its locked limits for the next such change on release 1.3's layout. It
  judges nothing of release 1.3 and is not run while ``eco/`` holds no
  patch, and its rows in ``runs/signoff.csv`` are release 1.2.1's.

Figures against releases 1.2.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of run full-14, release 1.2.1's of run
eco-01 and release 1.2's of run full-09. Setup is read at SS (0.63 V,
100 C) and hold also at FF, with 5% OCV and an uncertainty of 27 ps for
setup and 10 ps for hold. The aims are release 1.3's, the limits the
specification's.

======================================  ================  ===============  ===============  ===============
figure                                  aim or limit      release 1.2      release 1.2.1    release 1.3
======================================  ================  ===============  ===============  ===============
tile setup / hold, ps                   setup +73.4       +73.4 / +8.3     +73.4 / +8.3     +73.4 / +8.3
top setup / hold, ps, tiles as models   setup +69.2       +51.7 / +6.6     +51.7 / +6.6     +92.0 / +7.3
flat setup / hold, ps                   setup +62.7       +47.6 / +7.2     +47.6 / +7.2     +65.8 / +7.5
flat broadcast / stall setup, ps        one cycle each    +99.9 / +306.4   as 1.2           +100.1 / +236.8
port skew of ``clk`` at SS, ps          34.4, limit 44.4  40.8             40.7             16.1
port skew of ``clk`` at TT / FF, ps                                                         13.1 / 12.3
clock insertion at SS, ps               at most 595       379.7 to 452.6   379.8 to 452.6   309.9 to 388.6
clock skew through both levels, ps      85, limit 100     72.9             72.8             78.7
delay cells, block                      at most 7,500     8,583            8,583            6,894
of them in the top                                        6,943            6,943            5,254
of them in each tile                                      205              205              205
top cells after synthesis               estimate 13,000   12,058           as 1.2           12,089
top cells routed                                          32,199           as 1.2           31,331
cell area, top, um2                                       4,643.0          as 1.2           4,517.0
power at TT, workload, mW               at most 147.4     145.9            145.9            145.5
power of a tile, mW                                       8.71             as 1.2           8.71
static drop, tile / top / summed, %     0.5 / 2.5 / 3     0.27 / 2.10 /    0.27 / 2.10 /    0.27 / 2.10 /
                                                          2.37             2.37             2.37
SLVT share of the block                 at most 25%       3.21%            3.21%            3.17%
spare cells in use, top                                   0                16 of 741        0 of 741
worst register to a spare group, um     at most 20        18.7             as 1.2           18.8
overflow after the top's tree, tracks                     305              305              277
======================================  ================  ===============  ===============  ===============

Release 1.3's aims are met on its own layout, the flow's own placement, and
run top-19 gives two other placements (Known weaknesses of release 2.0).
Its flat setup is set inside the tiles. The tile is the same in all three
releases: 60.048 x 60.21 um against the outline limit of 3,616 um2, 12,872
cells after synthesis against the estimate of about 23,000, 14,614 routed
with 325 spare cells, and 2,119.0 um2 of cells. The top is 307.152 x
282.96 um against 86,912 um2. The tiles use M1 to M6 and the top M1 to M7,
with M8 and M9 for power, as sign-off's routing check confirms. All three give 32.00 pixels a
cycle at peak, a latency of 9 cycles and, with ``pm_ready`` low in 29.70% of
cycles, 22.483 pixels a cycle over 14,062 quads sent and checked, none lost
or repeated, on the RTL and the routed netlists. The stress goal is 21.952
to 22.848 pixels a cycle over 20,000 cycles, bit-exact. In release 1.2.1, 16 of the
top's spare cells are in use and its cell counts are otherwise release
1.2's.

The spare cells are all free on release 1.3's layout, as ``make own-spares``
counts them on the routed layouts. The top holds 741 in 57 groups (apb 5,
arbiter 4, fill 4, gather 10, stage_i 5, strip_east 8, strip_west 6 and
three in each of the five SRAM channels), and each tile 325 in 25 groups,
13 cells a group. In release 1.2 they took 1.67% of the tile's cell area and
1.74% of the top's, within the specification's 1% to 2%. The integration
notes (Spare cells and metal-only changes) give the areas and the
procedure.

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
                      checkout of the release commit in 32 minutes:
                      SIGNOFF PASS of both levels (tile 28 checks, top
                      30), every own check and the hand-off, full-14's
                      layouts byte for byte
========== =========  ====================================================

CI on another clean checkout of 8b3250c passed 20 of 20 in 15.0 minutes.

Release 1.2.1
-------------

Release 1.2.1 is commit ae200e3, tagged ``v1.2.1``. It is release 1.2's
layout changed in the metal layers alone to revision 0x02 of the function,
the change that integration asked for: the ``ID`` register reads 0x4E5A5402,
a write to ``ID`` completes with ``apb_pslverr`` = 1, and ``STATUS`` bit 1
``FILL_OVERRUN`` records a bad fill header counted while ``FILL_ERROR`` is
still set (`Notornis-ZT interface <interface.rst>`__). The tiles, every cell and its place, the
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
`run top-18 <../runs/top-18-skew.rst>`__.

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
  delay of 30 ps in both modes, derived in the specification (Timing budgets)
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

Release 1.0
-----------

Release 1.0 is commit cfcde6a, tagged ``v1.0``. It delivers the hard block
``nzt_top`` with eight copies of the tile ``nzt_tile``, as
the integration notes describe. Its layout is that of run full-02, the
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

Its figures stand beside release 1.1's in Release 1.1 (Figures against
release 1.0), and the run table links its run records (`Runs
<../runs/README.rst>`__). Top setup is +59.7 ps at SS and hold +8.4 ps at FF
with the tiles as models, and flat timing of both levels reads +64.4 ps and
+9.5 ps (run own-10).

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
  not measured (`DRC draws on the released layout <../runs/drc-draws.rst>`__).
* The SRAM views are typical only.
* One fill-parser mutant survives, argued equivalent
  (`Verification <verification.rst>`__).
