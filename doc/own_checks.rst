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
``own-boundary``          the tile's timing model against flat timing on
                          the worst boundary paths of each class, and hold
                          at every tile input against the tile's minimum
                          input delay
``own-clock-insertion``   insertion and skew from the top's ``clk`` pin at
                          SS, TT and FF
``own-slvt``              SLVT share of the cells, per level and for the
                          block
``own-ir-sum``            the top's drop at the tile pins plus the tile's
                          own, per rail
``own-utilization``       cells, taps and macros over the core, per level
``own-xcheck``            four-state run of the RTL from unknown state
``bench-random-start``    every bench run from a random state of every
                          flip-flop and memory word, three seeds
                          (``doc/verification.rst``)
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

Boundary paths
--------------

``boundary_paths.tcl`` times every tile boundary pin three ways on the
same netlists, SPEF and constraints: flat, flat with the inputs of a gate
that carry one signal timed one at a time (the timer setting in
``tools/timer_separate_inputs.tcl``), and with the tiles as their timing
models. The classes are the broadcast into T0 (keyed by the tile input of
each T0 register), the stall into the clock-gate enables (a tile's gates
keyed by its ``stall`` pin) and the tile outputs into the gather (the same
top endpoints in every view). Setup is taken at SS and hold at FF.
``boundary_table.py`` lists the ten worst rows of each class in flat and
in model timing. A row on which the model is more than 5 ps optimistic
fails, unless flat timing with the inputs apart agrees with the model within
5 ps, and is then listed as a residue of joint inputs.

Tile input minimum
------------------

A minimum input delay on the tile's broadcast inputs (``broadcast_min_ps``
in ``constraints/nzt_tile_func.sdc``) lets the tile pad fewer of its T0
inputs for hold. In return the top must deliver each broadcast bit no
earlier than that minimum after the tile's reference clock. The tile's input
delays count from the mean clock arrival, which the constraints express as
the clock at one register pin (``-reference_pin``), and the reference clock
is the early arrival at that pin. ``input_minimum.py`` checks the promise at
FF. For every ``in_*`` pin of every tile instance, the earliest data arrival at
the pin, rise or fall, less the early clock at the same tile's reference pin
must be at least the pin's minimum input delay.

The arrival at each pin is taken from the boundary session with the tiles as
their timing models (``model_FF.rpt``), where the tile pin is a load of the
top's routed net and its arrival includes the top's wire up to the pin. The
reference clock comes from the flat session (``flat_FF.rpt``), which also
gives two figures that are listed beside the judged one. The flat timer gives
a pin between the levels the arrival at the top's driver of its net, which is
early by the top's wire to the pin, and the first cells inside the tile (the
input buffers) are late by the tile's wire from the pin. The model session
loads the pin with the model's pin capacitance instead of the tile's input
wire and buffer, which makes its arrival a little early, on the safe side.

The minimum of each pin is read from the tile's func constraints. Every
``set_input_delay`` that sets a minimum is applied in file order, and its
value must be a number or a variable set to a number earlier in the file.
A value that cannot be read, an input delay not counted from the mean
arrival or one set inside a loop fails the check, and so does an ``in_*``
port without a minimum. The ports are taken from the tile's routed netlist,
669 ``in_*`` bits, so 5,352 pins are expected in the eight tiles in each
session. Any other count fails, and so does a pin without an arrival.

