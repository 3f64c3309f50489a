Own sign-off checks
===================

Notornis-ZT is signed off level by level. The tile and the top each pass the
``signoff`` command on their own, and the top sees the tile only through its
abstract views. The checks below judge what that leaves out, which is timing,
clock insertion and static drop across both levels, the SLVT share,
utilization against the floorplan targets, four-state behaviour from reset
and the scan chains of the whole block. ``make own-checks`` runs each target
to its end, the failing inputs included, and lists the verdicts. The scripts
are in ``scripts/own/``, the four-state testbench in ``tb/xcheck/``, the
targets in ``signoff/own.mk`` and the results under ``build/own/``.

A check passes only on complete input. A missing file, a session that stops,
a report line that cannot be read or a figure that is absent fails it, and
so does a result that rests on estimated wires or ideal clocks.

Inputs
------

Each target takes the top's most advanced layout. The database is the first
that exists of ``build/top/final/nzt_top.odb``, ``6_final.odb``,
``5_route.odb``, ``4_cts.odb`` and ``3_place.odb`` in the top's flow
results, and the top's netlist and DEF are written from it. The top's
extracted SPEF is ``build/top/final/nzt_top_CORNER.spef`` or the top
sign-off's ``parasitics/CORNER.spef``. A routed top without either is
extracted here, and a top that is not routed yet is given wires estimated
from its placement. Each input can be set on the make command line
(``OWN_TOP_DB``, ``OWN_TOP_DEF``, ``OWN_TOP_SPEF_SS`` and so on). The tile is
always the routed one in ``build/tile/final/``, with its SPEF of each
corner.

========================  ==================================================
target                    checks
========================  ==================================================
``own-flat-timing``       setup at SS and hold at FF, func and shift, both
                          levels flat
``own-clock-insertion``   insertion and skew from the top's ``clk`` pin at
                          SS, TT and FF
``own-slvt``              SLVT share of the cells, per level and for the
                          block
``own-ir-sum``            the top's drop at the tile pins plus the tile's
                          own, per rail
``own-utilization``       cells, taps and macros over the core, per level
``own-xcheck``            four-state run of the RTL from unknown state
``own-scan-flush``        a pattern shifted through every chain at the
                          top's ports
``own-bad-inputs``        every check above on an input it must fail on
========================  ==================================================

Flat timing
-----------

``flat_prepare.tcl`` writes the top's netlist from its database, without
taps and fill, and ``nzt_top_estimate.spef`` from the placement, with the
layer values of the top's flow. ``flat_timing.tcl`` then links that netlist
over the tile's routed netlist, reads the tile's SPEF once for each of ``u_tile0`` to
``u_tile7`` (``read_spef -path``) and the top's SPEF at the top, and reads the
top's func or shift constraints, which carry the 5% derates. Clocks are
propagated, and the port budgets count from the tree's mean arrival as at
sign-off. One session is run for each mode at SS and at FF.

``flat_verdict.py`` judges setup at SS and hold at FF and fails on any
negative slack. Besides the worst slack overall it reports three groups:

=============  ===============================  ==============================
group          from                             to
=============  ===============================  ==============================
broadcast      registers of ``u_broadcast``     T0 registers (``t0_*``) of
               (stage R)                        every tile
stall          ``u_arbiter.stall_*``, the five  ``ENA`` of all 99 clock gates,
               copies of ``stall_q``            top and tiles; also any
                                                endpoint
readies        any start                        ``D`` of the ``quad_ready``
                                                and ``fill_ready`` registers
=============  ===============================  ==============================

Until the top has a clock tree its clock net is a single unbuffered wire,
which gives several nanoseconds of false skew. Both levels are then timed
with ideal clocks. With ideal clocks or estimated top wires the verdict is
``ESTIMATE``, which exits as a failure.

Clock insertion
---------------

