top-12: hold cells and global-route overflow
============================================

The block's hold repairs were counted by the first pin that each delay cell
or hold buffer feeds, past any other buffers (``flow/top/delay_cells.tcl``,
run by ``make report-routed-top``). The same script counts the tile.

Where the hold cells sit
------------------------

=============================  =======  =======  ================
feeds                          top-06   top-11   top-12 (tried)
=============================  =======  =======  ================
quad port registers            3,124    3,095    2,392
scan hops                      1,338    1,651    1,914
SRAM inputs                    886      777      1,116
fill port registers            712      569      612
broadcast registers (from S)   664      844      1,014
broadcast logic                611      378      244
tile inputs (broadcast)        1        0        4
others                         166      415      810
top, all                       7,502    7,729    8,106
each tile                      2,769    2,769    1,181
block, top and eight tiles     29,654   29,881   17,554
=============================  =======  =======  ================

The top holds almost no padding on the broadcast into the tiles' T0
registers. The padding of those paths is inside the tiles, at about 2,100
of each tile's 2,769 hold buffers (1,075 before ``t0_planes``, 326 before
``t0_prim_depths``, 323 before ``t0_raw_depths``, 267 before
``t0_prim_plane``). The tile's constraints give its inputs a minimum delay
of 0 from its reference register, while flat timing of top-11 finds the
earliest broadcast at a tile pin 40.3 ps after that register's early clock
at FF.

In the top of top-11 (counted again in run full-02), 3,664 of 7,729 cells
sit before the quad and fill port registers. Their ports have a minimum
input delay of 0 from the clock's mean arrival, as the specification sets
it, while a register is checked against its own late clock, so each input
bit needs the derate spread of the tree (about 25 ps at FF), 10 ps of
uncertainty and the flow's 15 ps of hold margin: two to four cells a bit. The 1,651 cells on scan hops come from
chains stitched by location before the tree is built, whose neighbours can
sit on leaves clocked apart.

Tried: a minimum input delay on the tile's broadcast inputs
-----------------------------------------------------------

Run top-12 gave the tile's ``in_*`` inputs a minimum delay of 30 ps, with
10 ps kept back from the 40.3 ps above. The tile's hold buffers fell from
2,769 to 1,181 (the T0 padding from about 2,100 to about 500), and the
tile still met its timing (setup +60.7 ps, hold +13.3 ps in its routed
report). The model's hold arc at a broadcast pin rose by about 50 ps at
SS (``in_prim_plane[75]``, 89.2 to 139.9 ps), which is the point: the
top now has to show that its wires provide it. The top, placed again on
the new model, did not close:

==========================  ========  ========
figure (top routed)         top-11    top-12
==========================  ========  ========
setup at SS                 +61.2     -146.0
hold at FF                  +9.5      +10.4
overflow after the tree     422       6,862
setup buffers after tree    -         3,521
==========================  ========  ========

The worst paths ran from ``u_broadcast.tile_prim_plane[72]`` and its
neighbours into tile 6, through eleven repeaters with 266 ps of slew at the
tile pin, and the overflow sat between tiles 6 and 7 in the lower row
(tightest area at 234.8, 78.7 um). The placement changed as a whole with
the new model, so the failure could not be tied to the hold arcs alone.
The change was taken back. Closing it needs the top's placement to be
held while the tile's model changes, which this flow does not do.

Overflow after the tree
-----------------------

Global routing after the tree overflows 422 tracks on top-11 (390 on
top-06), all on the horizontal layers M2, M4 and M6 and at most 2 tracks on
an edge. The congestion report places the overflowing edges in two bands
of the strip and the SRAM row, x 70 to 80 um and x 140 to 150 um, y 140 to
200 um: the west pin edges of raw 1 and plane 1, and the east edge of the
arbiter's region (tightest area at 147.1, 150.5 um). The detailed router
clears them (0 violations, run top-11). They were not changed in this run.

Open
----

Neither aim of this class was met: the overflow after the tree is not
zero, and the delay cells are not halved. Both stand in the README's open
items.