The reference pin is the one that the tile's sign-off counts from at FF. It
is read from the constraints as that run applied them
(``timing/func/FF/effective.sdc`` of the tile's sign-off folder), and only
if the run's ``report.json`` records the tile's DEF in hand. For the tile of
release 1.0 it was ``g_lane[2].u_evaluator.partial3_t1[24]$_DFF_P_/CLK``, for
that of run full-07 it is ``g_lane[3].u_evaluator.partial0_t1[14]$_DFF_P_/CLK``.
The SDC that the flow writes with the routed tile can name another pin,
because the mean-arrival helper picks the pin nearest the mean over every
corner loaded, and that session had SS and FF.

``own-bad-inputs`` sees the check fail on a minimum 1 ps above the
earliest arrival, on ``broadcast_min_ps`` used but not set, on constraints
without any minimum, on a flat session report with one pin row cut, on a
model session report with one pin row cut, on one pin's arrival moved 300 ps
earlier, and on a reference taken from a sign-off of another layout.

Until commit 3225bbb the check judged the arrival at the top's driver, and
on the layout of run full-07 it failed: six pins of ``u_tile2`` read under
30 ps there, the earliest ``in_prim_depths[20]`` at 26.4 ps. That net's
driver is a ``BUFx12f`` at the end of the broadcast from
``u_broadcast.prim_depths[116]``, 27.3 ps of wire away from the tile pin
(from the model session at FF)::

   26.0    7.0   12.3  276.3 v rebuffer7716/Y (BUFx12f_ASAP7_75t_L)
           90.8   27.3  303.6 v u_tile2/in_prim_depths[20] (nzt_tile)

The pin itself is reached 53.9 ps after the reference clock. The driver's
figure stays in the table but is no longer judged.

Release 1.0
~~~~~~~~~~~

The check was run with ``make own-boundary`` at commit 8f15331 on the
released layout, the routed top and tile of runs full-02 and full-03, with
the tile's sign-off of run tile-05. That version judged the driver's
figure. The minimum was 0, and the earliest arrivals at FF were (ps):

=======  ====  =========  ========  ===========================  ==========
tile     pins  reference  driver    pin                          first cell
=======  ====  =========  ========  ===========================  ==========
u_tile0  669   214.1      41.0      ``in_raw_depths[66]`` fall   43.5
u_tile1  669   214.5      33.8      ``in_raw_depths[48]`` fall   40.3
u_tile2  669   205.4      51.4      ``in_prim_depths[45]`` rise  53.0
u_tile3  669   212.2      60.9      ``in_prim_depths[67]`` rise  66.5
u_tile4  669   217.8      45.2      ``in_prim_depths[52]`` fall  50.7
u_tile5  669   218.9      54.8      ``in_prim_depths[80]`` rise  66.9
u_tile6  669   211.1      53.6      ``in_prim_depths[20]`` rise  60.7
u_tile7  669   216.6      53.7      ``in_prim_depths[13]`` rise  65.6
=======  ====  =========  ========  ===========================  ==========

All 5,352 pins passed, with a margin of 33.8 ps at
``u_tile1/in_raw_depths[48]``. The earliest path there runs from
``u_broadcast.raw_depths[240]`` through one inverter to the tile pin. With
``broadcast_min_ps`` at 30 the same layout keeps 3.8 ps at the driver. The
first-cell figure of tile 1 is the 40.3 ps of run top-11 in the plan's
timing budgets.

Release 1.1
~~~~~~~~~~~

On the layout of run full-07, with the minimum at 30 ps, the check at commit
3225bbb read (ps, the pin judged):

=======  =========  ======  ===========================  ======  ==========
tile     reference  at pin  pin                          driver  first cell
=======  =========  ======  ===========================  ======  ==========
u_tile0  228.8      41.4    ``in_raw_depths[20]`` rise   39.5    41.4
u_tile1  226.9      50.9    ``in_raw_depths[63]`` fall   45.6    51.0
u_tile2  249.4      47.5    ``in_planes[337]`` rise      26.4    47.7
u_tile3  246.2      50.9    ``in_prim_depths[70]`` rise  45.5    51.0
u_tile4  232.3      49.4    ``in_prim_depths[20]`` rise  43.6    49.4
u_tile5  236.7      63.1    ``in_prim_depths[65]`` rise  52.8    63.2
u_tile6  235.8      53.2    ``in_prim_depths[50]`` rise  43.2    53.3
u_tile7  250.3      47.8    ``in_raw_depths[9]`` fall    36.5    47.8
=======  =========  ======  ===========================  ======  ==========

All 5,352 pins passed, the earliest ``u_tile0/in_raw_depths[20]`` at 41.4 ps,
11.4 ps over the minimum. The driver and first-cell columns are each tile's
earliest over all its pins, which need not be the pin named.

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
own-07        e4968e7   routed top of run top-04, drop from its ``--only ir``
                        run
own-08        048ca59   routed top of run top-06, before its whole sign-off
own-09        048ca59   routed top of run top-06, with its whole sign-off
own-10        f66ecc9   routed top of run full-02 (the layout of top-11),
                        with its whole sign-off, in ``make signoff`` from a
                        clean checkout
own-11        cfcde6a   the same layout, rebuilt in run full-03 from a clean
                        checkout of the release commit
============  ========  ===================================================

Every run used the routed tile of run tile-05 (own-10 the same tile,
rebuilt byte for byte) and ``make own-checks``.
Run own-07 passed every check; its figures were overwritten by the next run
and are not given here.

======================  ======  ======  ======  ======  ======  ======  ======  ======  ==========================
check                   own-01  own-02  own-03  own-04  own-05  own-06  own-08  own-09  own-10 figures
======================  ======  ======  ======  ======  ======  ======  ======  ======  ==========================
flat timing             FAIL    FAIL    ESTIM.  PASS    PASS    PASS    PASS    PASS    setup +64.4, hold +9.5 ps
boundary paths          -       -       -       -       -       -       -       -       PASS, residue on 3 rows
clock insertion         FAIL    FAIL    ESTIM.  PASS    PASS    PASS    PASS    PASS    455.9 ps, skew 80.0 ps
SLVT share              PASS    PASS    PASS    PASS    PASS    PASS    PASS    PASS    block 2.06%
summed drop             FAIL    FAIL    FAIL    FAIL    FAIL    PASS    FAIL    PASS    2.580% (VDD)
utilization             PASS    PASS    PASS    PASS    PASS    PASS    PASS    PASS    tile 69.03%, top 55.80%
four-state simulation   PASS    PASS    PASS    PASS    PASS    PASS    PASS    PASS    3 seeds, 20,000 cycles
random-start bench      -       -       -       -       -       -       -       -       PASS, 36 runs
scan flush              FAIL    PASS    PASS    PASS    PASS    PASS    PASS    PASS    21 chains, longest 1,266
======================  ======  ======  ======  ======  ======  ======  ======  ======  ==========================

Runs own-09 to own-11 passed every check; own-10 was the first with the
boundary comparison and the random-start bench runs, and own-11 gave the
figures of own-10 again. ESTIM. is the ``ESTIMATE`` verdict, which
counts as a failure. In own-01 and own-02 the top had no tree, so flat
timing used ideal clocks and the insertion was measured on the tile alone.
In own-05 and own-08 the summed drop failed because the only drop of the
top then on disk came from an earlier layout; own-09 read the drop of the
top's whole sign-off of the same layout (run top-06).

Timing of the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run own-10, both levels on extracted wires (ps):

====================  ===========  ==========  ===========  ==========
group                 func setup   func hold   shift setup  shift hold
====================  ===========  ==========  ===========  ==========
overall               +64.4        +9.5        +251.8       +9.5
broadcast             +111.7       +60.6       +9222.8      +60.6
inside the tiles      +67.9        +14.3       +9179.0      +14.3
stall, enables        +241.0       +40.9       +9352.1      +40.9
stall, any endpoint   +239.2       +22.4       +9350.3      +22.4
readies               +66.9        +36.5       +5623.0      +36.5
====================  ===========  ==========  ===========  ==========

The worst setup path of own-10 runs through an event counter of the
register file (``u_apb_regs.u_reg_file.counter_q[96]`` to
``counter_q[127]``), and the worst hold path from ``apb_pwdata[25]`` to
the APB port's write-data register. The path that set own-09's figure,
from ``u_tile4/out_valid`` to the gather's data gate, reads +115.6 ps,
because that gate is clocked later since run top-08.

In own-09, on the layout of top-06, the worst setup path ran from
``u_tile4/out_valid`` in the lower tile row through eleven repeaters to the
gather's AND tree and the enable of ``u_gather.u_gate_data.u_icg``, at
+19.5 ps flat against +62.2 ps with the tiles as models. The 43 ps lay in
the delay that flat timing adds at the AND4 and AND5 for the eight tiles'
``out_valid`` switching together. This record first gave the model's tied
pins (STA-3793) as the reason; run top-07 showed that warning to name only
the tied ``tile_index`` pins, and the boundary check now lists such rows
as a residue of joint inputs. Inside the tiles flat timing reads +67.9 ps
of setup and +14.3 ps of hold, against +69.2 ps and +13.7 ps for the tile
timed alone (run tile-05).

Across the runs (ps):

=============  ======  ======  ======  ======  ======  ======
figure         own-02  own-03  own-04  own-05  own-09  own-10
=============  ======  ======  ======  ======  ======  ======
setup          -15.9   +5.8    +15.9   +40.5   +19.5   +64.4
hold           -11.9   +13.1   +5.2    +9.3    +10.5   +9.5
broadcast      -15.9   +55.8   +34.7   +40.5   +111.3  +111.7
stall          +350.3  +289.4  +266.3  +261.2  +193.7  +241.0
=============  ======  ======  ======  ======  ======  ======

The broadcast gained 70.8 ps between own-05 and own-09 with the changed
grid and the new ECO's repeaters on the broadcast nets (runs top-04 and
top-06); the gather path, not the broadcast, now sets the worst slack.

