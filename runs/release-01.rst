release-01: the release bars on the layout of full-02
=====================================================

``make signoff-tile signoff-top SIGNOFF_ARGS=--release`` ran in the clean
checkout of run full-02, brought to commit 6e74539, whose only changes
since f66ecc9 are the recorded figures and a run record, on the layout
that full-02 built. A release run fails on any open item, and it also
holds each figure to its row in ``runs/signoff.csv``.

::

    SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       25 of 25 items passed, 0 s
    record listed: 0 figures are not in runs/signoff.csv (--record writes them)

Every figure equalled full-02's: top setup +59.7 ps at SS and hold +8.4 ps
at FF, port skew 33.8 ps, the tile's +69.2 ps and +13.7 ps. The deck drew
the same 180 windows as full-02's run (82,258 stock markers in both), so
it adds no coverage. The two runs took 34 minutes while DRC draws shared
the cores. ``signoff/pending`` stayed empty, so nothing is held open.
