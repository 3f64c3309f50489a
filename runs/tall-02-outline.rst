Run tall-02: the outline's strips and margins
=============================================

Each row below is one placement and route of ``nzt_top``'s netlist in the
tall outline, with the flow of run tall-01 and the change named, one after
another. Overflow is that of the trial route (before the tree) and after the
tree; port skew is the spread of the ``clk`` port registers at SS in the
flow's report.

====  =========================================  ======  ==========  =====  ==========  =====  =====
row   change                                     height  overflow    setup  port skew   delay  DRC
====  =========================================  ======  ==========  =====  ==========  =====  =====
b     strips 24 um, west column 12 um            412.56  706 / 253   +55.1  33.8 ps     6,919  none
c     and margins of 4.32 um, port window 15 ps  403.92  1,056 /     +41.1  25.2 ps     5,760  none
                                                         1,276
d     and the gap beside the tiles shut below    403.92  1,280 /     +9.4   89.4 ps     6,595  none
      M7                                                 1,382
e     c, with the rows under and over the tiles  403.92  2,705 /     +81.9  25.7 ps     5,650  none
      cut                                                2,809
====  =========================================  ======  ==========  =====  ==========  =====  =====

The 24 um strips did not overflow. The overflow lay in the row channels at
the gap between the tile columns. Of the 544 nets over the upper channel's
hot bins on row c, 491 were broadcast inputs of tiles 6 and 7: a shared
broadcast bit has a pin on both tiles of a far row, and the route joined
the two pins along the channel instead of dropping to each from M7 over the
near row. Shutting the gap beside the tiles (d) sent the far rows' wires
into the upper strip, whose trial route then peaked at x 125 um. Cutting
the rows above and below the tiles (e) put repair buffers into the channels
instead. Row d and e were not kept. Run tall-03 widens the channels.

Not run: sign-off. Heights are in um. The die was 231.12 um wide on every
row.
