Release 2.0's 1.25 GHz grade, whole sign-off (run full-18)
==========================================================

Run full-18 is ``make GRADE=1250 signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit 486f352, with an empty home, in 40.5 minutes. It
built the grade's tile and top from the RTL, signed both off, ran every own
check and built the hand-off. It carries the testbench's change for resets
on a clock edge (run bench-02) and the routed hold repair that pads only the
ends under its margin (run top-22).

::

    SIGNOFF PASS nzt_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  slack        42 of 42 items passed, 165 s
    PASS  drc          ... 77328 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS nzt_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's GDS (fa8d46e3) is tile-07's, and the top's DEF (b3f67d53) and GDS
(fdf4c976) are those of layout c6 in run top-22, byte for byte. ``--record``
renewed the rows of ``nzt_top_1250`` in ``signoff.csv``; those of
``nzt_tile_1250`` came out unchanged.

========================================  =============  ======================  ======================
figure                                    aim            layout c5 (top-21)      layout c6 (full-18)
========================================  =============  ======================  ======================
setup at SS, tile / top / flat            +10 ps         +55.1 / +82.2 / +50.8   +55.1 / +82.3 / +50.8
hold at FF, tile / top / flat             +5 ps          +8.5 / +7.0 / +7.0      +8.5 / +6.6 / +7.0
``clk`` port skew SS / TT / FF            30 ps          18.4 / 14.1 / 11.4      18.4 / 14.2 / 11.5
insertion, both levels, SS                595 ps         352.8 to 402.9          352.8 to 402.9
skew                                      85 ps          50.1                    50.1
power at TT, sustained workload           166.5 mW       158.97                  158.82
static drop, top / summed                 3%             2.34 / 2.63%            2.34 / 2.63%
SLVT share of the block                   25%            6.97%                   7.04%
delay cells, top / block                  7,500 block    5,978 / 7,722           4,495 / 6,239
tile input minimum                        30 ps          38.5                    38.5
cell area of the top                                     4,582.5 um2             4,498.7 um2
spare cells free, top / tile                             741 / 325               741 / 325
========================================  =============  ======================  ======================

Every own check passed (flat timing, boundary, clock insertion, SLVT, drop
sum, utilization, x-check, random starts, scan flush, spares and bad
inputs). The hand-off's top LEF has release 1.3's 1,352 pins, each with the
same shapes. ``runs/full-18-routed.png`` shows the routed top, drawn by
``make GRADE=1250 top-picture`` from the run's DEF.

Not run here: ``--release``, which the release run judges, and placements
other than the flow's own (run top-22 gives seeds 2 and 3).
