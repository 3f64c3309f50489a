full-03: make signoff from a clean checkout of the release commit
=================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
cfcde6a, the release commit tagged ``v1.0``, in a folder beside the working
folder so that the lock check ran, in 43 minutes while DRC draws shared the
cores. It built both levels from the RTL, judged both with the release
bars, ran the own checks (run own-11) and built the hand-off package.

::

    SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars held every figure to its row of ``runs/signoff.csv``,
written by full-02. Every figure equalled full-02's: top setup +59.7 ps at
SS and hold +8.4 ps at FF, port skew of ``clk`` 33.8 ps, drop 2.29%, power
152.1 mW, the tile's setup +69.2 ps and hold +13.7 ps. All ten own checks
passed with the figures of own-10, and the hand-off package's bad-input
cases failed as meant.

The layout is that of full-02 and of the working folder's build: the DEF
of both levels is byte for byte the same (``sha256sum``), and the top's GDS
differs only in its header's dates (the same content once those are set
aside, compared with the script used for full-01). The README's status
table therefore holds for full-02, release-01 and full-03 alike.

What went unchecked
-------------------

The deck drew the same 180 windows as full-02 and release-01; the other
draws on this layout are in ``drc-draws.rst``.
