top-14: scan chains walked again after the clock tree
=====================================================

Both levels stitch their chains by location before global placement, when
there is no clock tree. A hop could then join two flops on leaves clocked
apart, and the hold repair padded it: 1,651 delay cells in the top and 479 in
each tile of release 1.0. The chains are now walked again right after the
tree is built and before any repair (``flow/common/scan_reorder.tcl``, sourced
from both levels' ``cts_repair.tcl``). Each chain keeps its flops, length,
ports and clock. The leaves are ordered by the hold they leave to pad, judged
as the hold check judges it (early launch against late capture, less the
common path's pessimism, at SS and FF), and the flops of a leaf are walked by
location. The chain listing is written again for the flush tests, and the
flow stops if a chain's count or ends change; a listing with one line removed
and a cut chain were seen to stop it.

Clock-tree stage alone
----------------------

First measured at the clock-tree stage of release 1.0's placements, with the
repair margin of that release (15 ps):

======================================  ======  ======  ======  ======
figure                                  tile    tile    top     top
                                        before  after   before  after
======================================  ======  ======  ======  ======
delay cells on scan hops                415     164     1,413   1,276
scan inputs below 0 ps at FF            4       2       377     2
worst scan-input hold at FF, ps         -18.5   -28.3   -36.7   -9.3
scan inputs below 0 ps at SS            2       2       114     1
shift wire between flops, um            2,636   3,519   15,554  13,553
======================================  ======  ======  ======  ======

Misses are nearly gone, but at FF a hop within one leaf gives only 10 to 15 ps
of hold where its flop drives a light ``QN`` load, below a 15 ps margin in any
order. Those hops took most of the cells that stayed. With the margins of
release 1.1 (10 ps in the tile, 5 ps at the top) they need none. No lock-up
latch is used, since a latch cures a hop between leaves clocked apart, not one
held short by its own flop.

The first version kept the port hops' clocks but let the end leaves drift
from the ports. At the top a ``scan_out[0]`` path then missed its 355 ps
budget by 60 ps and set off the setup repair's rebuffering (run top-13). The
end leaves are now drawn towards their ports at 1 ps per um of wire.

A fault in the first version reached sign-off. Traced back from
``scan_out``, a chain's tail could sit on the input of a buffer that also fed
logic, and moving that input to the new last flop handed the logic another
flop's value. The whole sign-off of run full-04 failed its equivalence check
on three points (``apb_prdata[22]``, ``u_tile6/in_prim_depths[24]`` and
``u_tile4/in_prim_depths[7]``) and the gate-level bench runs of the routed
netlist:

::

   FAIL  equiv        4 of 6 items passed, 161 s
         fail outputs: 1 of 77 outputs differ from the synthesised netlist: apb_prdata[22]
         fail macros: 2 of 6781 macro inputs differ from the synthesised netlist: u_tile6/in_prim_depths[24], u_tile4/in_prim_depths[7]
   FAIL  gatesim      12 of 24 items passed, 434 s

The tail now stops short of any buffer whose output has another load, and the
equivalence check of the rebuilt top passed (``signoff run --only equiv``)
before run full-05 ran the whole sign-off again. The scan flush had passed on
the faulty order, since it follows the chains alone.

Routed, flow of release 1.1
---------------------------

=========================  ===========  ===========  ===========
delay cells on scan hops   release 1.0  full-04      full-07
=========================  ===========  ===========  ===========
top                        1,651        69           99
each tile                  479          17           18
=========================  ===========  ===========  ===========

The figures come from ``flow/top/delay_cells.tcl`` on the routed databases of
full-02, full-04 and full-07. Full-07 differs from full-04 by the tile's setup
margin (40 ps instead of 20) and the order fix below; the chains kept their
counts, and both scan flushes and sign-off's bench, equivalence and gate-level
runs passed on full-07 (``full-04-signoff.rst``).
Both scan flushes passed on netlists written from the reordered clock-tree
databases (the tile's two chains of 830 and 829 flops, and all 21 chains of
the block). The flush compares chain lengths, so it would not see two flops
of one chain swapped. The tile's two hops from ``scan_in`` to the first flop
read -28.3 ps at FF before the repair, which pads them.
