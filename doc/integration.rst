Integration notes
=================

Notornis-ZT is delivered as the hard block ``nzt_top``, with the hardened
tile ``nzt_tile`` placed eight times inside it. The chip sees only the top:
its ports, its abstract and its timing views. The ports and registers are
given in ``doc/interface.rst`` and the function in ``doc/plan.rst``.

Views
-----

``make handoff`` gathers the views of both levels under ``build/handoff/``
from the routed databases, with a ``MANIFEST.sha256`` of every file. None is
committed; each is rebuilt from the repository by ``make signoff``.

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
figures. The testbench prints no count of quads sent, checked, lost or
repeated within the stress window, and the report marks those rows as not
printed. A lost or repeated quad still fails the run, because the testbench
compares every mask with its scoreboard and the quad and mask counts of the
window with each other.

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

Placement and pins
------------------

The block is about 307 x 257 um. The 922 quad pins stand on the west edge on
M4, the fill pins on the north edge, the pass-mask pins on the east edge,
and the APB, scan, clock and reset pins on the south edge. The block's
signals use M1 to M7. M8 and M9 carry the block's power mesh, which the chip
feeds from bumps on a 50 um pitch for each rail. No chip route may cross
the block on M1 to M7.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``apb_pclk`` at 200 MHz, asynchronous to it.
The block's insertion delay from its ``clk`` pin to every flip-flop and
SRAM is to be at most 595 ps at SS with at most 100 ps of skew, so that the
rasterizer and the color pipeline can be balanced against it. Port budgets
count from the mean clock arrival at the block's port registers.

==================  ======================================================
port group          budget from the mean clock arrival, SS
==================  ======================================================
``quad_*``          input 355 ps, ``quad_ready`` out 355 ps
``fill_*``          input 445 ps, ``fill_ready`` out 445 ps
``pm_*``            ``pm_ready`` in 400 ps, ``pm_valid`` and ``pm_data`` out
                    400 ps
``apb_*``           2.5 ns on ``apb_pclk``
==================  ======================================================

Both resets are asynchronous inputs, held low for at least 20 ns. Each is
synchronized inside the block, so a domain enters and leaves reset only at
its own clock edges (``doc/plan.rst``, Resets). After a ``clk``-domain reset
the fill source must send again the last packet of which any beat was taken.

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` high. The block has
21 chains, each of at most 1,500 flip-flops of one clock, and chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chain 3 is on ``apb_pclk``, all
others on ``clk``. The flip-flops have only an inverted output, so the data
is inverted at each flip-flop along a chain, and the test program must
allow for it. ``scan_en`` is low in functional use.

Power
-----

The block is specified for static IR drop of at most 3% on each rail, shared
as 2.5% in the top and 0.5% in the tiles, at typical power with 4.5 mW per
raw SRAM and 2.5 mW per plane SRAM. The routed tile draws 9.49 mW in the
sustained workload at TT with 0.30% of drop (run tile-05).
