Integration notes
=================

Notornis-ZT is delivered as the hard block ``nzt_top``, with the hardened
tile ``nzt_tile`` placed eight times inside it. The chip sees only the top:
its ports, its abstract and its timing views. The ports and registers are
given in ``doc/interface.rst`` and the function in ``doc/plan.rst``. This
document describes release 2.2 (``doc/releases.rst``): two speed grades in
one outline and the tall outline ``nzt_top_tall``, with revision 0x02 of the
function (``ID`` reads 0x4E5A5402). Figures come from the release 2.2 runs
full-24 and full-25 unless another run is named. The ports, the wide
outline, its pins and supply pins, and the port budgets are those of
releases 1.0 to 2.1, and the tiles are release 2.0's.

Changes against release 2.1
---------------------------

=================  ================================================================
item               release 2.2 against release 2.1
=================  ================================================================
reset entry        ``quad_ready`` and ``fill_ready`` are low from the second
                   ``clk`` edge after ``rst_n`` falls, so no quad or fill beat is
                   taken at the third, where the ``clk`` domain enters reset
                   (``doc/plan.rst``, Resets); every other port behaves as before
top GDS, netlist,  new for all three tops, laid out again from the changed RTL
SPEF, Liberty
ports and pins     the same names, layers and edges; both grades' pins stand in
                   release 1.2's places, from the same pin table
tall outline       231.12 x 414.72 um (416.88 um tall before), with tile channels
                   within 12 um; its pins stand within the same stretches but move
                   with its new pin placement, and its bump field lies 1.08 um
                   lower, centred in y
tile views         the same, byte for byte
scan               the chains are stitched again on the new placements, so a
                   tester's chain description must be taken from the new netlists
spare cells        all free
=================  ================================================================

A chip that takes release 2.2 replaces the top's GDS, netlist, SPEF, Liberty
and scan description of its grade or outline. It keeps the tile's views,
and for either grade the top's pins. A chip that takes the tall outline
takes its new LEF as well.

Speed grades
------------

From release 2.0 the block comes in two speed grades, built from the same
RTL into the same footprint. Each grade has its own layouts of both levels,
made by the same flow, the faster one at 800 ps. Either drops into the same
place.

=======================  ======================================  ======================================
item                     1.125 GHz grade                         1.25 GHz grade
=======================  ======================================  ======================================
sign-off levels          ``nzt_tile``, ``nzt_top``               ``nzt_tile_1250``, ``nzt_top_1250``
outline, pins, supply    307.152 x 282.96 um, release 1.3's      the same; each level's LEF pins equal
pins, layers             pins                                    release 1.3's
``clk`` period           888.89 ps                               800 ps
port budgets             quad and scan 355 ps, fill 445 ps,      quad and scan 319.5 ps, fill 400.5 ps,
                         pass mask 400 ps, APB 2.5 ns            pass mask 360 ps, APB 2.5 ns
latency                  9 cycles                                9 cycles
function                 revision 0x02                           revision 0x02, the same at every port
views                    ``build/handoff``                       ``build/handoff_1250``
=======================  ======================================  ======================================

Each grade has its own GDS, netlists, SPEF, Liberty of the top and of the
tile, and constraints (``constraints/nzt_top_func.sdc`` and
``constraints/nzt_top_1250_func.sdc``). ``make handoff`` writes the 1.125
GHz grade's views and ``make GRADE=1250 handoff`` the faster grade's, each
in its own folder. A chip that takes the faster grade replaces every view of
the block and times its ports with the faster grade's budgets, which keep
the same shares of the period. The faster grade's gather takes its data
gate's enable from its own copy of the tiles' valid bits; nothing of it is
visible at the ports, and the mask stream is the same cycle for cycle.
Power and timing figures of each grade are in the README.

Tall outline
------------

From release 2.1 the block also comes as ``nzt_top_tall``, the 1.125 GHz
grade laid out for a slot at most 240 um wide and 440 um tall. Its
function, ports, port budgets,
clocks, modes, latency, register map and constraints are ``nzt_top``'s,
and its eight tiles are release 2.0's tile (GDS 7674c1b4, LEF b8a07f4e). A
chip integrates it as ``nzt_top``, with the outline, pins, supply pins and
drop below. Its views come from ``make OUTLINE=tall handoff`` in
``build/handoff_tall``, and their names are those of ``nzt_top`` (module
``nzt_top``, LEF macro ``nzt_top``), so a chip uses one block or the other.

