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
results, and the DEF is ``build/top/final/nzt_top.def`` or else the placed
DEF. The top's extracted SPEF is ``build/top/final/nzt_top_CORNER.spef`` or
the top sign-off's ``parasitics/CORNER.spef``. Each can be set on the make
command line (``OWN_TOP_DB``, ``OWN_TOP_DEF``, ``OWN_TOP_SPEF_SS`` and so on).
The tile is always the routed one in ``build/tile/final/``, with its SPEF of
each corner.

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
layer values of the top's flow. The estimate stands in at any corner for
which the top has no extraction. ``flat_timing.tcl`` then links that netlist over the tile's
routed netlist, reads the tile's SPEF once for each of ``u_tile0`` to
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
top    55-70%  The specification sets no figure for the top. Tiles and
               SRAMs alone fill 55.2% of the core, and 70% leaves room for
               the tree and the hold buffers at the SRAMs.
=====  ======  =============================================================

Summed static drop
------------------

``ir_sum.py`` reads the sign-off's ``ir/NET.voltage.csv`` of both levels and
the supply voltage from ``ir/VDD.log``. The tile's own drop is its worst
node on each rail. The top's part is the worst drop over the rows that belong
to a tile instance, so the two add up at the tile's pins. The sum of each rail
is held to 3% of the supply, which is 0.7 V at the typical corner in both
runs. A rail that only one level reports fails. The per-level shares of 0.5%
and 2.5% are judged by the sign-off itself.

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

Run own-02 is ``make own-checks`` at commit 22a244f, on the top placed
with four ``clk`` chains (``3_place.odb``, no clock tree, no extraction) and
the routed tile of run tile-05. Run own-01, at commit f103208, had the
earlier placement with three ``clk`` chains.

======================  =======  =======  =================================================
check                   own-01   own-02   figures of own-02
======================  =======  =======  =================================================
flat timing             FAIL     FAIL     estimate only; broadcast setup -15.9 ps, hold
                                          -11.9 ps at FF into a raw-store SRAM
clock insertion         FAIL     FAIL     tile alone 170.0 to 177.2 ps at SS; top part
                                          missing
SLVT share              PASS     PASS     tile 2.21%, top 1.84%, block 2.15%
summed drop             FAIL     FAIL     tile 0.298% (VDD) and 0.287% (VSS); top part
                                          missing
utilization             PASS     PASS     tile 69.03%, top 60.63%
four-state simulation   PASS     PASS     three seeds of 20,000 cycles
scan flush              FAIL     PASS     all 21 chains shift, the longest 1,266 flops
======================  =======  =======  =================================================

Flat timing, estimated top wires and ideal clocks (ps):

================  ===========  ==========  ===========  ==========
group             func setup   func hold   shift setup  shift hold
================  ===========  ==========  ===========  ==========
overall           -15.9        -11.9       +239.2       -11.9
broadcast         -15.9        +73.9       +9095.3      +74.1
stall, enables    +350.3       +35.5       +9461.4      +35.5
stall, any        +94.8        +18.6       +9205.9      +18.6
readies           +71.9        +61.0       +5614.3      +61.4
================  ===========  ==========  ===========  ==========

The worst setup path runs from ``u_broadcast.tile_x[7]`` to
``u_tile7/t0_tile_x[7]``, the far tile of the lower row. Fourteen buffers of
the top bring the bit to the tile's pin at 734 ps, against the tile's input
budget of 533 ps, and three hold buffers inside the tile add 67 ps before
the T0 register:

::

     1   12.3   81.7   65.8  734.4 ^ max_length14645/Y (BUFx2_ASAP7_75t_L)
     1    2.6   23.2   48.0  782.3 ^ u_tile7/input657/Y (BUFx2_ASAP7_75t_L)
     1    0.6    9.6   23.5  805.8 ^ u_tile7/hold3130/Y (BUFx2_ASAP7_75t_L)
     1    0.6    9.1   19.0  824.7 ^ u_tile7/hold3131/Y (BUFx2_ASAP7_75t_L)
     1    0.6   11.3   25.0  849.7 ^ u_tile7/hold3132/Y (BUFx4_ASAP7_75t_L)
                             -15.9   slack (VIOLATED)

