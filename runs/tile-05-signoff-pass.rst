Tile run 05: whole sign-off passes
==================================

The gate-level failures of runs 03 and 04 came from the assertions of the
top's output queue, which fired from a random start before the reset had
acted. Those assertions were moved out of the RTL ("Output queue: the
overflow argument moves from assertions into the specification"), and
``signoff run signoff/nzt_tile.toml --only gatesim --out
build/signoff/tile-gatesim`` then passed all eight runs and asked for the
pending row to go:

::

    FAIL  gatesim      8 of 9 items passed, 91 s
            fail pending/*: nothing fails under the pending row nzt_tile:gatesim:*: remove the row

The row was removed, and the whole sign-off, ``signoff run
signoff/nzt_tile.toml -j 8``, was run on the same layout at commit 5d5d389:

::

    PASS  gatesim      8 of 8 items passed, 238 s
    PASS  drc          3 of 3 items passed, 298 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nzt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==============  ==========================  ==========================
check           run 04                      run 05
==============  ==========================  ==========================
gatesim         OPEN, 0 of 8                PASS, 8 of 8
verdict         OPEN                        PASS
==============  ==========================  ==========================

The figures are unchanged (setup +69.2 ps, hold +13.7 ps, cell area
2,300.7 um2, power 9.49 mW).

What went unchecked
-------------------

The deck ran on 36 of the 49 windows, as in run 04. Flat timing of the
eight tiles inside the top is left to the top.
