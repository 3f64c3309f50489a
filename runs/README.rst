Runs
====

A row is added for every run that decided something, and each has a short
record beside this file. WNS, TNS and hold WNS are in ps, setup at SS and
hold at FF. Area is the cell area without taps and fill.

==========  ==========  =======  =====  ===========  =======  =====  =========  ========  =====  ==========
run         date        commit   level  stage        WNS      TNS    hold WNS   overflow  DRC    area, um2
==========  ==========  =======  =====  ===========  =======  =====  =========  ========  =====  ==========
tile-01     2026-12-22  aa4924f  tile   GDS          +66.2    0      +1.5       0         0      2,300.7
tile-02     2026-12-23  a094b9b  tile   GDS          +47.0    0      +13.8      0         0      2,300.7
tile-03     2026-12-23  fdb6c0c  tile   sign-off     +69.2    0      +13.7      0         0      2,300.7
tile-04     2026-12-23  07a2c1b  tile   sign-off     +69.2    0      +13.7      0         0      2,300.7
tile-05     2026-12-23  5d5d389  tile   sign-off     +69.2    0      +13.7      0         0      2,300.7
top-00      2026-12-23  f103208  top    placement    -5.3     -5.3   +8.4 (SS)  21,505    -      -
top-01      2026-12-23  8f99baf  top    placement    -137.8   -138   -9.4 (SS)  189       -      -
top-02      2026-12-23  dfa0a16  top    GDS          +24.3    0      +9.3       378       0      4,584.6
top-03      2026-12-23  b23af55  top    sign-off     +24.3    0      +9.1       378       2,415  4,584.6
top-04      2026-12-23  df71e49  top    ir and drc   +45.7    0      +10.5      420       0      -
top-05      2026-12-23  e4968e7  top    sign-off     +49.0    0      +9.7       420       0      4,621.7
top-06      2026-12-23  048ca59  top    sign-off     +49.0    0      +9.7       390       0      4,621.7
full-01     2026-12-23  ea6227d  both   sign-off     +49.0    0      +9.7       390       0      4,621.7
top-07      2026-12-23  8c556a7  top    boundary     -        -      -          -         -      -
top-08      2026-12-23  870888e  top    GDS          +42.0    0      +9.7       394       0      -
top-09      2026-12-23  870888e  top    GDS          +25.3    0      +9.0       396       0      -
top-10      2026-12-23  870888e  top    GDS          -92.4    -      +9.0       5,293     -      -
top-11      2026-12-23  bd6ab6b  top    GDS          +61.2    0      +9.5       422       0      -
top-12      2026-12-23  bd6ab6b  both   GDS          -146.0   -      +10.4      6,862     -      -
full-02     2026-12-23  f66ecc9  both   sign-off     +59.7    0      +8.4       422       0      4,640.9
release-01  2026-12-23  6e74539  both   release      +59.7    0      +8.4       422       0      4,640.9
full-03     2026-12-23  cfcde6a  both   release      +59.7    0      +8.4       422       0      4,640.9
tile-06     2026-12-23  075b67c  tile   GDS          +60.7    0      +14.8      -         -      -
top-13      2026-12-23  484fb0b  top    GDS          +65.0    0      +7.1       562       -      -
top-14      2026-12-23  cac3838  both   clock tree   -        -      -          -         -      -
build-01    2026-12-23  484fb0b  both   GDS          -        -      -          -         -      -
full-04     2026-12-23  484fb0b  both   sign-off     -        -      -          -         -      -
full-05     2026-12-23  cac3838  both   sign-off     +73.8    0      +7.0       -         0      4,481.6
full-06     2026-12-23  5d51b57  both   sign-off     -        -      -          -         -      -
full-07     2026-12-23  fad6c61  both   sign-off     +79.2    0      +6.7       476       0      4,435.7
top-15      2026-12-23  fad6c61  both   cell counts  -        -      -          -         -      -
full-08     2026-12-23  331e973  both   release      +79.2    0      +6.7       476       0      4,435.7
top-16      2026-12-23  6d69428  both   placement    -        -      -          -         -      -
top-17      2026-12-23  a460823  top    synthesis    -        -      -          -         -      -
top-18      2026-12-23  c068a45  both   GDS          +46.9    0      +6.1       -         0      -
full-09     2026-12-23  7ff5288  both   sign-off     +51.7    0      +6.6       305       0      4,643.0
full-10     2026-12-23  eb025b9  both   release      +51.7    0      +6.6       305       0      4,643.0
eco-01      2026-12-24  a071484  top    metal ECO    +51.7    0      +6.6       -         0      4,643.0
full-11     2026-12-24  ae200e3  all    release      +51.7    0      +6.6       305       0      4,643.0
equiv-01    2026-12-24  3a0073f  top    equivalence  -        -      -          -         -      -
top-19      2026-12-24  845ae6b  top    GDS          +88.6    0      +7.5       -         0      -
full-12     2026-12-24  2623230  both   sign-off     -        -      -          -         -      -
full-13     2026-12-24  6b1a963  both   sign-off     +89.4    0      +7.1       552       0      4,530.3
full-14     2026-12-24  845ae6b  both   sign-off     +92.0    0      +7.3       277       0      4,517.0
full-15     2026-12-24  8b3250c  both   release      +92.0    0      +7.3       277       0      4,517.0
trial-01    2026-12-24  8b3250c  all    800 ps       -23.1    -2592  +7.5       -         -      -
tile-07     2026-12-24  d1703f7  tile   sign-off     +55.1    0      +8.5       -         0      2,140.1
top-20      2026-12-24  57a6241  top    GDS          +80.8    0      +7.0       -         0      -
top-21      2026-12-24  57a6241  top    sign-off     +82.2    0      +7.0       -         0      4,582.5
full-16     2026-12-24  782828d  both   release      +92.0    0      +7.3       277       0      4,517.0
full-17     2026-12-24  782828d  both   sign-off     +82.2    0      +7.0       -         0      4,582.5
top-22      2026-12-24  54804ce  top    GDS          +82.0    0      +7.0       -         0      -
bench-02    2026-12-24  b1279cb  all    RTL checks   -        -      -          -         -      -
full-18     2026-12-24  486f352  both   sign-off     +82.3    0      +6.6       -         0      4,498.7
full-19     2026-12-24  1c0a6b7  both   release      +92.0    0      +7.3       -         0      4,517.0
full-20     2026-12-24  1c0a6b7  both   release      +82.3    0      +6.6       -         0      4,498.7
full-21     2026-12-24  a59f5c2  both   release      +92.0    0      +7.3       -         0      4,517.0
full-22     2026-12-24  a59f5c2  both   release      +82.3    0      +6.6       -         0      4,498.7
ci-01       2026-12-25  ed2985d  all    CI           -        -      -          -         -      -
tall-01     2026-12-25  ed3f43d  tall   GDS          +59.6    0      +7.3       29        0      -
tall-02     2026-12-25  ed3f43d  tall   GDS          +55.1    0      +6.6       253       0      -
tall-03     2026-12-25  ed3f43d  tall   GDS          +81.3    0      +7.3       75        0      -
tall-04     2026-12-25  e34f3dd  tall   GDS          +69.6    0      +4.1       96        0      -
tall-05     2026-12-25  e34f3dd  tall   sign-off     +60.3    0      +4.2       96        0      4,474.6
tall-06     2026-12-25  015fe79  tall   sign-off     +62.6    0      +7.9       63        0      -
tall-07     2026-12-25  950f50f  tall   GDS          +57.3    0      +7.2       65        0      -
full-23     2026-12-25  1353a07  all    release      +53.6    0      +7.1       -         0      4,553.5
bench-03    2026-12-25  5d29938  top    RTL checks   -        -      -          -         -      -
tall-08     2026-12-25  b1ff593  tall   sign-off     +57.9    0      +5.7       133       0      4,822.1
full-24     2026-12-25  b1ff593  all    sign-off     +86.9    0      +7.1       496       0      4,487.4
full-25     2026-12-25  e486d63  all    release      +86.9    0      +7.1       -         0      4,487.4
==========  ==========  =======  =====  ===========  =======  =====  =========  ========  =====  ==========

