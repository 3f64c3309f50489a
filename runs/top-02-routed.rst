Top run 02: clock tree to GDS
=============================

The placed top of run 01 was taken through the clock tree, the repairs,
global and detailed routing, fill and the GDS merge with ``make route-top``
on eight cores, and timed on extracted wires with ``make
report-routed-top`` (commit dfa0a16). The whole flow from the placed
database takes about a minute.

Clock tree
----------

The tree is built in the hook ``flow/top/cts.tcl`` with the SRAM clock pins
taken off the clock net. The builder balances the tiles' clock pins through
the insertion delay in the tile's Liberty view (172.5 ps at SS). Each SRAM
then gets a BUFx4 of its own beside its clock pin, fed from the net two
levels ahead of the nearest register leaf. On the first try the SRAM pins
were hung on a leaf net 60 um away, and three SRAMs on one leaf reached 558
ps with a 250 ps slew.

=============================  ===========  ===========  ===========
insertion from ``clk``, ps     SS           TT           FF
=============================  ===========  ===========  ===========
top flops                      403.4-480.5  290.6-346.9  227.4-278.5
tiles' flops                   398.0-413.0  290.7-305.2  230.2-245.1
SRAM clock pins                439.5-460.2  318.1-331.2  250.3-258.5
spread over all                82.5         56.4         51.1
=============================  ===========  ===========  ===========

A tile's flops are taken at its clock pin plus the tile's own tree (172.5,
126.0 and 99.4 ps), so the top's tree reaches the tile clock pins at about
230 ps at SS. The tree holds 292 buffers on ``clk`` and 6 on ``apb_pclk``.

Repairs
-------

Setup is repaired first at SS. The kit's LVT delay cells (HB1 to HB4),
which the platform bars with its other weak cells, are then freed for the
hold repair alone. Each fill data bit that reaches four or five SRAM data
pins gets one HB4 and a BUFx4 ahead of that fan-out, 377 pairs in all. The
hold repair then added 5,230 cells, most of them in the scan hops. Ports
that meet logic, 59 of them, get a buffer beside that logic after
placement.

The repairs that the flow runs after global route were skipped. On the
first try they buffered 25,511 of 34,021 nets with 35,555 cells, for edges
and wire lengths that no limit asks for, and the route then overflowed
82,054 tracks:

::

    [INFO RSZ-0037] Found 13499 long wires.
    [INFO RSZ-9972] Found 9411 net(s) into or over blocks that need sharper edges.
    final |     +6.7% |   24278 |   35555 |         25511 |         0

Sign-off's electrical check had found 32 pins over the 320 ps limit, 26 of
them behind weak HB4 cells that drove the SRAM pins directly; each of those
now drives a BUFx4. A design repair with 15% of each slew limit in hand
before routing still left one pin over and was dropped, and the remaining
slews are mended by the ECO below.

ECO after detailed routing
--------------------------

With those changes sign-off's timing group still failed on the routed top:

::

    fail hold/func/FF: -0.001576 ns (at least 0), u_quad_input.stage_data[591]$_DFF_P_/QN to u_quad_hold.hold_data[591]$_DFF_P_/D; 12 of 16991 endpoints miss, by 0.008014 ns in all
    fail slew/func/SS: 1 pins over; worst rebuffer601/A 0.3429 ns (at most 0.32)

The flow's own reports had read neither, because its extraction reaches
timing only with ``-for_timing``. The net into ``rebuffer601/A`` runs 203
um along the strip from a BUFx16f, and no driver size mends that. The hook
``flow/top/eco.tcl`` now runs right after detailed routing: it extracts the
routed wires for timing, puts a repeater halfway on each long net above 85%
of the slew limit and a stronger driver on the short ones (18 nets), repairs
hold with a 5 ps margin (1,409 cells), and routes the changed nets again
under incremental global route. A design repair in its place buffered 281
routed nets for length, and setup fell to -333.5 ps.

Results
-------

==========================  =======================
figure                      value
==========================  =======================
setup, func, SS             +24.3 ps
hold, func, SS / TT / FF    +33.4 / +18.1 / +9.3 ps
setup, shift, SS            +315.4 ps
global route overflow       378 tracks on 362 edges
router violations           0
wire                        949,188 um on M2 to M7
cells (no taps, no fill)    32,637, 4,584.6 um2
delay cells                 6,944
==========================  =======================

What is open
------------

The global route after the tree leaves 378 tracks over the adjusted
capacity, most in a line one gcell wide at x = 143 to 144 um across the
strip, beside an M5 strap of the top grid, where the cut of horizontal
wires across the strip is fullest. All of them have free tracks by the
router's count (GRT-9010), and detailed routing ended with no violation, but
the rule of no overflow before detailed routing was not met. The routed
figures are those of the flow's own extraction, not sign-off's.

The picture is ``top-routed.png``.
