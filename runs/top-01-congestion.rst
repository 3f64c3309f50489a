Top run 01: scan chains and congestion
======================================

The placed top of run 00 had three ``clk`` chains of 1,687 flops and a trial
global route that overflowed 21,505 tracks. Both were mended in the
placement stage, and each change was judged at a trial global route
(``make place-top route-trial-top``) before the next.

Scan chains
-----------

The top now stitches its own chains: the ``clk`` flops are split by x into
four columns, each walked in bands from the north edge down to its ports on
the south edge, and the ``apb_pclk`` chain keeps port 3. ``make place-top``
runs without a length override, and ``make check-top`` passes on all 21
chains (commit 2048c07):

::

    PASS  chain 0                1266 flops on ['clk'], ends on u_broadcast.prim_depths[592]$_DFF_P_, reaches scan_out[0], at most 1500
    PASS  chain 3                76 flops on ['apb_pclk'], ends on u_apb_regs.u_port.apb_prdata[22]$_DFF_P_, reaches scan_out[3], at most 1500
    PASS  chain 20               1263 flops on ['clk'], ends on u_broadcast.prim_depths[717]$_DFF_P_, reaches scan_out[20], at most 1500

The apb_pclk chain ended on the first stage of the core reset synchronizer,
and that flop was swapped with the one before it.

Cause of the overflow
---------------------

The congestion report, binned by 10 um, put the overflow at the crossings
of the columns between tiles with the row channel, vertical there and
horizontal along the row channel (up to 1,494 tracks in one bin). Of the
2,756 input pins of the row-1 tiles, 1,905 were driven from repeaters
standing in those columns. Their wires ran sideways through the row channel
to the pins, while M7 over row 0 carried only about 800 wires across it.

Cutting the rows in the columns moved the repeaters to the band under row 1
and then to the east column, where the same sideways wires came back. With
the rows cut in all three, the row-1 pins were driven from the strip and
the row channel, and the overflow moved into the strip. The strip is the
only horizontal way from stage I to the broadcast: the tiles close M2 to M6
below it and the SRAMs M1 to M4 above it.

Three more causes were read from the guides of the trial routes:

* The quad port buffers stood just east of stage I's region, so 656 quad
  bits and 1,313 buffered nets crossed the region's edge at x = 25 um,
  twice each.
* The tile stacks to the M9 mesh used the wide power via rule, with M7 pads
  1.3 um wide at every M9 strap, which took about a third of the M7 tracks
  over the tiles. M7 over row 0 then overflowed by 862 tracks.
* The strip, 23.76 um high, held fewer horizontal tracks than the wires
  that cross it west of the plane SRAMs.

Changes and results
-------------------

================================================  ========  ==========
change, in order                                  overflow  setup, SS
================================================  ========  ==========
four chains, run 00's floorplan                   23,904    -89.6
rows cut in the columns between tiles             11,304    -311.1
and under row 1                                   40,721    -168.4
and east of the array below the strip             19,640    -104.1
strip 36.72 um high                               6,812     -35.6
strip 45.36 um high                               3,768     -127.0
ports left unbuffered                             1,775     -46.2
tile stacks on one column of plain cuts           557       -127.2
strip 49.68 um high                               189       -137.8
================================================  ========  ==========

Overflow is the trial route's total over M2 to M7 at a 25% adjustment, and
setup is the placed slack with ideal clocks. The placed slack moves with
each placement and is repaired after the tree; the worst path of the last
row is one scan hop. One trial that kept none of the timing-driven
placement's repeaters was worse (15,028 tracks), since the design repair
then added 10,084 buffers, 1,836 of them in the row channel, and was not
kept. The tile's pins were not spread: they already span 1.3 to 57.8 um of
the north edge, and once M7 over the tiles was freed it had no overflow.

The die is now 307.152 x 282.96 um, within the floorplan check's bound of
345 x 285 um (about 5% over the first cut of 330 x 270 um), and ``make check-top`` passes on the placed DEF (commit 8f99baf).

What is open
------------

The picture is ``top-placed.png``.