Full-24 and full-25 carry the 1.125 GHz top's figures; the other tops' are
in their record. Tall-08's row is the sign-off of its draw e3, the release
layout, whose overflow is the flow's after the tree.

Top-19 traces the top's clock on release 1.3's RTL, estimated against routed,
and gives the clock step on the routed wires of release 1.3 with its runs
(base1, m1 to m3, n1 and the attempts between) on three placements; its
figures are q1's, from the flow's routed report. Full-12 stopped at the top's
electrical check, which failed four unbuffered scan inputs; its tile passed.
Full-13 passed sign-off on a layout whose pins had moved and was not
released. Full-14 is release 1.3's record run in the working folder and full-15 its release run;
``full-14-routed.png`` shows the routed top.

Trial-01 times release 1.3's layouts at the 1.25 GHz grade's period of
800 ps without changing them; its WNS is that of the tile and of flat
timing, its TNS and hold that of flat timing.

Equiv-01 proves release 1.3's synthesized top equal to release 1.2.1's
changed netlist, register by register, with the unused spares taken out and
the spare flip-flop of ``FILL_OVERRUN`` mapped to its register.

Full-11 is the release run of release 1.2.1, over the tile, release 1.2's
top and the changed top; its figures are the changed top's. Eco-01 is revision 0x02 made in metal on release 1.2's routed top and
signed off as ``nzt_top_eco`` in the working folder; its record gives the
mapping onto spares, the nets and masks that changed, and the draws of the
DRC windows that hold changed shapes. ``eco-01-die.png`` and its close
views ``eco-01-apb.png`` and ``eco-01-gather.png`` are drawn by ``make
eco-picture`` from its layout and copied here with a palette.

