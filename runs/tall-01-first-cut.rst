Run tall-01: the derivative's first cut
=======================================

The first cut of the tall outline was laid out with ``nzt_top``'s netlist
and release 2.0's tile abstract before its flow was committed: 235.008 x
429.84 um, a west column of 16 um for stage I, strips of 30 um below the
band and 35 um above it, row channels of 11.07 um, and ``clk`` under the
lower side region. The flow is the one that ed3f43d committed, with those
settings. Trial global routes are ``make route-trial-top OUTLINE=tall`` at a
25% adjustment on M2 to M7, as for ``nzt_top``.

Trial routes
------------

With stage G, the output queue and the counters in a region beside the
lower tile rows (y 90 to 170 um), the trial route overflowed by 1,112
tracks, 558 of them in one 10 um bin of the lower row channel. The loads of
the nets there were the lower far row's outputs and registers in that
region: the outputs ran east along the channel to stage G. With the region
level with the lower strip (y 140.13 to 170.64 um) the overflow fell to
266, against 269 for release 2.0's placement under the same trial.

``scripts/guide_cuts.py`` counts the wires of the trial route's guides that
cross a cut line, by layer, against the tracks that cross it:

=========================================  ================  ================
cut line                                   first cut         release 2.0
=========================================  ================  ================
lower strip at x = 60 um (30 um high)      955 wires, 50%    -
upper strip at x = 60 um (35 um high)      977 wires, 45%    -
release 2.0's strip at x = 80 um (49.68)   -                 1,850 wires, 60%
M7 over the lower near row                 669 of 2,038,     1,767 of 4,218,
                                           33%               42% (over row 0)
M7 over the upper near row                 694 of 2,038,     -
                                           34%
=========================================  ================  ================

Routed
------

``make route-top report-routed-top OUTLINE=tall`` on that placement, in the
flow's own report at SS and FF:

=====================================  ============================
figure                                 first cut
=====================================  ============================
global route overflow after the tree   29
setup at SS / hold at FF               +59.6 / +7.3 ps
insertion at SS through both levels    441.3 to 499.2 ps, 57.9 ps
``clk`` port registers at SS           45.3 ps apart (reset
                                       synchronizer -22.0, fill
                                       parser +23.3 ps)
delay cells                            6,538
DRC after detailed routing             none
=====================================  ============================

The strips had headroom, and the port registers stood too far apart, which
runs tall-02 and tall-03 take up. Not run here: sign-off, and any placement
but the flow's own.
