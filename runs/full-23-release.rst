Run full-23: release 2.1 at 1353a07
===================================

Release 2.1 was signed off from three clones of commit 1353a07 made
without tags, each in a fresh folder with an empty home, side by side on
the 15-core machine:

====  ======================================================================  ========
run   command                                                                 time
====  ======================================================================  ========
23    ``make signoff SIGNOFF_ARGS=--release``                                 3,044 s
24    ``make GRADE=1250 signoff SIGNOFF_ARGS=--release``                      3,046 s
25    ``make synth-tile place-tile route-tile``, ``make tile-abstract``,      3,052 s
      ``make signoff-tile SIGNOFF_ARGS=--release`` and ``make
      OUTLINE=tall signoff SIGNOFF_ARGS=--release``
====  ======================================================================  ========

Run 25 builds and signs off the tile as ``make signoff`` does, so that the
derivative's run has the tile that its ``tile-release-check`` requires;
``make OUTLINE=tall signoff`` then built the derivative's top from the
sources, signed it off, ran the own checks and wrote the hand-off.

Verdicts
--------

.. code-block:: text

   run 23   SIGNOFF PASS nzt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run 24   SIGNOFF PASS nzt_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run 25   SIGNOFF PASS nzt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top_tall: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
            PASS  clocks  16 of 16 items passed
            PASS  ir      2 of 2 items passed
            PASS  drc     3 of 3 items passed  (202 of the die's 1008 windows)
            PASS  levels  1 of 1 items passed
            PASS  record  25 of 25 items passed

Every own check passed in all three runs (11 of 11 each), and each hand-off
was written. ``lock`` was not applicable in these clones, which stand where
no copy of the specification's lock lies beside them ("there is no
../shared/lock, so nothing was compared"). ``signoff lock`` in the working
repository at 1353a07 gave LOCK PASS, and ``signoff/pending`` is empty at
every level.

Layouts
-------

Both grades rebuilt release 2.0's layouts byte for byte, and run 25 built
release 2.0's tile again:

=======================  =========  =========  =========  =========
view                     run 23     run 24     run 25     release 2.0
=======================  =========  =========  =========  =========
tile GDS                 7674c1b4   fa8d46e3   7674c1b4   7674c1b4 /
                                                          fa8d46e3
tile LEF                 b8a07f4e   b8a07f4e   b8a07f4e   b8a07f4e
top GDS                  553a9598   fdf4c976   f718333a   553a9598 /
                                                          fdf4c976
top DEF                  ed2e5803   b3f67d53   f55e5e9c   ed2e5803 /
                                                          b3f67d53
=======================  =========  =========  =========  =========

The derivative's DEF and GDS are those of the release layout of run tall-07
in the working folder.

The derivative
--------------

=============================================  ==============================  =================
figure                                         run 25                          aim or limit
=============================================  ==============================  =================
die                                            231.12 x 416.88 um, 96,349 um2  within 240 x 440
                                               (10.9% over 86,912)
setup at SS, top with tile models / flat       +53.6 / +53.6 ps                +10 ps
hold at FF, top / flat                         +7.1 / +7.2 ps                  +5 ps
``clk`` port skew (sign-off)                   28.2 ps                         34.4 ps, bar 44.4
insertion through both levels at SS            401.1 to 464.2 ps, skew 63.1    595 ps, 85 ps
flat stall / broadcast setup                   +208.5 / +220.9 ps              -
latency, peak, stress (RTL and netlist)        9, 32, 22.483 / 22.483          locked goals
power at TT, sustained workload                142.95 mW                       148.4 mW
static drop, top / summed                      2.27% / 2.51% (VDD)             2.5% / 3%
SLVT share of the block                        3.27%                           25%
delay cells in the block                       7,674: 6,034 in the top,        7,500, missed
                                               205 a tile
tile input minimum                             38.7 ps                         30 ps
=============================================  ==============================  =================

The derivative misses one aim, the block's delay cells: its top holds
6,034, against 5,254 in ``nzt_top``'s, and the quad input's registers take
3,327 of them against 2,451. Their gated branch is clocked late of the mean
(run tall-07), and the hold that the quad port's minimum delay of 0 asks
grows with it. No attempt aimed at this count was made in this release.

Flat figures are the own check's (``own-flat-timing``), insertion that of
``own-clock-insertion``, the drop sum that of ``own-ir-sum``. The stress
result on the routed netlists is the hand-off's ``reports/stress.txt``. The
hand-off of the derivative is in ``build/handoff_tall``: GDS, LEF (1,352
pins), Liberty at three corners, netlist, SPEF, SDC of each mode, the clock
insertion and skew report, flat timing and the stress results.

The two further DRC draws of the derivative's top (seeds 2 and 3) ran in
the working folder on the same GDS, without a judged marker
(``runs/drc-draws.rst``).