Top-18's figures are those of its run s15, read by sign-off's clocks and
slack checks on the dev build; its other runs are in its record. Full-10,
the release run of release 1.2, is recorded in ``full-09-signoff.rst``.

The figures of tile-01 were read without wire parasitics and are superseded
by those of tile-02. DRC is the router's count, and for tile-03 to
tile-05 and top-03 to top-06 sign-off's deck. The overflow of top-00 is that
of a trial global route of the placed top, and its hold slack was read at SS
with ideal clocks. The top's setup and hold of top-05, top-06 and full-01 are
sign-off's, with the tiles read through their timing models; flat timing of
both levels read +19.5 ps and +10.5 ps on top-06's layout (own-09), and
+64.4 ps and +9.5 ps on full-02's (own-10).

Runs top-08 to top-12 are routed layouts judged by the flow's routed
reports (``make report-routed-top``), not by sign-off. Top-08 to top-10 ran
with flow changes not yet committed on top of 870888e, whose settings their
records give: top-08 with the tree's skew bound at 20 ps and the gather's
gate clocked later, top-09 with the late port registers moved as well,
top-10 with a setup margin of 45 ps after the tree. Top-11 is the flow of
commit bd6ab6b. Top-12 is top-11's flow with a minimum input delay of
30 ps on the tile's broadcast inputs, tile and top rebuilt, and was taken
back. Top-07 compares the tile's model with flat timing on top-06's layout.

Runs tile-06 to top-15 belong to release 1.1. Tile-06 is the tile with a
minimum input delay of 30 ps alone, by the flow's reports; its signed-off
figures on the release flow are full-07's. Top-13 is the top placed and
routed on the new tile model with the flow as it stood at full-04, by the
flow's reports; it also placed the top on release 1.0's model. Top-14 and
top-15 are measurements (scan hops, delay cells by cause), build-01 two
builds compared byte for byte. Full-04 failed the top's equivalence and
gate-level checks and full-06 the top's electrical check, and their figures
are not quoted; full-05 and full-07 passed both levels, and the figures of
their rows are the top's, with the tiles as models (the tile's are in the
records). The overflow of full-05 was not read. Full-08 is the release run of
release 1.1, whose layout is full-07's byte for byte.

