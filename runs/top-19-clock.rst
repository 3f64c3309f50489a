top-19: the top's clock on its routed wires
===========================================

Release 1.2 lost top setup (+51.7 ps against release 1.1's +79.2 ps) and
port skew (40.8 ps of 44.4 ps) because the tree clocked the quad and fill
port registers early, and the early-register step of run s16 (top-18) found
nothing to move in the tree stage's estimates. This record traces the
tree's estimated arrivals against the routed ones, names the mechanism,
and gives the fix of release 1.3 with the layouts that each figure stands on.

The trace is ``make clock-trace-top``. It times every pin of the ``clk`` tree
twice, on the tree stage's database with the flow's estimates and on the
routed top with its extracted SPEF, both at SS (``flow/top/clock_trace.tcl``),
and ``scripts/clock_trace.py`` sets them side by side by leaf group, by
stage of the tree and by wire capacitance. Offsets count from the mean
arrival of the top's registers, as the port budgets do.

First run: release 1.3's RTL on the flow of release 1.2
-------------------------------------------------------

Run base1 (commit 336aa01) laid out the folded RTL with the flow of release
1.2 unchanged: SIGNOFF's slack and clocks checks read setup +86.6 ps, hold
+7.1 ps and port skew 37.4 ps (``u_fill_parser.stage_valid_q``, late), and the
own checks read a skew of 91.2 ps through both levels and flat hold +1.6 ps.

===================  =====  ==========  ==========  ===========
leaf group           sinks  offset,     offset,     routed less
                            estimated   routed      estimated
===================  =====  ==========  ==========  ===========
SRAM feeds           7      +17.0       +8.8        -18.3
fill parser          277    -9.6        -16.0       -16.4
spare flops          57     +4.4        -1.1        -15.5
broadcast            2105   +19.1       +15.2       -13.9
arbiter              8      -2.2        -2.7        -10.6
quad input           921    -25.1       -23.2       -8.1
quad hold            920    -12.1       -10.0       -8.0
tile clock pins      8      -183.7      -179.3      -5.6
APB and registers    476    -16.9       -9.8        -3.0
gather               271    +20.1       +28.8       -1.3
output queue         82     -11.5       -1.6        -0.1
===================  =====  ==========  ==========  ===========

The mean of the registers falls from 442.1 ps estimated to 432.0 ps routed,
and the groups fall by 0 to 18 ps, so each group's offset moves by up to
10 ps in either direction. The scan-port registers are the first and last
registers of each chain and are counted in their modules' groups here.

The mechanism
-------------

The trace rules out three of the candidates:

* Repairs after the tree: no tree cell was resized, moved or added between
  the tree stage and the routed top.
* Wire capacitance: the extracted capacitance of the clock nets is 0.92 to
  1.04 of the estimate on M4 to M7 and on the leaves; M2 and M3 carry under
  2 fF of it.
* Lengths and detours: the differences are spread over the stages of the
  trunks, 1.1 to 1.3 ps a stage on M6 and M7 in base1 and 1.0 to 1.4 ps in
  release 1.2's layout, and are not found on a few long nets.

What remains is the resistance with which the estimates price the trunks.
The flow's estimates use the platform's layer values (``set_layer_rc``),
and the router puts the trunks on M6 and M7 (2,974 and 1,577 um in base1),
whose extraction reads each stage faster. The groups at the end of the
longest branches (fill parser and SRAM feeds, ten levels) lose most. On
release 1.2's layout (run full-11) the same trace reads 22.4 ps for the fill
parser and 22.1 ps for the quad input, against 9.3 ps for the broadcast,
which is the west branch that run top-18 saw 25 to 32 ps faster.

Timed again with the platform's extraction rules given to the estimator
(``set_extraction_rules_file``), the same routed layout of release 1.2 reads
the M7 stages within 0.1 ps of extraction on average and the M6 stages within
0.6 ps. The fill parser and quad input groups then sit within 1.5 ps of
their routed arrival, while the broadcast, gather and quad hold still come
8 to 9 ps later than estimated, on a few M6 trunk stages of 100 to 200 um.

Attempts
--------

The attempts were laid out on up to three placements, the flow's own and
two drawn with ``GLOBAL_PLACEMENT_ARGS=-random_seed 2`` and ``3``, since
small changes of the clock move the repairs by 10 to 20 ps; the last column
gives each run's placement, and every figure stands on the one layout of its
row. Setup and hold are the
flow's routed report at SS and FF, port skew the worst port register's
offset there, skew and flat timing the own checks; where sign-off ran, its
figure is given. The delay cells are the top's; each tile adds 205.

==========  ====================================  ==========  =====  ======  ======  ==========  =====
run         change                                setup /     port   skew,   delay   flat setup  seed
                                                  hold, ps    ps     ps      cells   / hold
==========  ====================================  ==========  =====  ======  ======  ==========  =====
base1       release 1.2's flow                    +81.4 /     +35.3  91.2    5,367   +65.8 /     1
                                                  +7.2                               +1.6
v0s2        release 1.2's flow                    +36.0 /     +30.1  55.8    5,710   +35.6 /     2
                                                  +7.8                               +7.8
v0s3        release 1.2's flow                    +37.1 /     +46.2  86.9    6,183   +30.6 /     3
                                                  +7.4                               +7.4
fc          estimates foretell extraction from    +37.6 /     +38.0  102.6   4,824   +37.6 /     1
            the tree stage on (TOP_FORECAST=cts)  +7.3                               +7.3
v1s2        the same                              +64.8 /     +34.1  --      6,102   --          2
                                                  +7.5
v1s3        the same                              +50.2 /     +56.4  82.2    6,868   +50.2 /     3
                                                  +7.8                               +7.8
v2s1        estimates foretell extraction in      +47.8 /     +29.0  91.0    5,464   +47.4 /     1
            every stage (TOP_FORECAST=all)        +6.5                               +7.3
v2s2        the same                              -14.8 /     -49.4  82.7    7,071   +4.2 /      2
                                                  +7.1                               +7.1
cn1         routed ECO: port registers within     +86.5 /     -29.4  91.3    5,364   +65.8 /     1
            25 ps, setup sized to +85 ps          +7.2                               +1.6
cn2         the same                              +68.0 /     +32.0  60.0    5,623   +65.8 /     2
                                                  +7.3                               +5.0
cc1         cn1 with TOP_FORECAST=cts             +86.3 /     +41.0  108.0   4,878   +65.8 /     1
                                                  +7.3                               +7.3
g1          cn1, gather's data gate to +15 ps     +86.5 /     -28.6  68.7    5,294   +65.8 /     1
                                                  +7.2                               +2.5
g3          the same                              +63.9 /     +28.6  86.7    6,373   +59.0 /     3
                                                  +7.3                               +7.3
h1          g1, tile flops to the mean            +85.2 /     -28.6  59.5    5,291   +65.8 /     1
                                                  +7.2                               +7.0
h2          the same                              +68.0 /     +32.0  60.0    5,628   +65.7 /     2
                                                  +7.3                               +7.3
h3          the same                              +63.9 /     +28.6  86.7    6,373   +59.0 /     3
                                                  +7.3                               +7.3
j2          h2 with repeaters allowed in the      +33.1 /     +32.1  --      5,624   +35.1 /     2
            routed setup repair                   -5.7                               -5.8
j3          h3, the gather's buffers passed by    +68.3 /     +29.6  57.0    6,567   +62.1 /     3
                                                  +7.3                               +7.3
k1          h1 with no hold repair after the      +86.5 /     -24.9  61.8    5,940   +65.8 /     1
            tree, all of it on routed wires       +2.7                               +2.1
m1          release 1.3's flow (commit 6d91471):  +85.2 /     -28.6  59.5    5,291   +65.8 /     1
            h1 with passing by allowed; sign-off  +7.2                               +7.0
            +89.4 / +6.4, port skew 28.7 ps
n1          m1 with a buffer for each input port  +85.2 /     -28.7  59.5    5,288   +65.8 /     1
            that still meets a register or tile   +7.2                               +7.0
            pin (commit 6b1a963)
m2          the same as m1                        +68.0 /     +32.0  60.0    5,628   +65.7 /     2
                                                  +7.3                               +7.3
m3          the same as m1                        +68.3 /     +29.6  57.0    6,567   +62.1 /     3
                                                  +7.3                               +7.3
p2          n1 on release 1.2's pins (commit      +89.2 /     -43.0  78.7    4,494   +65.8 /     1
            1d29c26)                              +7.5                               +3.1
