Top run 00: first placement
===========================

The top was taken through synthesis, floorplan, macro and tile placement,
pins, grid, scan swap and stitch and global placement with
``make synth-top place-top``, on the routed tile's abstract (60.048 x
60.21 um), at commit f103208. The stitch step was run with a chain limit of
1,700 given on the command line, because the three ``clk`` chains of the
plan held 1,687 flops each against the specification's 1,500. Commit
9e40e10 then added a fourth ``clk`` chain, and this override is no longer
needed.

Floorplan
---------

==============================  ==========================================
item                            value
==============================  ==========================================
die                             307.152 x 257.04 um (78,950 um2)
tile array                      x 25.056 to 295.056, y 8.64 to 140.13
channels between tiles          9.936 um (columns), 11.07 um (rows)
stage I column, west            25.056 um
strip (stages I, S, R)          y 140.13 to 164.16
SRAM row                        y 164.16 to 248.16, raw0 MY, raw1 R0,
                                plane0 MY, plane1 R0, plane2 MY, plane3
                                R0, raw2 R0
quad pins                       922 on M4, y 140.13 to 248.16, 0.096 um
                                apart
==============================  ==========================================

The die is set by the tile array, the SRAM row and the span of the quad
pins, and standard cells fill about 22% of the free area.

Results
-------

=========================  ===========  ============
figure                     func         shift
=========================  ===========  ============
worst setup slack, SS      -5.3 ps      +202.9 ps
total negative slack       -5.3 ps      0
worst hold slack           +8.4 ps      +8.4 ps
=========================  ===========  ============

Clocks were ideal, with 5% derates and 27 ps of setup uncertainty. The only
failing endpoint is the broadcast of ``u_broadcast.tile_prim_plane[86]`` to
``u_tile6``, which arrives at 736 ps through 13 buffers. The stall copies
reach the stage clock gates with over 350 ps to spare, and ``pm_ready``
reaches the arbiter's ready registers with +57.0 ps.

The top placed 25,275 cells of its own against 12,178 after synthesis. Of
these, 13,040 are buffers on long wires (3,588 on the broadcast, 1,846
between stages I and S, 1,119 on the raw SRAMs' read data, 941 on the fill
data to the SRAMs, 1,011 on the quad port). The platform's wire estimate
gave 18,886 buffers, and an estimate on M4 to M7 about 13,000.

What failed or went unchecked
-----------------------------

* A trial global route overflowed 21,505 tracks, 3.3% of the die, with the
  worst spot at 291% beside the pin edge of the lower tile row, which is
  reached over the upper row on M7.
* The project's own static drop estimate read 3.03% on VDD and 3.10% on
  VSS at TT, above the top's 2.5%, with each tile taken at 18.75 mW. The
  worst point was the stage I clock gate, which drives 920 flops with no
  clock tree yet.
* No clock tree, hold repair, routing or sign-off of the placed top.

The picture is ``top-00-placed.png``.