==========  ==============================================================
run         record
==========  ==============================================================
tile-01     ``tile-01-route.rst``, clock tree to GDS
tile-02     ``tile-02-extracted.rst``, routed timing on extracted wires
tile-03     ``tile-03-signoff.rst``, sign-off of the routed tile
tile-04     ``tile-04-signoff-open.rst``, whole sign-off, open on gatesim alone
tile-05     ``tile-05-signoff-pass.rst``, whole sign-off, passed
top-00      ``top-00-placed.rst``, first placement of the top, trial global route
top-01      ``top-01-congestion.rst``, four clk chains, causes of the overflow
top-02      ``top-02-routed.rst``, clock tree to GDS, ECO after detailed routing
top-03      ``top-03-signoff.rst``, first whole sign-off, failed on drop and V6
top-04      ``top-04-grid.rst``, grid changed for the drop and V6, those checks alone
top-05      ``top-05-signoff.rst``, whole sign-off of top-04's layout, failed on two slews
top-06      ``top-06-signoff.rst``, ECO changed, whole sign-off passed
full-01     ``full-01-clean-build.rst``, ``make signoff`` from a clean checkout, same layout
top-07      ``top-07-boundary.rst``, the tile's timing model against flat timing
top-08      ``top-08-gather-path.rst``, the worst flat path, into the gather's gate
top-09      ``top-09-port-skew.rst``, port registers against the mean clock arrival
top-10      ``top-08-gather-path.rst``, setup margin of 45 ps after the tree, dropped
top-11      ``top-08-gather-path.rst`` and ``top-09-port-skew.rst``, the flow kept
top-12      ``top-12-hold-overflow.rst``, hold cells, overflow, the tile's input delay
full-02     ``full-02-signoff.rst``, ``make signoff`` from a clean checkout, final layout
bench-01    ``bench-01-collisions.rst``, the collision and reset runs of the bench
release-01  ``release-01.rst``, ``--release`` of both levels on full-02's layout
full-03     ``full-03-release.rst``, ``make signoff --release`` of the release commit
drc         ``drc-draws.rst``, further draws of the top's DRC windows
tile-06     ``tile-06-input-minimum.rst``, the tile's minimum input delay and its hold cells
top-13      ``top-13-placement-swing.rst``, the top's swing with the tile's model, both models
top-14      ``top-14-scan-order.rst``, scan chains walked again after the tree
build-01    ``build-01-repeatable.rst``, builds without CPU sets, repeated byte for byte
full-04     ``full-04-signoff.rst``, whole sign-offs of the release 1.1 flow, full-04 to full-07
full-05     ``full-04-signoff.rst``
full-06     ``full-04-signoff.rst``
full-07     ``full-04-signoff.rst``, the layout of release 1.1
top-15      ``top-15-hold-cells.rst``, the block's hold cells by cause, area and power
full-08     ``full-08-release.rst``, ``make signoff --release`` of release 1.1, on ten cores
top-16      ``top-16-spares.rst``, spare groups at both levels, checks and their share
top-17      ``top-17-revision.rst``, the revision byte from kept tie cells
top-18      ``top-18-skew.rst``, the clock skew through both levels, runs s1 to s16
full-09     ``full-09-signoff.rst``, the whole sign-off of release 1.2 with ``--record``
full-10     ``full-09-signoff.rst``, ``make signoff --release`` of release 1.2
eco-01      ``eco-01-revision2.rst``, revision 0x02 in metal on release 1.2's top
full-11     ``full-11-release.rst``, ``make signoff --release`` of release 1.2.1
equiv-01    ``equiv-01-respin.rst``, release 1.3 against release 1.2.1, register by register
top-19      ``top-19-clock.rst``, the top's clock on its routed wires, runs base1 to q3
full-12     ``full-14-release.rst``, the first record run of release 1.3
full-13     ``full-14-release.rst``, the record run on moved pins
full-14     ``full-14-release.rst``, the record run of release 1.3
full-15     ``full-14-release.rst``, ``make signoff --release`` of release 1.3
trial-01    ``trial-01-800ps.rst``, release 1.3's layouts timed at 800 ps, endpoints by group
tile-07     ``top-20-speed-grade.rst``, the 1.25 GHz grade's tile, sign-off with ``--record``
top-20      ``top-20-speed-grade.rst``, the 1.25 GHz grade's top layouts, attempts and three placements
top-21      ``top-20-speed-grade.rst``, the 1.25 GHz grade's top, sign-off with ``--record``
full-16     ``top-20-speed-grade.rst``, ``make signoff --release`` of the 1.125 GHz grade at 782828d
full-17     ``top-20-speed-grade.rst``, ``make GRADE=1250 signoff`` at 782828d
top-22      ``top-22-delay-cells.rst``, the 1.25 GHz grade's delay cells by chain, the routed hold repair, three placements
bench-02    ``bench-02-reset-edges.rst``, resets on a clock edge: the testbench's change, its diff, the mutants
full-18     ``full-18-signoff.rst``, ``make GRADE=1250 signoff`` with ``--record`` on layout c6
full-19     ``full-19-release.rst``, first release commit of 2.0: ``make signoff --release``, 1.125 GHz
full-20     ``full-19-release.rst``, first release commit of 2.0: ``make GRADE=1250 signoff --release``
full-21     ``full-21-release.rst``, release 2.0 at a59f5c2: ``make signoff --release``, clone without tags
full-22     ``full-21-release.rst``, release 2.0 at a59f5c2: ``make GRADE=1250 signoff --release``
ci-01       ``ci-01-parallel.rst``, CI's targets side by side within 15 cores, 2,393 s serially and 950 s
tall-01     ``tall-01-first-cut.rst``, the derivative's first cut: trial routes, cut lines, a routed top
tall-02     ``tall-02-outline.rst``, the strips, margins and the gap beside the tiles
tall-03     ``tall-03-channels-clock.rst``, row channels, the west sliver, the clock's entry, gate places
tall-04     ``tall-04-placements.rst``, three placements of ed3f43d and of e34f3dd, the spare groups' reach
tall-05     ``tall-05-clock-signoff.rst``, attempts at the port registers' clock, the first sign-off
tall-06     ``tall-06-signoff.rst``, three placements of 015fe79 and a sign-off of the second
tall-07     ``tall-07-release-layout.rst``, three placements of 34b1022, the release layout at 950f50f
full-23     ``full-23-release.rst``, release 2.1 at 1353a07: both grades and the derivative, ``--release``
bench-03    ``bench-03-reset-entry.rst``, transfers at the reset's entry edge: cause, fix, test
tall-08     ``tall-08-channels.rst``, channels within 12 um, seven draws, the grid in the SRAM pin channels
full-24     ``full-24-release.rst``, the three new tops' sign-offs with ``--record`` and own checks
full-25     ``full-24-release.rst``, release 2.2 at e486d63: both grades and the derivative, ``--release``
==========  ==============================================================