=======================  =====================================================
item                     ``nzt_top_tall``
=======================  =====================================================
outline                  231.12 x 414.72 um (95,849 um2, 10.3% more than
                         ``nzt_top``'s 86,912 um2), origin at the lower left
layers                   signals on M1 to M7, supply mesh on M8 and M9, as in
                         ``nzt_top``
west, M4                 ``quad_*``, y 140.9 to 274.3 um
north, M5                ``fill_*``, x 143.9 to 231.1 um
east, M4                 ``pm_*``, y 140.9 to 166.3 um
south, M5                ``scan_*`` under the tile rows (x 4.2 to 141.9 um),
                         ``clk`` and ``rst_n`` at x 62.2 to 73.9 um, the APB
                         port with ``apb_pclk`` and ``apb_presetn`` at x 143.9
                         to 183.9 um
supply                   ``VDD`` and ``VSS`` on the M9 straps; the drop was
                         computed with bumps on a 50 um pitch for each rail,
                         ``VSS`` offset by half a pitch, the first ``VDD``
                         column at x 19 um and the field centred in y
=======================  =====================================================

The pins sit where the release layout's pin placement put them, within
those stretches, and the LEF gives each of its 1,352 pins. A chip that feeds
the mesh from another bump field must repeat the drop analysis.

=====================  ==============================================
figure (run full-24)   ``nzt_top_tall``
=====================  ==============================================
drop, top              2.48% on ``VDD``, 1.89% on ``VSS``
drop summed at a tile  2.72% on ``VDD``, 2.16% on ``VSS``
power at TT            143.85 mW in the sustained workload
clock insertion, SS    401.6 to 473.4 ps through both levels, skew
                       71.8 ps
=====================  ==============================================

Outline and pins
----------------

The block is 307.152 x 282.96 um (86,911.7 um2), its origin at the lower
left. Its signals use M1 to M7, and M8 and M9 carry its supply mesh, so no
chip route may cross it on M1 to M7. Signal pins stand on all four edges:

=====  =====  ============================================================
edge   layer  pins
=====  =====  ============================================================
west   M4     ``quad_valid``, ``quad_data[919:0]``, ``quad_ready``, level
              with the strip and the SRAM row
north  M5     ``fill_valid``, ``fill_data[255:0]``, ``fill_ready``
east   M4     ``pm_ready``, ``pm_valid``, ``pm_data[39:0]``
south  M5     ``clk``, ``rst_n``, the APB port with ``apb_pclk`` and
              ``apb_presetn``, ``scan_en``, ``scan_in[20:0]`` and
              ``scan_out[20:0]``
=====  =====  ============================================================

``runs/top-floorplan.png`` shows the tiles, the SRAMs, the placement
regions and the pins of each edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 56 of each.
The mesh on M8 and M9 reaches the tiles' M6 straps and the SRAMs' M4 pins
through its own vias, so the chip connects only to the M9 straps. The
drop was computed with each rail fed from points on the M9 straps under
16 um bump pads, each rail's bumps on a 50 um pitch and the ``VSS`` bumps
offset by half a pitch in both directions. A chip that feeds the mesh more
sparsely must repeat the drop analysis. The specification allows 3% of
static drop on each rail, 2.5% in the top and 0.5% in the tiles.

=====================  ==============================================
figure                 1.125 GHz grade
=====================  ==============================================
drop, top              2.10% (14.7 mV)
drop, tile             0.27% (1.9 mV)
drop summed at a tile  2.33% on ``VDD``, 2.37% on ``VSS``
power at TT            145.44 mW in the sustained workload
=====================  ==============================================

Clocks
------

``clk`` runs at 1.125 GHz and ``apb_pclk`` at 200 MHz, asynchronous to it.
The specification bounds the insertion delay from the ``clk`` pin to every
flip-flop and SRAM at 595 ps at SS, with at most 100 ps of skew, so that the
rasterizer and the color pipeline can be balanced against it. The hand-off
report ``reports/clock_insertion.txt`` gives it through both levels, each
pin midway between its early and late arrival:

======  ============  ============  ========  ======================
corner  earliest, ps  latest, ps    skew, ps  ``apb_pclk`` port regs
======  ============  ============  ========  ======================
SS      348.4         416.9         68.5      97.2 to 102.6
TT      260.7         302.7         42.0      69.1 to 74.2
FF      203.6         239.7         36.1      53.5 to 58.7
======  ============  ============  ========  ======================

The latest pins are the registers behind the gather's data gate, whose
clock is taken later on purpose (``doc/plan.rst``, Timing budgets), and the
earliest are registers of the quad input. The SRAMs are clocked between
368.0 and 386.4 ps at SS. The skew through both levels is 68.5 ps, under
the release's aim of 85 ps and the specification's 100 ps. These are the
1.125 GHz grade's figures; the other products' are in the README.

Port budgets
------------

Port budgets count from the mean clock arrival over all the registers of
the port's clock, at each corner (``at_mean_arrival`` of the sign-off's
SDC helper), not from the port registers alone. The written SDC of the
hand-off ties them to the register nearest that mean through
``-reference_pin``. At SS the mean of ``clk`` is 369.2 ps in the 1.125 GHz
grade.

