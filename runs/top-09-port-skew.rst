top-09: port skew of clk
========================

Sign-off holds every register on a port path within 44.4 ps (5% of the
period) of the clock's mean arrival over all of the clock's registers, at
every corner. On top-06 the worst was ``u_fill_parser.taken_q`` at
+43.4 ps at SS, 1.0 ps inside the limit.

Cause
-----

The routed reports now list the port registers by interface, found by
walking from each port through logic to the first registers, against the
clock's mean arrival midway between early and late (``flow/top/report_routed.tcl``,
``flow/top/port_registers.tcl``). On top-06 (SS, ps):

==========  =====  ======  ======  ======
interface   regs   min     mean    max
==========  =====  ======  ======  ======
quad        921    +9.4    +18.5   +36.3
fill        263    -6.0    -3.6    +42.2
pm          43     -1.9    +1.1    +3.4
reset       2      +40.5   +40.5   +40.5
apb         74     -2.0    +0.0    +2.0
==========  =====  ======  ======  ======

Two things set the spread. The tree was built with a skew bound of 40 ps,
which the tree builder spends on purpose where timing gains, and the quad
port's 919 data registers, behind stage I's clock gate, came out some
18 ps late as a group. A handful of ungated control registers (the fill
parser's ``taken_q``, ``kind_q`` and ``header_expected_q``, the arbiter's
readies and stall copies, the reset synchronizer) hung at the end of a
nine-level branch with a BUFx4 driving 28.5 fF, some 40 ps late.

Fix
---

In ``flow/top/cts.tcl``:

* The tree's skew bound is 20 ps (``TOP_CTS_MAX_SKEW``), so that the tree
  keeps the port registers with the rest. The builder keeps 47 ps back for
  routing and reports a tree skew of 53 ps against 69 ps before.
* Once the tree is built, each ungated port register whose estimated
  arrival lies more than 10 ps after the mean (``TOP_PORT_OFFSET``) is
  moved, with the others of its leaf, to a BUFx4 of its own beside them.
  That buffer is fed from the net one or two levels ahead of the leaf,
  whichever is foretold nearer the mean (``TOP_PORT_STAGE`` of 30 ps for
  the new stage). Seven registers in four groups moved.

An earlier form of the second step moved each late register to the
nearest leaf near the mean (a first try of top-09, not recorded as a run). It found such a leaf
230 um away or none within 50 um, and was replaced.

Result
------

Worst port register against the mean (ps), routed and extracted:

======  ======  ======  ======  ======
corner  top-06  top-08  top-09  top-11
======  ======  ======  ======  ======
SS      +42.2   +34.4   +30.1   +32.6
TT      +25.4   -       -       +19.8
FF      +20.3   +18.1   +13.7   +14.6
======  ======  ======  ======  ======

On top-11 (SS): quad +3.2 mean and +10.2 max, fill +6.3 max, pm +8.2 max.
The two reset synchronizer registers, which took a buffer of their own fed
one level ahead, stay the latest at +32.6 ps. The margin to the limit
grew from 1.0 to 11.8 ps by this report; sign-off's own figure is in the
final run.

Not done
--------

Feeding the reset synchronizer two levels ahead was not chosen by the
foretold arrivals, which the flow log does not print for the choice it
rejects. The quad port's registers behind their clock gate
were not moved; they lie within 10.2 ps of the mean.
