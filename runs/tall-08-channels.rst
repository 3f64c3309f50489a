Run tall-08: tile channels within 12 um, and the grid in the SRAM pin channels
===============================================================================

The derivative's tile channels were 13.82 um between the columns and 13.23 um
between the rows, over the specification's 12 um, behind a floorplan check
raised to 14 um for the tall outline alone. From 763ddd4 the tile pitch is
the longest one on its grid whose channel stays within 12 um: 11.664 um
between the columns on the 0.432 um grid, and 11.88 um between the rows on
the row grid, since every tile pin lies on its M3 and M5 pin edge and the
2.16 um grid of rows and M4 tracks would have left 11.07 um. The check is
back at its default of 12 um for every outline. The die is 231.12 x 414.72
um, the lower strip 25.38 um tall, and the side regions 2.16 um wider, with
68 spare groups. All runs below place ``nzt_top``'s netlist of fc90bab.

Channels
--------

The trial global route of the first placement (seed 3) overflowed 466
tracks, every one horizontal and all but a few in the row channels at the
gap between the tile columns, mostly in the upper one (x 50 to 90 um, y 330
to 347 um): the broadcast's shared bits joining the two far tiles along the
channel, as in runs tall-01 and tall-02. The detailed router cleared it on
every draw below, with no violation.

Draws and the grid
------------------

Each row is one draw of global placement, judged by the flow's routed report:
overflow after the tree, setup at SS, hold at FF, insertion at SS through
both levels with its spread, the spread of the ``clk`` port registers at SS,
TT and FF, and the top's delay cells.

====  ==============================  ========  ======  =====  ===========  ===================  =====
draw  flow                            overflow  setup   hold   insertion    port registers       delay
====  ==============================  ========  ======  =====  ===========  ===================  =====
c3    98972a9, seed 3                 806       +56.7   +5.9   454 to 537,  50.5 / 40.6 / 38.2   6,368
                                                               82.7 ps
c1    98972a9, default draw           492       +68.9   -1.3   388 to 451,  46.2 / 31.0 / 25.3   6,518
                                                               62.8 ps
c2    98972a9, seed 2                 140       +16.6   +7.2   478 to 532,  32.7 / 31.0 / 30.8   6,055
                                                               54.5 ps
r3    SRAM row 0.432 um east, seed 3  124       +64.1   -3.7   404 to 507,  79.4 / 58.9 / 47.3   6,231
                                                               103.0 ps
r2    the same, seed 2                492       +26.7   -10.5  514 to 601,  60.7 / 43.6 / 35.7   7,316
                                                               86.4 ps
e3    b1ff593, seed 3                 133       +47.8   +5.9   427 to 501,  32.8 / 34.7 / 37.4   6,457
                                                               74.9 ps
e2    b1ff593, seed 2                 682       +38.3   -2.1   433 to 491,  42.3 / 31.3 / 25.0   6,865
                                                               58.2 ps
====  ==============================  ========  ======  =====  ===========  ===================  =====

Sign-off of c3 passed every check but the drop, and the drop alone on c2
failed the same way:

.. code-block:: text

   c3  fail drop/VDD: 3.0807 % (at most 2.5), 21.6 mV at clkbuf_5_11_0_clk (165.132, 166.59)
   c3  fail drop/VSS: 2.7624 % (at most 2.5), 19.3 mV at clkbuf_leaf_5_u_gather__0165_ (165.24, 166.86)
   c2  fail drop/VDD: 3.1187 % (at most 2.5), 21.8 mV at clkbuf_leaf_43_clk (165.24, 167.13)
   c2  fail drop/VSS: 3.8223 % (at most 2.5), 26.8 mV at clkbuf_8_11__f_clk (165.24, 166.86)

Both points lie at the foot of the pin channel between planes 2 and 3, whose
rows run from x 156.04 to 165.67 um, above the gather region, which takes no
other cell. Some 30 clock buffers and 100 repair buffers stood in its lowest
rows on both draws. The core grid's M5 straps stood at x 154.98, 160.38 and
165.78 um: the outer two lay beyond the rows' ends, inside the SRAMs' 1 um
grid halos, so the channel was fed by one strap pair, and in its lowest 6 um
the rails passed 1.1 mA down to M3 against 6.5 mA along M2. Of the four pin
channels only this one held a single pair.

Moving the SRAM row 0.432 um east (r3, r2) gave every channel two pairs, but
it moved the regions and rows beside the band, and both draws missed hold,
one the skew limit of 100 ps and the other the insertion limit of 595 ps;
it was not kept. B1ff593 moves the core's M5 straps 0.432 um west instead
(``TOP_GRID_M5_OFFSET`` 2.268 for the tall outline, 2.7 otherwise), which
gives every channel two pairs and leaves the floorplan as it was. Sign-off of
e3, the default draw of the flow, passed every check but ``record``, whose
figures had moved with the layout (cell area 4,822.1 against 4,553.5 um2,
wire length 921,710 against 886,890 um):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1006 s
   SIGNOFF FAIL nzt_top_tall (not signed off): 29 passed; failed: record

The channel's worst point fell from 21.6 to 9.8 mV. The worst drop is now
17.4 mV (2.48%) on ``VDD`` at the supply node of ``u_tile7``, where sign-off
places the tile's 8.7 mW, against the top's share of 2.5%.

==========================================  =============  =============
figure                                      c3             e3
==========================================  =============  =============
drop, top, sign-off                         3.08%          2.48%
worst point in the plane 2 to 3 channel     21.6 mV        9.8 mV
setup / hold, sign-off                      +58.3 / +5.0   +57.9 / +5.7
port skew, sign-off                         29.9 ps        26.3 ps
clock skew, sign-off                        81.7 ps        74.2 ps
power, TT                                   -              143.9 mW
delay cells, top                            6,368          6,457
==========================================  =============  =============

Not run: sign-off of c1, r3, r2 and e2, which missed hold or a clock limit in
the flow's report. C3's sign-off ran beside the tile's, before that had
judged the tile's GDS, so its ``levels`` check failed and its power and
drop left out the tiles' 8.7 mW each; its power is not quoted.