q1          p2, early port registers with no      +88.6 /     -15.1  78.7    5,254   +65.8 /     1
            later leaf get a buffer, tiles' flat  +7.5                               +7.5
            insertion, hold repair from the mean
            of both levels (commit 845ae6b);
            sign-off +92.0 / +7.3
q2          the same as q1                        +72.2 /     -13.6  57.3    6,193   +36.5 /     2
                                                  +8.5                               +8.5
q3          the same as q1                        +84.2 /     +22.0  51.6    5,977   +65.8 /     3
                                                  +7.3                               +7.3
==========  ====================================  ==========  =====  ======  ======  ==========  =====

Sign-off's electrical check failed m1 on four scan inputs
(``scan_in[15]``, ``[16]``, ``[17]`` and ``[19]``) that met the tiles' scan
pins with no buffer between, since none needed a hold cell. Run n1 adds a
buffer beside each input pin that still meets a register or a tile pin once
the routed hold repair has run (seven scan inputs). Its record run, full-13,
passed sign-off, but its hand-off showed that 1,049 of the 1,350 signal pins
had moved along their edges, since the pin placer follows a first placement
of the changed netlist and the scan stitch moves the top's scan ports under
its chains. Release 1.3 keeps release 1.2's pins: ``flow/top/pins.tcl``
places every signal pin from ``flow/top/pin_places.txt``, which
``scripts/top_pin_places.py`` writes from release 1.2's routed top, and the
scan stitch leaves those pins in place (run p2). On that placement the
output queue's port registers stood 43 ps early with no later leaf in reach,
and the tiles' flops 5 to 17 ps early, which took flat hold to +3.1 ps. Run
q1 gives such registers a buffer ahead of their clock pins, counts the tiles'
insertion as flat timing reads it (160.5 ps in run full-13, where the tile
alone reads 165.8 ps), and has the hold repair time the clk inputs from the
mean of both levels; q1 is the layout of release 1.3, built again by run
full-14.