The same script run in sta on the inputs of own-04 (func, SS) read the
worst setup path and the paths inside the tiles within 0.1 ps, the stall
within 3 ps, and the broadcast and the readies 12 ps better (+46.7 ps
against +34.7 ps, +57.7 ps against +45.5 ps). On the placed top of own-01 it
read the broadcast 21 ps better. The place-and-route tool's figures are the
ones judged, and they are the more pessimistic on the top's long nets.

Insertion in the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run own-10, all 18,344 sinks of ``clk`` (ps):

======  =====  =====  =====  ======  ===========  ===========
corner  min    mean   max    spread  tile flops   SRAMs
======  =====  =====  =====  ======  ===========  ===========
SS      376.0  394.5  455.9  80.0    376.0-405.2  415.8-441.0
TT      274.4  289.3  334.6  60.3    274.4-298.0  298.3-322.2
FF      216.6  229.8  266.3  49.8    216.6-237.3  232.1-255.3
======  =====  =====  =====  ======  ===========  ===========

The latest sinks are the registers behind the gather's data gate, clocked
later on purpose since run top-08, and the earliest a register of tile 2.
Run own-09 read 349.8 to 412.1 ps at SS (spread 62.3 ps) on the layout of
run top-06, whose latest sink was ``u_fill_parser.taken_q``.
The tile alone, from its own ``clk`` pin, reads 170.0 to 177.2 ps at SS,
123.8 to 130.0 ps at TT and 96.8 to 103.2 ps at FF. Run own-05 read 374.1
to 453.2 ps at SS (spread 79.2 ps) on the layout of run top-02.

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
top     own-09       33,264   268    0.81%
top     own-10       33,566   481    1.43%
block   own-05       167,229  3,808  2.28%
block   own-09       167,856  3,244  1.93%
block   own-10       168,158  3,457  2.06%
======  ===========  =======  =====  ======

