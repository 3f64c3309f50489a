top-13: the top's swing with the tile's model
=============================================

In run top-12 the top was placed again on a tile model built with a minimum
input delay of 30 ps on the broadcast inputs, and setup at SS fell from
+61.2 to -146.0 ps with 6,862 tracks of overflow after the tree. The tile
of top-12 was built again (the flow of commit 31dadbc with that minimum): its
1,181 delay cells and +60.7 ps of setup match top-12, and the top placed on it
showed the same failure. The runs below are those builds.

Cause
-----

Both placements, on release 1.0's model and on the new one, have the same
worst path after placement, and it is not a broadcast path. It runs from
``scan_in[20]`` to the first flop of its chain, which the chain's walk from
the north edge put some 280 um from the port, through ten buffers:

==========================  =========================================  =======
model                       worst endpoint after placement              slack
==========================  =========================================  =======
release 1.0 (full-02)       ``u_fill_parser.stage_data_q[159]/SI``      -136.9
new, flow of 31dadbc        ``u_fill_parser.stage_data_q[159]/SI``      -144.1
==========================  =========================================  =======

The port has the input budget of 355 ps, not a period. After the tree, the
setup repair first sizes cells. On release 1.0's placement that alone left
+32.1 ps and the repair stopped. On the new placement it left one endpoint
short (``WNS 0.179, TNS -28.2``), and the repair went on to its buffering
step, which takes out the buffers of whole nets and buffers them again:

::

   2b |    2596 |   17011 |     1628 |  ...  |   18.080 |  -10.3 | u_fill_parser.stage_granted_q$_DFF_P_/SI
   [INFO RSZ-0059] Removed 2596 buffers.
   [INFO RSZ-0040] Inserted 3521 buffers.

Most of the 2,596 were the repeaters that placement had put on the broadcast
nets. Their replacements were placed without regard to congestion, global
routing overflowed by 6,862 tracks, and the detoured broadcast into tile 6
ended with eleven repeaters and 266 ps of slew at the tile pin. The same
chain of events came back once more while the fix below was being built:
with the chains walked again after the tree, a ``scan_out[0]`` path short by
60 ps sent the repair into the same step (1,966 buffers out, 1,753 in), the
overflow rose to 5,146 tracks and the broadcast into tile 6 missed by
90.2 ps behind a string of ``BUFx2`` cells with 234.7 ps of slew.

The two models do not differ in what the repairs chase at the pins. Over the
669 broadcast inputs, read from the slow views:

==========================  ===========  ==========  ===================
pin figure                  release 1.0  new         change
==========================  ===========  ==========  ===================
capacitance, fF (mean)      1.53         1.48        -1.80 to +1.30
max_transition, ps (mean)   319.2        319.2       -2.6 to +2.6
hold arc, ps (mean)         82.6         137.5       +38.4 to +67.4
setup arc, ps (mean)        -31.3        -93.6       -77.4 to -43.7
==========================  ===========  ==========  ===================

The arcs are the first entries of each table. The new model is easier for
the top's setup at every broadcast pin, because the tile no longer pads its T0
inputs. The swing came from a setup repair whose last step is all or nothing,
triggered by a scan port path that sits near the edge of its budget.

Fix
---

- The top's chains open with their southernmost flop, and their ``scan_in``
  and ``scan_out`` pins are moved onto the south edge under the two ends
  (``flow/top/scan_stitch.tcl``). The chain order after the tree draws its end
  leaves towards the ports (``flow/common/scan_reorder.tcl``).
- The setup repair after the tree keeps the repeaters that placement put in
  (``-skip_buffer_removal`` in ``flow/top/cts_repair.tcl``). It may still size
  cells and add buffers.

Both models with the fix
------------------------

The top was placed and routed on each model with the release 1.1 flow as it
stood at run full-04, with the tile's setup margin at 20 ps. Synthesis reads
the model too, so each column has its own netlist (the one on release 1.0's
model is release 1.0's netlist).

====================================  ===========  ==========
figure                                release 1.0  new
====================================  ===========  ==========
worst setup after placement           +33.8        +56.4
worst setup after the tree's repairs  +22.8        +55.1
overflow after the tree, tracks       212          562
routed setup at SS                    +30.8        +65.0
routed hold at FF                     +8.0         +7.1
delay cells in the top                7,233        5,600
====================================  ===========  ==========

Setup after placement now differs by 22.6 ps and both are met, and the
overflow after the tree is within 350 tracks, against 61.2 to -146.0 ps and
422 to 6,862 tracks before. The new model's setup arcs account for most of
the difference in setup. Its worst routed path on release 1.0's model runs
from ``u_arbiter.stall_west`` to a raw-store SRAM, not into a tile. The
figures are from the flow's own reports (``make report-routed-top``); neither
column went through sign-off here.

On the tile of run full-07 (setup margin 40 ps) the top read +51.9 ps of
setup after the tree's repairs, whose buffering step inserted 76 buffers and
removed none, 476 tracks of overflow after the tree, and +77.6 ps routed in
the flow's report; sign-off read +79.2 ps.

Open
----

The overflow after the tree is not zero on either model. The broadcast
registers and their repeaters are still placed by global placement; placing
them by script for each tile column was not tried.
