Run full-01: ``make signoff`` from a clean checkout
===================================================

A fresh clone of commit ea6227d, with an empty environment apart from
``PATH`` and an empty ``HOME``, ran ``make signoff``: both levels from the
RTL to GDS, the routed top's reports, the hand-off views, the whole
sign-off of the tile and of the top, and the project's own checks. It took
31 minutes of wall time on this machine.

::

    tile-abstract: views of the routed tile, .../build/tile/final/nzt_tile.odb
    SIGNOFF PASS nzt_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nzt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  own-flat-timing ... PASS  own-bad-inputs   (all eight)

The clone's tile DEF, tile views, top netlist, placed top database, routed
top DEF, SPEF, timing models, LEF and written SDC are byte for byte those
of runs tile-05, top-06 and own-09; the two GDS files differ only in the
dates of their library and structure headers (compared record by record,
with those two record types' dates left out, by a scratch script that is
not part of the project). Both record checks compared the clone's
figures with ``runs/signoff.csv`` and passed, and the own checks read the
same figures as own-09 (flat setup +19.5 ps, insertion 349.8 to 412.1 ps
at SS).

The lock check is not applicable in a clone outside the project's working
folder, since the locked limits it compares with are not beside it; in the
working folder it passed in runs tile-05 and top-06.

What this run found
-------------------

The first try of the same target, at commit 3b211a4, wrote the tile's
views from the placed database: make looked for the routed one when it
read its files, before the tile was routed. The top was then built against
a tile model with ideal clocks, and its sign-off failed pulse width on the
tiles' clock pins (-3.29 ns at SS). Commit ea6227d writes the views in a
make of their own after routing and stops unless they come from the routed
tile. That try was stopped during the top's DRC.