``tile-routed.png`` shows the routed tile of tile-01, ``top-routed.png`` the
routed top of top-02, ``top-06-routed.png`` that of top-06,
``full-02-routed.png`` that of full-02, ``full-07-routed.png`` that of
full-07, ``full-09-routed.png`` that of full-09, ``top-21-routed.png`` the
1.25 GHz grade's layout c5, ``full-18-routed.png`` its layout c6,
``tall-07-routed.png`` the derivative's release 2.1 layout, ``tall-08-routed.png``
its release 2.2 layout and ``full-24-routed.png`` the 1.125 GHz grade's
release 2.2 top.

``top-floorplan.png`` is generated from the signed-off layout of full-09
by ``flow/top/floorplan_picture.tcl`` (it was first drawn from top-06's, then
from full-02's). ``make top-floorplan-picture`` (rule in
``flow/pictures.mk``) draws it at 0.45 um a pixel and writes the palette
copy here (966 x 794 pixels, 69 kB). Wires, fill, taps and the supply grid
are left out, so the floorplan can be read. The tiles and SRAMs are filled
and named, the four placement regions are shaded and named, and the
strip's height is marked east of the die. The top's own cells are coloured
by module as the key under the die gives, and the repair, hold and clock
buffers, which belong to no module, are grey. The pins are drawn on their
edges and named by interface with their count.
