full-14: release 1.3
====================

Release 1.3 was signed off in three runs of ``make signoff
SIGNOFF_ARGS=--record`` in the working folder, with an empty home folder,
and one of ``--release`` from a clean checkout of the release commit.

Full-12 (commit 2623230) passed the tile, whose figures are release 1.2's
to the byte, and stopped at the top's electrical check, whose port-buffer
item named four scan inputs (``scan_in[15]``, ``[16]``, ``[17]`` and
``[19]``) that met the tiles' scan pins with nothing between; the flow gave
such inputs a buffer only where they met logic, and none of these needed a
hold cell. Full-13 (commit 6b1a963) passed both levels, every own check and
the hand-off, but its hand-off's LEF showed 1,049 of the 1,350 signal pins
moved along their edges, and it was not released. Full-14 (commit 845ae6b,
33.7 minutes on 15 cores) is the layout of release 1.3, on release 1.2's
pins (run top-19):

.. code-block:: text

   SIGNOFF PASS nzt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/clk 0.016145 ns (at most 0.044444), u_apb_regs.u_reg_file.wdata_q[21]$_DFFE_PP_/CLK at 0.3414, mean 0.3575
   PASS  electrical   13 of 13 items passed

Every own check passed, the eleven of ``make own-checks`` with the bad
inputs among them, and the hand-off was built. The commits after 845ae6b up
to the own checks (064020b) change records and ``scripts/delay_table.py``
only.

==========================================  ===================  ==========================
figure                                      release 1.3          aim or limit
==========================================  ===================  ==========================
tile setup / hold, ps                       +73.4 / +8.3         at least +73.4 / +5
top setup / hold, ps, tiles as models       +92.0 / +7.3         at least +69.2 / +5
flat setup / hold, ps                       +65.8 / +7.5         at least +62.7 / +5
port skew of ``clk``, SS / TT / FF, ps      16.1 / 13.1 / 12.3   at most 34.4
clock insertion at SS, both levels, ps      309.9 to 388.6       at most 595
clock skew through both levels, ps          78.7                 at most 85
delay cells, block                          6,894                at most 7,500
of them in the top                          5,254
tile input minimum, earliest pin, ps        42.4                 at least 30
power at TT, workload, mW                   145.46               at most 147.4
static drop, top / summed at a tile         2.10% / 2.37%        2.5% / 3%
SLVT share of the block                     3.17%                at most 25%
spare cells in use                          none of 1,066
overflow after the top's tree, tracks       277                  reported
==========================================  ===================  ==========================

The top's worst setup path runs from ``fill_valid`` into
``u_arbiter.fill_ready`` and its worst hold path is inside the APB reset
synchronizer. Flat setup is set inside the tiles, where the tile alone reads
+73.4 ps; the flat paths from the top to the tiles read +100.1 ps
(broadcast) and +236.8 ps (stall). The hand-off's clock report gives the
insertion through both levels at every corner:

======  ============  ============  ========
corner  earliest, ps  latest, ps    skew, ps
======  ============  ============  ========
SS      309.9         388.6         78.7
TT      228.1         286.5         58.3
FF      181.7         229.3         47.7
======  ============  ============  ========

The top's LEF is release 1.2.1's to the byte (sha256 c3f6dd116f11), pins
and obstructions alike, and so are the tile's views. The stress run gives
22.483 pixels a cycle at 29.70% of cycles with ``pm_ready`` low on the RTL
and on the routed netlists, 14,062 quads, none lost or repeated.
``full-14-routed.png`` shows the routed top (``make top-picture`` at 0.45 um
a pixel).

=========================  ==================
file                       sha256
=========================  ==================
tile GDS                   7674c1b41498c3e6
top DEF                    ed2e5803dd5923ce
top GDS                    553a9598015dab54
=========================  ==================

Sign-off's DRC deck checked its default sample of the top's windows; no
further draws were made on release 1.3's layout.

Full-15 is the release run: ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of the release commit 8b3250c (tagged ``v1.3``), with an empty
home folder, 32.0 minutes on 15 cores, beside CI at the same commit.

.. code-block:: text

   SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       25 of 25 items passed

Every own check passed on the commit itself, and the hand-off was built
(24 files in its manifest). The release run built full-14's layouts to the
byte: tile GDS 7674c1b41498c3e6, top DEF ed2e5803dd5923ce, top GDS
553a9598015dab54, top LEF c3f6dd116f11c9bb. CI (``.ci/run`` on another
clean checkout of 8b3250c, empty home) passed 20 of 20 in 15.0 minutes.