``clock_insertion.tcl`` takes every flop and SRAM clock pin reached by
``clk`` (clock gates are part of the tree and are not counted) and reads its
arrival midway between early and late, as the port budgets do. Insertion is
the latest arrival and skew the spread between the earliest and the latest
over all sinks, which is stricter than the skew between launch and capture
pairs. The specification's limits of 595 ps and 100 ps are judged at SS, and
TT and FF are reported. While the top has no tree the tile is measured alone
from its own ``clk`` pin, and the check fails for the missing top part. The
flat measurement was tried on a tree built from the placed top for that
purpose only, and read all 18,344 sinks (13,272 tile flops, 7 SRAMs and the
top's flops).

SLVT share and utilization
--------------------------

Both read the DEFs and the LEFs. The SLVT share counts standard cells whose
master ends in ``_ASAP7_75t_SL``, leaving out taps, fill and macros, for the
tile, the top and the block (eight tiles and the top). The limit is 25% at
each.

Utilization counts cells, taps and macros over the core, the box of the
rows, as the sign-off's placement check does. It reproduces that check's
69.03% for the routed tile. The bands held are:

=====  ======  =============================================================
level  band    reason
=====  ======  =============================================================
tile   53-75%  The core is sized for 58% of the scan-swapped cell area, and
               ``check-tile`` holds the placed tile within 5 points of it.
               The tree, hold repair and routing may add up to 17 points.
top    0-70%   The specification sets no figure for the top, and its die
               is set by the tile array, the SRAM row and the quad pins.
               Tiles and SRAMs alone fill half of the core, and 70% leaves
               room for the tree and the hold buffers at the SRAMs.
=====  ======  =============================================================

Summed static drop
------------------

``ir_sum.py`` reads the sign-off's ``ir/NET.voltage.csv`` of both levels and
the supply voltage from ``ir/VDD.log``. The tile's own drop is its worst
node on each rail. The top's part is the worst drop over the rows of the
eight tile instances, matched by their whole names (``u_tile0`` to
``u_tile7``), since tie cells placed beside a tile are named after it. The
two parts therefore add up at the tile's pins. The sum of each rail is held
to 3% of the supply, which is 0.7 V at the typical corner in both runs. The
top's folder is taken from the newest run that wrote one, a whole sign-off
or one with its own output folder. A level's drop is used only if its run's
``report.json`` records the same DEF as the one in hand, and a rail that only
one level reports fails. The per-level shares of 0.5% and 2.5% are judged
by the sign-off itself.

Four-state simulation
---------------------

``tb/xcheck/xcheck_tb.sv`` runs ``nzt_top`` from its RTL, with the SRAM and
cell models of ``sim/models/``, in the simulator's default four-state mode,
so every register and memory starts unknown. The testbench first confirms
that the control outputs are unknown before reset. It then holds ``rst_n``
and ``apb_presetn`` low for 32 ``clk`` cycles and releases them. From the
third edge of each clock in reset on, ``quad_ready``, ``fill_ready`` and
``pm_valid`` must be known at every ``clk`` edge and low while in reset.
``apb_pready`` and ``apb_pslverr`` must be known at every ``apb_pclk`` edge,
and ``apb_pready`` low while in reset. After
reset, quads with random data, fill packets with some bad headers, a
receiver that drops ``pm_ready`` in 30% of cycles and APB reads and writes
run for 20,000 cycles. Three simulator seeds are run.

Note that RTL four-state simulation is optimistic in ``if`` and ``case``
conditions: an unknown condition takes the ``else`` branch. A register left
out of reset whose value only steers such a branch is therefore not seen.
With ``quad_owed_q`` of the arbiter left out of reset the check still
passed, while ``second_valid_q`` of the output queue, which reaches
``pm_valid`` through plain logic, failed it.

Scan flush
----------

``scripts/own/scan_flush_top_tb.sv`` simulates the top's netlist over eight
copies of the tile's routed netlist with the kit's cell models and the SRAM
models, ``scan_en`` high and both clocks in phase at 100 MHz. A
pseudo-random pattern enters each ``scan_in`` port (21 since the fourth
``clk`` chain was added on port 20), and each
``scan_out`` must repeat it after as many clocks as its chain has flops,
inverted where that count is odd. The lengths come from the top's chain
listing (chains 0 to 3) and the tile's (chains 4 to 19, two a tile), so a
listing that does not match the netlist fails. A chain longer than the
specification's 1,500 flops also fails.

Results
-------

============  ========  ===================================================
run           commit    inputs
============  ========  ===================================================
own-01        f103208   top placed with three ``clk`` chains
own-02        22a244f   top placed with four ``clk`` chains
own-03        43b1f07   top after its clock tree and repairs
                        (``4_cts.odb``), top wires estimated from placement
own-04        000bad5   routed top of commit 77b38a2, with its SPEF of each
                        corner
own-05        b23af55   routed top of run top-02 (commit dfa0a16), with its
                        SPEF of each corner
own-06        64376f9   the same layout, with the top's whole sign-off run
                        of it (``build/signoff/nzt_top``)
============  ========  ===================================================

Every run used the routed tile of run tile-05 and ``make own-checks``.

======================  ======  ======  ======  ======  ======  ======  =========================
check                   own-01  own-02  own-03  own-04  own-05  own-06  own-06 figures
======================  ======  ======  ======  ======  ======  ======  =========================
flat timing             FAIL    FAIL    ESTIM.  PASS    PASS    PASS    setup +40.5, hold +9.3 ps
clock insertion         FAIL    FAIL    ESTIM.  PASS    PASS    PASS    453.2 ps, skew 79.2 ps
SLVT share              PASS    PASS    PASS    PASS    PASS    PASS    block 2.28%
summed drop             FAIL    FAIL    FAIL    FAIL    FAIL    PASS    2.518% (VDD)
utilization             PASS    PASS    PASS    PASS    PASS    PASS    tile 69.03%, top 55.74%
four-state simulation   PASS    PASS    PASS    PASS    PASS    PASS    3 seeds, 20,000 cycles
scan flush              FAIL    PASS    PASS    PASS    PASS    PASS    21 chains, longest 1,266
======================  ======  ======  ======  ======  ======  ======  =========================

ESTIM. is the ``ESTIMATE`` verdict, which counts as a failure. In own-01
and own-02 the top had no tree, so flat timing used ideal clocks and the
insertion was measured on the tile alone. In own-05 the summed drop failed
because the only drop of the top then on disk came from an earlier layout.
Run own-06 differs from own-05 only in that drop, and every figure below
other than the drop is the same in both.

Timing of the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run own-05, both levels on extracted wires (ps):

====================  ===========  ==========  ===========  ==========
group                 func setup   func hold   shift setup  shift hold
====================  ===========  ==========  ===========  ==========
overall               +40.5        +9.3        +315.4       +9.3
broadcast             +40.5        +83.0       +9151.6      +83.0
inside the tiles      +68.0        +14.3       +9179.1      +14.3
stall, enables        +261.2       +32.1       +9372.3      +32.1
stall, any endpoint   +208.5       +28.0       +9319.7      +28.0
readies               +55.0        +32.7       +5611.1      +32.7
====================  ===========  ==========  ===========  ==========

The worst setup path is the broadcast from
``u_broadcast.tile_prim_plane[2]`` to ``u_tile7/t0_prim_plane[2]``, in the
far tile of the lower row. The worst hold path runs from
``u_gather.coverage_q[13]`` to ``u_apb_regs.u_reg_file.evaluated_q[13]`` in
the top. Inside the tiles flat timing reads +68.0 ps of setup and +14.3 ps
of hold, against +69.2 ps and +13.7 ps for the tile timed alone (run
tile-05).

On the broadcast path the bit reaches the tile's input buffer at
1,115.5 ps, and three hold buffers inside the tile add 63.7 ps before the T0
register:

::

     1    0.5   11.8   37.8 1115.5 ^ u_tile7/input479/Y (BUFx2_ASAP7_75t_L)
     1    0.5    8.9   19.4 1134.9 ^ u_tile7/hold3214/Y (BUFx2_ASAP7_75t_L)
     1    0.7    9.8   19.1 1154.0 ^ u_tile7/hold3215/Y (BUFx2_ASAP7_75t_L)
     1    0.6   11.2   25.2 1179.2 ^ u_tile7/hold3216/Y (BUFx4_ASAP7_75t_L)
                      362.5 1251.4   clock network delay (propagated)
                              40.5   slack (MET)

Those buffers answer the tile's minimum input delay of 0, while the
broadcast keeps at least 83.0 ps of hold slack in place at FF.

Across the runs (ps):

=============  ======  ======  ======  ======
figure         own-02  own-03  own-04  own-05
=============  ======  ======  ======  ======
setup          -15.9   +5.8    +15.9   +40.5
hold           -11.9   +13.1   +5.2    +9.3
broadcast      -15.9   +55.8   +34.7   +40.5
stall          +350.3  +289.4  +266.3  +261.2
=============  ======  ======  ======  ======

The same script run in sta on the inputs of own-04 (func, SS) read the
worst setup path and the paths inside the tiles within 0.1 ps, the stall
within 3 ps, and the broadcast and the readies 12 ps better (+46.7 ps
against +34.7 ps, +57.7 ps against +45.5 ps). On the placed top of own-01 it
read the broadcast 21 ps better. The place-and-route tool's figures are the
ones judged, and they are the more pessimistic on the top's long nets.

Insertion in the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run own-05, all 18,344 sinks of ``clk`` (ps):

======  =====  =====  =====  ======  ===========  ===========
corner  min    mean   max    spread  tile flops   SRAMs
======  =====  =====  =====  ======  ===========  ===========
SS      374.1  393.7  453.2  79.2    374.1-395.9  415.5-434.7
TT      273.1  289.2  325.5  52.4    273.1-292.5  300.7-312.9
FF      214.0  230.6  261.5  47.5    216.0-236.4  236.6-244.3
======  =====  =====  =====  ======  ===========  ===========

The latest sink at SS is ``u_broadcast.tile_valid`` and the earliest a T2
register of ``u_tile0``. The latest late arrival at SS is 480.5 ps. The tile
alone, from its own ``clk`` pin, reads 170.0 to 177.2 ps at SS, 123.8 to
130.0 ps at TT and 96.8 to 103.2 ps at FF. At SS own-03 read 363.3 to
435.2 ps before routing, and own-04 343.3 to 406.7 ps.

Other checks
~~~~~~~~~~~~

SLVT share:

======  ===========  =======  =====  ======
level   runs         cells    SLVT   share
======  ===========  =======  =====  ======
tile    all          16,824   372    2.21%
top     own-02       25,050   460    1.84%
top     own-03, 04   31,358   123    0.39%
top     own-05       32,637   832    2.55%
block   own-05       167,229  3,808  2.28%
======  ===========  =======  =====  ======

Utilization:

=============  ===========  =========  ========  ===========  ======
level          core, um2    cells      taps      macros       util
=============  ===========  =========  ========  ===========  ======
tile (routed)  3,360.4      2,300.7    18.9      0            69.03%
top, own-02    77,736.4     3,900.4    313.9     42,920.8     60.63%
top, own-05    85,641.8     4,584.6    229.1     42,920.8     55.74%
=============  ===========  =========  ========  ===========  ======

The top's core grew by 7,905 um2 between own-02 and own-03. The first form
of this check held the top to 55-70% and failed its placed DEF at 54.85%.
Because the top's die is set by the tile array, the SRAM row and the quad
pins, the lower bound was dropped.

Summed static drop of run own-06 at 0.7 V (mV):

=====  ==========================  ===========================  ============
rail   tile's own                  top at the tile pins         sum
=====  ==========================  ===========================  ============
VDD    2.08 (0.298%)               15.54 (2.220%, ``u_tile6``)  17.62 (2.518%)
VSS    2.01 (0.287%)               15.60 (2.229%, ``u_tile7``)  17.61 (2.516%)
=====  ==========================  ===========================  ============

The tile's worst nodes are leaf clock buffers near its north edge. The sum
is within the 3% limit, but the top's own worst drop in the same run is
23.0 mV (3.29%), above its share of 2.5%. That node is not at a tile pin,
and the sign-off judges the share. An earlier sign-off run of the top with
its own output folder (``build/signoff/top-layout``) had read an older
routed layout, and own-05 rightly refused its drop.

The four-state runs took 7,249, 7,298 and 7,357 quads, 7,663, 7,541 and
7,461 fill beats and 7,247, 7,288 and 7,352 masks, with every control output
known from the third edge in reset on.

Scan flush on the routed netlists of both levels, 255 bits compared on each
chain after it filled:

========  ========  ================  ================
chains    ports     own-01, flops     own-05, flops
========  ========  ================  ================
0 to 2    0 to 2    1,687 each, FAIL  1,266 each
3         3         76                76
4 to 19   4 to 19   830 and 829       830 and 829
20        20        none              1,263
========  ========  ================  ================

Failing inputs
--------------

``make own-bad-inputs`` runs each check on a bad input and passes only if
the check fails with the expected message. All cases failed as intended in
runs own-01 to own-06. Up to own-03 the insertion case was the placed top
without a tree, timed flat as if it had one, which read over 10 ns at SS.
That database does not outlive the top's next placement, so the case now
adds source latency to the constraints instead.

===================  ================================================  ===========================
check                bad input                                         seen
===================  ================================================  ===========================
SLVT share           every LVT cell of the tile turned SLVT            tile 100.00% FAIL
utilization          the tile's rows cut after the hundredth           tile 148.41% FAIL
summed drop          a top whose tile rows sit at 0.672 V              VDD sum 4.298% FAIL
summed drop          a voltage of ``n/a`` in the tile's CSV            read error, FAIL
summed drop          a run that read another DEF                       another layout, FAIL
flat timing          the func clock at 600 ps                          setup -243.2 ps FAIL
flat timing          a report without the stall figure                 missing figure, FAIL
clock insertion      500 ps of source latency on ``clk``               906.7 ps at SS, FAIL
four-state           ``second_valid_q`` left out of reset              ``pm_valid`` unknown, FAIL
scan flush           the first ``SI`` of the tile tied low             chains 4 to 18 even, FAIL
scan flush           the tile's listing one flop short                 chains 5 to 19 odd, FAIL
scan flush           the placed top of own-01                          chains 0 to 2 over 1,500
===================  ================================================  ===========================

Open items
----------

- The top's own static drop is 3.29%, above its 2.5% share, although the
  sum at the tile pins is within 3%.
- The tile's hold buffers on its T0 inputs cost 63.7 ps on the worst
  broadcast path, which flat hold timing shows to be unneeded in place.
- The four-state check does not see unknown values that only steer ``if``
  and ``case`` branches in the RTL.
- Flat timing is judged at SS for setup and FF for hold only, in one
  session a mode and corner, with the top's extraction of a single rule
  set for all corners, as the tile's is.