==================  ======================================================
port group          budget from the mean clock arrival
==================  ======================================================
``quad_*``          input 355 ps, ``quad_ready`` out 355 ps
``fill_*``          input 445 ps, ``fill_ready`` out 445 ps
``pm_*``            ``pm_ready`` in 400 ps, ``pm_valid`` and ``pm_data`` out
                    400 ps
``apb_*``           2.5 ns on ``apb_pclk``
every input         minimum delay 0
==================  ======================================================

In the 1.125 GHz grade the block's port registers lie within 25.7 ps of
that mean at SS, 10.9 ps at TT and 8.1 ps at FF in the flow's routed
report, and sign-off reads their skew as 20.2 ps, against the
specification's 44.4 ps (5% of the period).

Timing views and exceptions
---------------------------

The top's Liberty is written one corner a session, from the constraints
without driving cells, with ``set_clock_latency -source 0`` and propagated
clocks, so its arcs count from the ``clk`` pin through the block's own
tree. The timing model leaves out path exceptions given with ``-through``
or ``-to``, as the model writer warns. Those of the top are the resets'
bounds (``rst_n`` and ``apb_presetn``, one ``clk`` period from the pin, no
hold check) and the bounds of the two clock crossings (one ``clk`` period
each way, no hold check) in ``constraints/nzt_top_func.sdc``, which the
chip must take from there.

The top is signed off with the tiles read through their own timing models.
Flat timing of both levels agrees with that within 1.7 ps on every
boundary path but those behind the gather's AND tree of the eight tiles'
``out_valid``, where flat timing adds the delay of inputs that switch
together (run top-07). Flat timing of the 1.125 GHz block meets setup by
29.4 ps at SS, on that AND tree from ``u_tile4``'s ``out_valid`` to the
gather's data gate, and hold by 5.9 ps at FF (``reports/flat_timing.txt``).

The tile assumes that its broadcast inputs (``in_*``) change no earlier than
30 ps after its own reference clock at FF. The block meets that inside; the
earliest tile pin is reached at 42.4 ps in the 1.125 GHz grade, 44.0 ps in
the 1.25 GHz grade and 34.3 ps in the tall outline.

The SRAMs have a typical view only and are timed with 10% of derate each
way at every corner.

Resets
------

Both resets are asynchronous inputs and must be held low for at least
20 ns, the longer of 16 ``clk`` cycles and 4 ``apb_pclk`` cycles. Each is
synchronized inside the block, so a domain enters and leaves reset only at
its own clock edges (``doc/plan.rst``, Resets). After a ``clk``-domain
reset the fill source must send again the last packet of which any beat
was taken. APB accesses to ``clk``-domain registers in the first three
``apb_pclk`` cycles after that domain leaves reset may complete with
``apb_pslverr`` = 1 (``doc/interface.rst``).