Utilization:

=============  ===========  =========  ========  ===========  ======
level          core, um2    cells      taps      macros       util
=============  ===========  =========  ========  ===========  ======
tile (routed)  3,360.4      2,300.7    18.9      0            69.03%
top, own-02    77,736.4     3,900.4    313.9     42,920.8     60.63%
top, own-05    85,641.8     4,584.6    229.1     42,920.8     55.74%
top, own-09    85,641.8     4,621.7    229.1     42,920.8     55.78%
top, own-10    85,641.8     4,640.9    229.1     42,920.8     55.80%
=============  ===========  =========  ========  ===========  ======

The top's core grew by 7,905 um2 between own-02 and own-03. The first form
of this check held the top to 55-70% and failed its placed DEF at 54.85%.
Because the top's die is set by the tile array, the SRAM row and the quad
pins, the lower bound was dropped.

Summed static drop of run own-10 at 0.7 V (mV):

=====  ==========================  ===========================  ============
rail   tile's own                  top at the tile pins         sum
=====  ==========================  ===========================  ============
VDD    2.08 (0.298%)               15.98 (2.283%, ``u_tile6``)  18.06 (2.580%)
VSS    2.01 (0.287%)               16.03 (2.290%, ``u_tile7``)  18.04 (2.577%)
=====  ==========================  ===========================  ============

