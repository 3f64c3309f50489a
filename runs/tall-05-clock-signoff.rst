Run tall-05: the port registers' clock and the first sign-off
=============================================================

Run tall-04 left the ``clk`` port registers of the flow's own placement
(e1) 61.1 ps apart at SS in the flow's report, against the aim of 34.4 ps,
and its hold at FF at +4.1 ps. Each attempt below was aimed at a cause read
from the reports, and judged on the same placements.

=============================================  ==============================  ==========================
attempt and cause                              result                          kept
=============================================  ==============================  ==========================
port window 10 ps instead of 15: the routed    no change on e1: the clock      no
clock step read the quad input's registers at  step moves single registers,
+12 ps, inside its window                      and the late group stays
tree skew limit 60 ps instead of 20: the       e1: port registers 53.3 ps      no
tree builder reported that its reserve of      apart, hold +8.6 ps
about 50 ps took up the limit of 20
clone clock gates while the tree is built:     every figure unchanged on e1    no
the quad input's 919 registers hang on one     to e3
gate in a column 11 um wide
a late gated branch takes its gate's clock     e1: 41.6 ps apart, spread       yes
one or two buffers nearer the root             52.3 ps instead of 72.8; e3:    (``TOP_GATES_UP``)
(``TOP_GATES_UP``): on e1 the quad input's     37.9 ps
branch came +30 ps late and no leaf within
reach made it up
west column 16 um instead of 12: the tree's    seed 2 met every aim; seed 1    no (the die grows 4.3 um
first buffer behind the quad input's gate      fell to -24.5 ps of setup       and the swing stays)
stood 37 um away across raw 0, where the       (the fill parser's registers
column had no room                             68 ps early), seed 3 to -3.0
                                               ps of hold
=============================================  ==============================  ==========================

First sign-off
--------------

``make signoff-top OUTLINE=tall`` on e1 (commit e34f3dd) gave SIGNOFF FAIL
with 25 checks passed. Power was 143.04 mW at TT and the sign-off's port
skew 40.1 ps, within its bar of 44.4 ps. The failures and their fixes
(34621cf, and 015fe79 for the placement check):

* ``ir``: 2.95% drop on ``VSS`` at ``u_tile6`` (20.6 mV), against 2.5% for
  the top. The bump field, centred as in ``nzt_top``, put a ``VDD`` column
  over the west tiles' centres and the nearest ``VSS`` column 24 um away.
  With the first ``VDD`` column at 19 um, a ``VDD`` and a ``VSS`` column
  flank each tile column, and the same layout reads 2.30% on ``VDD`` and
  2.02% on ``VSS`` (``signoff run --only power,ir``).
* ``clocks``: 64.1 ps of clock slew at TT on 34 ``apb_pclk`` pins, against
  60 ps. Their leaf buffer had been legalized 75 um away into a row channel,
  since the rows above the 40 um APB region were cut. The region is now 55
  um tall.
* ``placement``: the sign-off's placement check stopped with a range error
  and no verdict. Adding a row at every height of the core that had none
  made the same check pass on the same layout, so the cut rows beside the
  tiles are the cause. Rows of one site made before the grid were removed
  by it as slivers that no strap reaches (PDN-0253), and a sign-off of
  34621cf stopped the same way; 015fe79 makes them after the grid, under a
  tile or, in a tile's halo, under a placement blockage, since a filler
  there had no rails and the grid's connectivity check failed.
* ``levels``: the tile's sign-off report in the working folder predates the
  RTL of release 2.0. A release run signs off the tile first.
* ``record``: ``runs/signoff.csv`` had no row for the level yet.

Not run: the own checks and the hand-off on e1.
