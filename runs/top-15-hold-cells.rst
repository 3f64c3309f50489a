top-15: the block's hold cells by cause
=======================================

Release 1.0 held 29,881 hold buffers and delay cells: 7,729 in the top and
2,769 in each tile. They are counted as in run top-12, by the first pin past
each cell that is no buffer (``flow/top/delay_cells.tcl``, run by ``make
report-routed-top``, which works on the tile's database too). The script now
also names the first driver ahead of each cell that is no buffer, which gives
the cause more directly than the target alone.

Counts
------

=================================  ===========  ===========  ===========
cells ahead of                     release 1.0  full-04      full-07
=================================  ===========  ===========  ===========
quad port registers (from ports)   3,095        1,938        1,949
fill port registers (from ports)   569          550          573
stage R registers                  844          1,194        1,150
SRAM inputs                        777          1,033        634
quad hold registers                201          487          219
scan hops                          1,651        69           99
stage R logic                      378          24           41
others                             214          305          244
top, all                           7,729        5,600        4,909
each tile                          2,769        277          277
block, top and eight tiles         29,881       7,816        7,125
=================================  ===========  ===========  ===========

Area and power
--------------

Sign-off's figures, release 1.0 (run full-02) against run full-07. Power is at
TT in the sustained workload, the top's with each tile at its own run's power.

==========================  ===========  ===========  ======
figure                      release 1.0  full-07      change
==========================  ===========  ===========  ======
tile cell area, um2         2,300.7      2,097.7      -8.8%
top cell area, um2          4,640.9      4,435.7      -4.4%
block cell area, um2        23,046.5     21,217.3     -7.9%
tile power, mW              9.49         8.74         -7.9%
block power, mW             152.1        145.9        -4.1%
==========================  ===========  ===========  ======

The block's area is the top's own cells and eight tiles', without taps,
fill and SRAMs. Of full-07's 145.9 mW, sign-off's power check puts 116.1 mW
in the macros (the eight tiles at 8.74 mW each, 69.9 mW, and the SRAMs) and
29.9 mW in the top's own cells; release 1.0's split was not read.

Causes and fixes
----------------

Tile inputs. The tile padded its broadcast inputs against a minimum input
delay of 0; they now have 30 ps, which the top provides (run tile-06).

Scan hops. The chains were stitched before the tree; they are now walked
again by clock leaf after it (run top-14).

Margins. Every repair kept 15 ps of hold over the 10 ps of uncertainty. The
routed results need less: the tile now keeps 10 ps, because it has no repair
after routing and read 4.2 ps less hold in flat timing of release 1.0 than
alone, and the top keeps 5 ps after the tree and 7 ps in its repair on the
routed wires, since sign-off reads about 1 ps less hold than the flow's
routed report (+8.4 against +9.5 ps in release 1.0).

Port registers. An input port's minimum delay of 0 counts from the early
clock of the register at the mean arrival, while each port register is
checked at its own late clock. The quad port's 921 registers sit four levels
below their stage's clock gate and arrive some 20 ps after the mean at FF
(sign-off's port skew names ``u_quad_input.stage_data[264]`` at +19.6 ps in
release 1.0), and the 5% derate on either side adds about 25 ps at FF. Each
bit therefore needs some 60 to 75 ps of delay before the margin, two to four
cells. The lower margin took the quad and fill ports from 3,664 to 2,488
cells in full-04 and 2,522 in full-07. It was checked that the flow chases the same reference register as
sign-off: with both corners loaded, the register that the constraints pick
(``u_apb_regs.u_reg_file.wdata_q[11]``, early at 230.3 ps at FF and 393.3 ps
at SS) is the one that a session of the fast corner alone picks, and lies
within 0.5 ps of the slow corner's own pick. A short common clock branch that
clocks the port registers earlier was not tried. The quad port's registers
feed the quad hold stage on a neighbouring gate, whose 483 cells already pad
the paths between the two gates, so clocking the port registers earlier
would move their padding to that stage rather than remove it.

Paths between clock gates. Stage R (1,190 cells in full-04, 1,150 in full-07)
and the quad hold stage (483 and 219) are padded on paths from registers behind another stage's clock gate, whose
clock paths part three levels below the root. Read at FF on the routed
wires, these paths keep 20 to 40 ps of hold after their padding, and 50 to
90 ps at SS, so part of the padding, sized on estimated wires after the tree,
is more than the routed wires need. Leaving the near misses to the repair on
the routed wires (a hold margin of -5 ps after the tree) gave 5,825 cells
rather than 5,600, with the same routed hold (+7.2 ps), so it was not kept.

SRAM inputs. The SRAMs need 50 ps of hold at their pins, and their typical
view takes the 10% derate of a typical-only view on both sides. The 634
cells of full-07 (777 in release 1.0, 1,033 in full-04) serve that
requirement and are left as they are.

What went unchecked
-------------------

The counts of the routed tile and top come from the flow's databases of runs
full-04 and full-07 (``build/top/final/delay_cells.rpt``, and the same script
on the tile's database). The ``others`` row of each column collects the rows
under 100. Between full-04 and full-07 the tile's setup margin rose from 20 to
40 ps and the top was placed on the new tile model again; the SRAM cells rose
by 256 in full-04 and fell by 399 in full-07, and the cause of neither swing
was looked into. Full-07 has 102 cells into the gather's registers, 73 of
them from the gather's own logic and 29 from the tiles' outputs.