The tile's worst nodes are leaf clock buffers near its north edge. The sum
is within the 3% limit, and the top's own drop in the same sign-off run
(2.28% on VDD, 2.29% on VSS, full-02) is within its 2.5% share. Own-09
summed 2.579% and 2.577% on the layout of top-06. Run own-06 summed
2.518% on the layout of run top-02, whose own top drop (3.29%) was over the
share.

The four-state runs took 7,249, 7,298 and 7,357 quads, 7,663, 7,541 and
7,461 fill beats and 7,247, 7,288 and 7,352 masks, with every control output
known from the third edge in reset on.

Scan flush on the routed netlists of both levels, 255 bits compared on each
chain after it filled:

========  ========  ================  ================
chains    ports     own-01, flops     own-05 to 09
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
runs own-01 to own-10 and on the layout of run full-07 at commit 3225bbb; the
two boundary cases first ran in own-10, and the input minimum cases on the
model session first at commit 3225bbb. Up to own-03 the insertion case was the placed top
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
flat timing          the func clock at 600 ps                          setup -269.4 ps FAIL
flat timing          a report without the stall figure                 missing figure, FAIL
clock insertion      500 ps of source latency on ``clk``               912.1 ps at SS, FAIL
boundary paths       a model row 20 ps more optimistic                 setup FAIL, 1 row
boundary paths       a model session cut before its end                did not finish, FAIL
input minimum        a minimum 1 ps above the earliest arrival         pins under, FAIL
input minimum        ``broadcast_min_ps`` used but not set             not set, FAIL
input minimum        the tile's constraints without any minimum        669 ports, FAIL
input minimum        the flat session with one pin row cut             5,351 inputs, FAIL
input minimum        the model session with one pin row cut            5,351 pins, FAIL
input minimum        one pin's arrival 300 ps earlier                  1 pin under, FAIL
input minimum        a reference from another layout's sign-off        another layout, FAIL
four-state           ``second_valid_q`` left out of reset              ``pm_valid`` unknown, FAIL
scan flush           the first ``SI`` of the tile tied low             chains 4 to 18 even, FAIL
scan flush           the tile's listing one flop short                 chains 5 to 19 odd, FAIL
scan flush           the placed top of own-01                          chains 0 to 2 over 1,500
===================  ================================================  ===========================

Open items
----------

- The top's sign-off reads the tiles through their timing models and does
  not see the eight ``out_valid`` bits switching together at the gather's
  AND tree; flat timing does, and reads the three endpoints behind it
  38.6 ps tighter (+115.6 ps against +154.2 ps at the gate's enable, run
  own-10). The boundary check lists them as a residue.
- The tile's broadcast inputs rely on the top for 30 ps of their hold. The
  top's sign-off does not judge that minimum: it reads the model's hold arcs,
  which carry the tile's own padding, so a top may deliver a bit earlier than
  30 ps wherever the tile has hold to spare. The input minimum check is what
  holds every tile pin to it, after routing, in flat timing at FF. At the
  top's drivers six pins of ``u_tile2`` read under 30 ps in run full-07
  (26.4 ps at the earliest), although the pins themselves read 47.5 ps and
  over.
- The four-state check does not see unknown values that only steer ``if``
  and ``case`` branches in the RTL.
- Flat timing is judged at SS for setup and FF for hold only, in one
  session a mode and corner, with the top's extraction of a single rule
  set for all corners, as the tile's is.