Those hold buffers answer the tile's minimum input delay of 0, while the
broadcast has 73.9 ps of hold slack in place at FF. The hold failure is
``u_fill_parser.stage_data_q[250]`` to ``wd_in[250]`` of
``u_raw_store.g_macro[0]``, before any hold repair at the top.

On the inputs of own-01, sta gave the same figures within 1 ps for every
group but the broadcast, which it read 21 ps better (+66.7 ps against
+45.7 ps). The place-and-route tool's figure is the one judged.

Clock insertion of the tile alone, from its ``clk`` pin over 1,659 flops
(ps):

======  =====  =====  =====  ======
corner  min    mean   max    spread
======  =====  =====  =====  ======
SS      170.0  174.0  177.2  7.2
TT      123.8  126.9  130.0  6.2
FF      96.8   99.9   103.2  6.5
======  =====  =====  =====  ======

SLVT share:

================  =======  =====  ======
level             cells    SLVT   share
================  =======  =====  ======
tile              16,824   372    2.21%
top (placed)      25,050   460    1.84%
block             159,642  3,436  2.15%
================  =======  =====  ======

Static drop of the tile at 0.7 V: 2.08 mV on VDD (0.298%) and 2.01 mV on
VSS (0.287%), both at leaf clock buffers near the north edge.

Utilization:

=============  ===========  =========  ========  ===========  ======
level          core, um2    cells      taps      macros       util
=============  ===========  =========  ========  ===========  ======
tile (routed)  3,360.4      2,300.7    18.9      0            69.03%
top (placed)   77,736.4     3,900.4    313.9     42,920.8     60.63%
=============  ===========  =========  ========  ===========  ======

The four-state runs took 7,249, 7,298 and 7,357 quads, 7,663, 7,541 and
7,461 fill beats and 7,247, 7,288 and 7,352 masks, with every control output
known from the third edge in reset on.

Scan flush, 255 bits compared on each chain after it filled:

========  ========  ================  ================
chains    ports     own-01, flops     own-02, flops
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
runs own-01 and own-02.

===================  ================================================  ===========================
check                bad input                                         seen
===================  ================================================  ===========================
SLVT share           every LVT cell of the tile turned SLVT            tile 100.00% FAIL
utilization          the tile's rows cut after the hundredth           tile 148.41% FAIL
summed drop          a top whose tile rows sit at 0.672 V              VDD sum 4.298% FAIL
summed drop          a voltage of ``n/a`` in the tile's CSV            read error, FAIL
flat timing          the func clock at 600 ps                          setup -243.2 ps FAIL
flat timing          a report without the stall figure                 missing figure, FAIL
clock insertion      the placed top, without a tree, timed flat        11,727.8 ps at SS FAIL
four-state           ``second_valid_q`` left out of reset              ``pm_valid`` unknown, FAIL
scan flush           the first ``SI`` of the tile tied low             chains 4 to 18 even, FAIL
scan flush           the tile's listing one flop short                 chains 5 to 19 odd, FAIL
scan flush           the placed top of own-01                          chains 0 to 2 over 1,500
===================  ================================================  ===========================

Open items
----------

- The top has neither a clock tree nor an extraction yet, so flat timing is
  an estimate, the insertion through both levels is not measured and the
  summed drop lacks its top part. All three will be run again on the routed
  top.
- The estimate already misses setup on the broadcast to ``u_tile7`` by
  15.9 ps. The top's repeaters use 734 ps of the 533 ps that the tile's
  input budget allows, and the tile's hold buffers on its T0 inputs cost
  another 67 ps that flat hold timing shows to be unneeded.
- The apb_pclk chain ends on ``u_apb_regs.u_core_reset_sync.meta_q``, the
  first stage of a synchronizer, which the specification does not allow.
  The sign-off's crossing check judges that, not these checks.
- The four-state check does not see unknown values that only steer ``if``
  and ``case`` branches in the RTL.
