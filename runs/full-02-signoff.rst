full-02: make signoff from a clean checkout, the closure's final run
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
f66ecc9, in a folder beside the working folder so that the lock check ran,
in 37 minutes on the machine's 15 cores, while other sampled DRC draws
shared them. It built both levels from the RTL, signed off both with the
outline goals on ``die_area_um2``, ran the own checks and built the
hand-off package. The flow is that of run top-11, and the layout came out
byte for byte that of top-11 in the working folder (DEF and GDS of both
levels compared with ``sha256sum``).

Sign-off
--------

::

    SIGNOFF PASS nzt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nzt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    goals die_area_um2 86912 (at most 86912)
    clocks port_skew/func/SS/clk 0.033833 ns (at most 0.044444), u_fill_parser.beat_q[0]$_DFFE_PP_/CLK at 0.4336, mean 0.3997
    ir drop/VDD 2.2826 % (at most 2.5), 16 mV at u_tile6 (195.048, 38.454)
    ir drop/VSS 2.2897 % (at most 2.5), 16 mV at u_tile7 (265.032, 38.07)
    electrical slew/func/SS 0 pins over; worst u_tile6/in_planes[154] 0.2645 ns (at most 0.3199)

``--record`` wrote the figures of both levels to ``runs/signoff.csv``
(commit 6e74539). ``signoff/pending`` is empty.

==============================  =============  =============
figure                          top-06         full-02
==============================  =============  =============
top setup, SS (sign-off)        +49.0 ps       +59.7 ps
top hold, FF (sign-off)         +9.7 ps        +8.4 ps
flat setup, SS (own checks)     +19.5 ps       +64.4 ps
flat hold, FF (own checks)      +10.5 ps       +9.5 ps
port skew of ``clk``, SS        43.4 ps        33.8 ps
clock skew (sign-off)           63.6 ps        72.6 ps
insertion, every sink, SS       349.8-412.1    376.0-455.9 ps
drop, top VDD / VSS             2.28 / 2.29%   2.28 / 2.29%
power at TT                     151.8 mW       152.1 mW
cell area, top                  4,621.7 um2    4,640.9 um2
tile                            tile-05        the same figures
==============================  =============  =============

The tile is unchanged from run tile-05 (setup +69.2 ps, hold +13.7 ps, drop
0.30%, 3,615.5 um2 of die).

Own checks (run own-10)
-----------------------

All ten targets passed: flat timing, boundary paths, clock insertion, SLVT
share, summed drop (2.580% VDD, 2.577% VSS), utilization, the four-state
run, the random-start bench runs, the scan flush of all 21 chains and the
bad inputs. ``doc/own_checks.rst`` gives the figures.

The hand-off package was built and its bad-input cases failed as meant.
Its stress report gives the same figures on the RTL and on the routed
netlists (22.483 pixels a cycle, 29.70% of cycles with ``pm_ready`` low,
14,062 quads sent and checked, none lost or repeated).

Pictures
--------

``full-02-routed.png`` is the routed top, written by ``make top-picture
TOP_PICTURE_DEF=$PWD/build/top/final/nzt_top.def TOP_PICTURE_UM=0.5``, and
``top-floorplan.png`` the floorplan of the same layout, written by ``make
top-floorplan-picture``.

What failed or went unchecked
-----------------------------

* Hold at FF is +8.4 ps, on an APB write-data input, 1.3 ps less than in
  top-06, and the thinnest margin of the run.
* The clock skew grew by 9 ps, because the registers behind the gather's
  data gate are clocked later on purpose; every sink is within the
  specification's 100 ps.
* The deck ran on 180 of the die's 899 windows in this run; further draws
  on the same layout are in ``drc-draws.rst``.
* The global route after the tree overflowed 422 tracks, cleared by the
  router, and the block holds 29,881 hold cells and buffers (top-12).
