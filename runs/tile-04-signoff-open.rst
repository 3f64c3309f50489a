Tile run 04: whole sign-off with the figures recorded
=====================================================

Run 03 had written the main figures to ``runs/signoff.csv``, and its
gate-level failures, which now came from eight runs of four tests, were
gathered under one pending row, ``nzt_tile:gatesim:*``. The whole sign-off
was then run once more, ``signoff run signoff/nzt_tile.toml -j 8``, at
commit 07a2c1b, on the same layout.

::

    OPEN  gatesim      0 of 8 items passed, 213 s
    PASS  drc          3 of 3 items passed, 279 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nzt_tile (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==============  ==========================  ==========================
check           run 03                      run 04
==============  ==========================  ==========================
gatesim         FAIL, 2 rows pending        OPEN, 8 items under 1 row
record          N/A, figures written        PASS, 17 of 17
verdict         FAIL                        OPEN
==============  ==========================  ==========================

The figures equal those of run 03 (setup +69.2 ps, hold +13.7 ps, cell area
2,300.7 um2). A second draw of the DRC windows (``--only drc --seed 2``)
also passed, with 36 of the 49 windows checked.

What is still open
------------------

Only gatesim, whose cause lies in the top's RTL (run 03). The tile's own
netlist was not simulated from a random start with that assertion left out.
