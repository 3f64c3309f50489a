Run tall-04: three placements of the committed flow
===================================================

Three placements of ``nzt_top``'s netlist with the flow of ed3f43d, the
flow's own (k1, the same layout as run tall-03's row j) and seeds 2 and 3,
each routed to GDS; then, with the rows cut under and over the tiles and in
the side regions (e34f3dd), the same three draws again.

====  ========  ==========  ======  =====  ===========  =========  =====  =====
row   commit    overflow    setup   hold   insertion    port skew  delay  spares
====  ========  ==========  ======  =====  ===========  =========  =====  =====
k1    ed3f43d   11 / 75     +81.3   +7.3   411 to 469   28.7 ps    6,365  fail
k2    ed3f43d   33 / 133    +25.6   +7.0   465 to 573   86.3 ps    6,187  -
k3    ed3f43d   20 / 18     +40.7   +9.2   449 to 505   27.7 ps    6,122  -
e1    e34f3dd   13 / 96     +69.6   +4.1   457 to 530   61.1 ps    6,149  pass
e2    e34f3dd   27 / 92     +78.0   +5.0   398 to 486   39.7 ps    5,553  pass
e3    e34f3dd   23 / 132    -5.7    -0.0   418 to 496   62.8 ps    6,248  pass
====  ========  ==========  ======  =====  ===========  =========  =====  =====

On k1 the cut lines of the trial route (``scripts/guide_cuts.py``) read 958
wires on 1,491 tracks (64%) across the lower strip at x = 60 um and 929 on
1,490 (62%) across the upper strip; M7 carried 912 of 2,092 tracks (44%)
over the lower near row and 899 (43%) over the upper near row. The row
channels carried 30% and 26% of their horizontal tracks at x = 40 um.

``make check-top OUTLINE=tall`` failed on k1: a broadcast register stood
150.8 um from the nearest spare group, against the bound of 23 um. Some 270
registers of the broadcast, the quad hold and the reset synchronizer had
spread under the tile rows and into the side regions, where no spare area
lies. e34f3dd cuts those rows, and the check passes on e1 to e3.

The swing between placements is the quad input's gated branch. On k2 its
gate stood at band height and its clock pin was reached 84 ps later than
on k1, and on e1 to e3 its registers came 12 to 30 ps late on average. The
fill parser's gated branch came early instead on e3 (up to -68 ps on
another draw), which took the fill port's setup below zero. Run tall-05 has
the attempts at the clock. Not run here: sign-off.