A reset that changes at the instant of an edge of its domain's clock, inside
the synchronizer's recovery and removal window, may be taken by that edge
or by the next one, so the domain enters or leaves reset one edge later
than the count from that edge would give; the reset table gives the two
edges allowed (``doc/plan.rst``, Resets). A system that needs an exact
edge count must change each reset away from that window, for example from
a register on the opposite edge of the domain's clock. A change away from
an edge is counted exactly.

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` high. The block has
21 chains, each of at most 1,500 flip-flops of one clock, and chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chain 3 is on ``apb_pclk``, all
others on ``clk``; chains 4 to 19 pass through the tiles, two a tile. The
flip-flops have only an inverted output, so the data is inverted at each
flip-flop along a chain, and the test program must allow for it.
``scan_en`` is low in functional use. The reset synchronizers are outside
the chains.

Spare cells and metal-only changes
----------------------------------

Both levels hold spare groups for a later change in the metal layers alone,
placed and sized as ``doc/plan.rst`` (Spare cells) derives them: 25 groups in
each tile on a 5 x 5 lattice, and 57 at the top in every area that holds the
top's own logic. Every register of either level lies within 23 um of a group's
centre. A group is one row of abutted LVT cells named
``spare_<area>_<n>_<cell>_<k>``, for example ``spare_gather_3_nand2_1``,
with ``<area>`` ``tile`` in the tile and one of ``stage_i``, ``strip_west``,
``strip_east``, ``arbiter``, ``gather``, ``fill``, ``apb`` and the SRAM
channels (``raw0_raw1`` and so on) at the top. Its inputs are on the net
``spare_<area>_<n>_tie_low``, driven by the group's TIELO, and its outputs
are open. Every spare cell is placed FIXED, and the layouts keep it where
placement put it (``make own-spares``).

A metal-only change uses a group as follows:

* The spare input that is needed is taken off the tie net, and the new
  wire joins it to the design's net. The other inputs stay tied.
* The spare output is joined to the load whose net is cut. Unused outputs
  stay open.
* A spare flip-flop (``SDFHx1``, inverted output ``QN``) is already clocked:
  at the top by the ungated ``clk`` tree, which was built with it as a sink,
  and in the tile by the nearest leaf of the tree, so it runs with the stage
  whose clock gate feeds that leaf, as every tile register does. It has no reset, so a
  register with a reset takes a spare NOR or AOI in front of ``D``. It is
  not on a scan chain, so a register that a change uses is not scanned unless
  the change also rewires ``SI`` and ``SE``.
* The TIEHI of a group gives a constant 1.

The revision byte of the ``ID`` register (bits 7:0) comes from the
eight tie cells ``u_apb_regs.u_port.u_revision.u_bit0`` to ``u_bit7``,
placed abutted beside the southmost group of the ``apb`` area. A new
revision moves a bit's net from its tie cell to the TIEHI or TIELO of that
group, or swaps the wire between two of the bit cells, without a change
below the metal layers. The tile has no revision byte: the top's revision
covers the block.

Revision 0x02
~~~~~~~~~~~~~

Release 1.2.1 made the first such change: the two bit cells of bits 0 and 1
traded nets, and sixteen spare cells of four groups carried the ID-write
error and ``FILL_OVERRUN`` (run eco-01). Release 1.3 carries revision 0x02 in
the RTL, with a TIEHI on bit 1 of the revision, and every spare cell is free
again. ``FILL_OVERRUN`` is an ordinary scan flip-flop of the register file on
chain 0. Every gate of the ID-write error and of ``FILL_OVERRUN`` lies between
ports or scanned flip-flops and scanned flip-flops, so single-capture
patterns reach them; as for every register of the ``clk`` domain, the
synchronous reset term comes from the reset synchronizer outside the chains.
This is read from the netlist's structure; no pattern generator was run.
The scan flush of every chain passes on the routed netlist (``make
own-scan-flush``).

Views
-----

``make handoff`` gathers the views of both levels under ``build/handoff/``
from the routed databases, with a ``MANIFEST.sha256`` of every file. The top's
views are those of release 2.2. Older releases' are built from their commits
(``doc/releases.rst``). None is committed; each is rebuilt from the
repository by ``make signoff``.

=====================  ===============================================  ====================================
view                   file under ``build/handoff/``                    how it is made
=====================  ===============================================  ====================================
top GDS                ``nzt_top/nzt_top.gds``                          routed, the tiles' GDS merged
top LEF                ``nzt_top/nzt_top.lef``                          abstract of the routed top
top Liberty            ``nzt_top/nzt_top_slow.lib``, ``_typ.lib``,      timing model of the routed top, one
                       ``_fast.lib``                                    corner a session, ports without a
                                                                        driving cell
top netlist            ``nzt_top/nzt_top.v``                            routed, with the tiles as cells
top SPEF               ``nzt_top/nzt_top_slow.spef``, ``_typ``,         extracted from the routed top
                       ``_fast``
top SDC                ``nzt_top/nzt_top_func.sdc``, ``_shift.sdc``     the project's constraints written
                                                                        out at SS, budgets resolved to
                                                                        numbers
tile views             ``nzt_tile/``: GDS, LEF, Liberty and SPEF at     the routed tile, Liberty one corner
                       three corners, netlist                           a session
clock insertion        ``reports/clock_insertion.txt``, ``.tsv``        both levels timed flat from the
                                                                        package's netlists and SPEF, at SS,
                                                                        TT and FF
stress results         ``reports/stress.txt``                           the testbench's workload test on the
                                                                        RTL and on the routed netlists
flat timing            ``reports/flat_timing.txt``                      worst slacks of the own flat timing
                                                                        check, stall and broadcast first
=====================  ===============================================  ====================================

The top's Liberty is written with ``set_clock_latency -source 0`` and
propagated clocks, so its arcs count from the ``clk`` pin through the
block's own tree. The written SDC ties each port budget to the mean clock
arrival of the block's registers at SS through ``-reference_pin``; at
other corners the project's constraint files in ``constraints/`` give the
budgets from that corner's arrival. The timing model leaves out path
exceptions given with ``-through`` or ``-to``, as the model writer warns;
those of the top are the resets' and the clock crossings' bounds in
``constraints/nzt_top_func.sdc``, which the chip should take from there.

The clock insertion report gives, for each corner, the earliest and latest
arrival and their spread over every ``clk`` sink, then the same by group:
the tile flip-flops, the top flip-flops, the SRAMs and the registers that
capture the inputs or drive the outputs of each port group. The APB port
registers are measured from ``apb_pclk``. The netlist of the top is linked
over eight copies of the tile's, and each copy reads the tile's SPEF under
its instance name. A pin counts midway between its early and late arrival,
as in the own clock check. The TSV file holds one row for each corner and
group. The target fails when the insertion or skew over every ``clk`` sink
at SS is above the limit given under Clocks and resets.

The stress report runs the workload test of ``tb/nzt_tb.sv`` (20,000
cycles with ``pm_ready`` low in a random 30% of cycles, seed 1) twice: on
the RTL, and on the package's top netlist over its tile netlist with the
kit's cell models and the SRAM models of ``sim/models/``, from unknown state
and without the cells' timing. The cell models get 50 ps from clock to
output, so that flip-flops on later branches of the zero-delay tree cannot
take data launched at the same edge. Both runs must pass and give the same
figures. The testbench prints the quads sent and checked, the masks
compared and the quads lost or repeated in the stress window. A lost or
repeated quad fails the run in any case, because the testbench compares
every mask with its scoreboard and the quad and mask counts of the window
with each other.

The flat timing summary is read from the reports of ``make
own-flat-timing``, which is run first when its reports are older than the
routed top or tile. Each row gives the worse of the functional and
scan-shift modes, with setup at SS and hold at FF, and a negative slack
fails the target.

``make handoff-bad-inputs``, which ``make handoff`` runs, gives each
report a missing input, a cut input and one that must fail (a clock 500 ps
late, a netlist with one XOR cell changed to XNOR, figures that differ
between the runs, a negative stall slack), and passes only when every case
fails with its own message.

Known weaknesses
----------------

* The top's sign-off cannot see the joint-input delay on the gather's AND
  tree; only flat timing does (run top-07). In release 2.2's 1.125 GHz
  layout it sets flat setup to +29.4 ps, against release 1.3's aim of
  +62.7 ps (run full-24).
* The 1.125 GHz top's worst hold is +7.1 ps at FF in sign-off, and flat
  timing's +5.9 ps, from ``pm_ready`` into the output queue.
* The SRAM views are typical only.
* Global routing after the clock tree overflows 496 tracks in the 1.125
  GHz top, 553 in the 1.25 GHz top and 133 in the tall one, which the
  detailed router clears.
* The 1.125 GHz block holds 6,788 hold buffers and delay cells, the tall
  one 8,097, most of them before
  the quad input, broadcast and fill parser registers and the SRAM pins; the
  count moves with the placement (run top-19).
* The sign-off's DRC checks a sample of windows in each run; the draws made
  on earlier layouts are listed in ``runs/drc-draws.rst``.
* Coverage of revision 0x02's logic by single-capture scan patterns is read
  from the netlist's structure; no pattern generator was run.