On the other two placements (q2 and q3, not signed off) release 1.3's flow
read top setup of +72.2 and +84.2 ps, port registers within 13.6 and 22.0 ps
of the mean, skew of 57.3 and 51.6 ps and flat hold of +8.5 and +7.3 ps, but
6,193 and 5,977 delay cells at the top, over the aim with the tiles' 1,640,
and on q2 flat setup of +36.5 ps from a tile's ``out_valid`` into the
gather's gate, through the AND tree of the eight tiles that only flat timing
sees; the step had left that gate in place. Runs m1 to m3, before the
pins were fixed, give top setup of +85.2,
+68.0 and +68.3 ps in the flow's report, port skew of 28.6 to 32.0 ps, skew
of 57.0 to 60.0 ps and flat hold of +7.0 to +7.3 ps; the second and third
placements stay about 1 ps under the setup aim, on the output ``fill_ready``
(m2), whose arbiter register lies 22.8 ps after the mean with no earlier leaf
in reach, and on the fill port's inputs (m3), which carry four delay cells
each.

Estimates that foretell extraction fix the estimate of the west branch, as
the trace of run fc shows: the quad input, fill parser, broadcast and quad
hold groups sit within 2.5 ps of their routed arrival, where release 1.2's
flow left them 8 to 16 ps off. They did not fix the routed clock. The
tree that the builder made on them spread wider (107.6 ps and 113.8 ps at
the top on the flow's placement, against 93.6 ps), the APB, output queue and
gather groups came 15 to 19 ps later than foretold, and setup fell on the
register file's counters (+37.6 ps), whose capture flops the new tree clocked
56 ps before their launch flops. Over five layouts they gave no better
routed figure than the flow without them, and are not used
(``TOP_FORECAST`` stays ``none``).

The fix of release 1.3 therefore takes the latency from the routed clock.
The ECO after detailed routing (``flow/top/eco.tcl``) first extracts the
routed top and, in ``flow/top/port_leaves.tcl``:

* moves each port register more than 25 ps from the mean to the leaf of its
  own gate within 25 um whose registers lie nearest the mean, or moves its
  clock gate where that clocks a few registers only, or the gate of a whole
  group that lies off the mean together;
* brings the gather's data gate, which is delayed by two buffers on purpose,
  to +15 ps from the mean, by another leaf or by passing by one or both
  buffers;
* brings each tile's flops, at its clock pin's arrival plus the tile's mean
  insertion (160.5 ps at SS in flat timing), to the mean, by another leaf or,
  for a tile more than 15 ps early, a buffer ahead of the pin (about 30 ps).
  The tree balances the pins with the tile model's latest insertion instead,
  and in base1 left the tiles' flops 5 to 30 ps early, which put the mean of
  both levels 13 ps under that of the top and took flat hold at the quad
  inputs to +1.6 ps;
* gives early port registers with no later leaf in reach a buffer ahead of
  their clock pins, one for each leaf's group;
* and, for the hold repair that follows, times the clk inputs from the mean
  of both levels, as flat timing does, by the tiles' share of it.

Setup is then repaired on the routed wires to an aim of +85 ps by sizing
and threshold swaps alone, and hold as before. Where repeaters were allowed
too, the repair of run j2 ended 138 ps worse and was taken back whole.

On release 1.3's layout (q1) the trace reads as below. The step passed by
the first of the gather's two delay buffers, moved one tile's clock pin and
one port register to other leaves, and put buffers ahead of two tiles' pins
and of two early groups of port registers (six of the output queue at
-43.3 ps and one of the tile rows' reset at -29.6 ps); the hold repair timed
the clk inputs 7.9 ps earlier, the tiles' share of the mean of both levels.

===================  ==============  ==============  ===========
leaf group           offset,         offset,         routed less
                     estimated       routed          estimated
===================  ==============  ==============  ===========
gather               +27.6           +17.7           -26.9
SRAM feeds           +8.5            +1.1            -24.5
fill parser          +0.9            -1.8            -19.7
broadcast            +2.0            +0.6            -18.4
APB and registers    -28.7           -28.8           -17.1
arbiter              +2.8            +4.3            -15.5
quad input           +6.4            +8.9            -14.5
output queue         -17.6           -14.0           -13.4
quad hold            -3.2            +1.0            -12.8
tile clock pins,     -10.5           -4.1            -10.7
plus 160.5 ps
===================  ==============  ==============  ===========

The estimate still misses the routed groups by 11 to 27 ps, the mechanism
that the trace names. The step leaves the groups' means alone and sets the
registers that the budgets and limits judge: the worst port register lies
15.1 ps from the mean in the flow's report (43.3 ps before the step, run p2),
the gather's data registers +17.7 ps on average, and flat hold at the quad
inputs is +7.5 ps. The skew through both levels is 78.7 ps, from an APB
counter at 309.9 ps to a gather register at 388.6 ps.

Delay cells
-----------

The table counts the top's delay cells by the endpoint group that they
serve and by the hold requirement behind it (``flow/top/delay_cells.tcl``,
``scripts/delay_table.py``). Release 1.2 is run full-11 (the layout of
full-09).

=========================================  =======  =====  =====  =====  =====  =====  =====
endpoint group, requirement                release  base1  v0s2   v0s3   fc     g1     q1
                                           1.2
=========================================  =======  =====  =====  =====  =====  =====  =====
quad input registers, input port           2,699    1,835  2,602  2,315  1,697  1,865  2,451
broadcast registers, skew between          886      1,668  1,397  1,564  1,263  1,643  1,321
registers
quad hold registers, skew between          1,242    225    167    246    535    194    9
registers
fill parser registers, input port          960      615    526    935    522    599    789
SRAM inputs, SRAM input hold               847      791    724    770    519    778    488
gather registers, skew between registers   66       96     68     90     96     75     78
all others                                 243      137    226    263    192    140    118
top                                        6,943    5,367  5,710  6,183  4,824  5,294  5,254
=========================================  =======  =====  =====  =====  =====  =====  =====

The same counts for every layout of this record, by the six largest
groups, are in ``top-19-delay-cells.tsv``, written by ``scripts/delay_table.py
--rows=6`` from the reports of ``flow/top/delay_cells.tcl``; release 1.3's
layout is q1.

The swing of over 1,000 cells is the quad input registers' hold at the
quad port, whose minimum delay is 0 from the mean arrival, together with
the skew from the quad input and quad hold registers into the broadcast.
Each of the 920 quad bits needs as much delay at FF as its register's clock
lies after the mean, plus the hold time, uncertainty and margin, so every
10 ps of the quad input group's offset is worth some 1,000 cells. The hold
repair runs after the tree, on the tree stage's estimates, and its cells
stay after routing moves the clock: release 1.2's quad input group was
estimated at -9.4 ps and routed at -19.5 ps, and carries 2,699 cells, where
base1's was estimated at -25.1 ps and carries 1,835. The cause is in the
flow where the hold repair reads an estimated clock.

Three attempts at that cause did not remove the swing. Estimates that
foretell extraction (fc, v1s2, v1s3) moved the counts by -543 to +685 cells
against the same placements without them. Hold repair on the routed wires
alone (k1) put in 5,940 cells where the repair after the tree had put in
5,291, and left hold at +2.7 ps after its one round. Taking out on the
routed wires the cells with more than 32 ps of hold slack (1,700 of 2,657
named hold cells in base1, tried in a session of its own) made the repair
put 2,820 back, 6,532 in all. The count therefore still follows the
placement. On the release layout it is under the aim; the README lists the
swing as open.

What failed or went unchecked
-----------------------------

* The clock step works on the placements seen here: on the third placement
  (h3, j3) flat setup stays under the aim (+59.0 and +62.1 ps), the delay
  cells over it (6,373 and 6,567 at the top), and in h3 the skew (86.7 ps).
  The release layout is the flow's own placement.
* A whole group off the mean, such as the quad input group at +21.7 ps in
  v0s2, can move only where a leaf of its root lies within reach; in v0s2
  none did, and port skew stayed at +32.0 ps.
* The flow's routed report reads port skew and setup within a few ps of
  sign-off's; only the runs named in the README were signed off.
