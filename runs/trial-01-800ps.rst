trial-01: release 1.3's layouts at 800 ps
=========================================

Release 1.3 (commit 8b3250c) was timed at the 1.25 GHz grade's period of
800 ps on its own routed tile and top, the layouts that the release run
full-15 built, with no change to the layouts, RTL or flow. The constraints
are ``nzt_tile_1250_func.sdc``, ``nzt_top_1250_func.sdc`` and
``nzt_top_1250_shift.sdc``, which differ from release 1.3's only in the
period, the top's port budgets (quad and scan 319.5 ps, fill 400.5 ps, pass
mask 360 ps) and the 800 ps bound on resets and crossings. They were put in
``constraints/`` for the run and are not part of this change. The aim of the
grade is +10 ps of setup at SS and +5 ps of hold at FF at every level.

The run was::

   cp -a <full-15's build>/tile <full-15's build>/top build/
   make -j2 -f Makefile -f flow/trial.mk trial-800 trial-800-bad-dump OWN_THREADS=4

Each level is loaded as its own report loads it: the routed tile through
``flow/tile/report_routed.tcl``, the top over the tile's abstract views
through ``flow/top/report_routed.tcl``, and the flat block as
``make own-flat-timing`` loads it, each level with its own SPEF. The tile's
and top's reports extract again, and both extractions matched the SPEF
files beside the routed databases byte for byte. The tile's views were
written with the 888.89 ps constraints, and their arcs do not depend on the
period. Each endpoint under +10 ps is dumped by
``scripts/endpoint_slacks.tcl`` and sorted by ``scripts/endpoint_groups.py``.
The seven timing runs took 18 s in all, two at a time on four threads each.

Setup at SS
-----------

In the tables, failing counts endpoints under 0 ps, the next column
endpoints under +10 ps, and needs is the time that the group's worst path
lacks for +10 ps. Groups with no endpoint under +10 ps are left out.

Tile alone, 65 endpoints under +10 ps, TNS -324.7 ps:

=========  =======  ========  ======  =====  ===============================================================
group      failing  < +10 ps  worst   needs  worst path
=========  =======  ========  ======  =====  ===============================================================
T1         30       55        -21.1   31.1   ``t0_selectors[3]`` to ``g_lane[1].u_evaluator.partial0_t1[21]``
T2         7        10        -23.1   33.1   ``g_lane[1].u_evaluator.partial1_t1[2]`` to ``biased_sum_t2[40]``
=========  =======  ========  ======  =====  ===============================================================

Top over the tiles' models, 6 endpoints under +10 ps, none failing:

=========  =======  ========  ======  =====  ===============================================================
group      failing  < +10 ps  worst   needs  worst path
=========  =======  ========  ======  =====  ===============================================================
broadcast  0        1         +9.7    0.3    ``u_broadcast.tile_planes[92]`` to ``u_tile7/in_planes[92]``
other      0        5         +0.3    9.7    ``u_apb_regs.u_reg_file.counter_q[97]`` to ``counter_q[125]``
=========  =======  ========  ======  =====  ===============================================================

The model carries the tile's inner paths only as a minimum period on its
``clk`` pin, which the endpoint list does not hold. The same session reports
it as failing on all eight tiles::

   u_tile0/clk                           800.0  823.2  -23.2 (VIOLATED)

Flat, 522 endpoints under +10 ps, TNS -2,592.2 ps:

=========  =======  ========  ======  =====  ===============================================================
group      failing  < +10 ps  worst   needs  worst path
=========  =======  ========  ======  =====  ===============================================================
T1         240      437       -21.1   31.1   ``u_tile7/t0_selectors[3]`` to ``u_tile7/...partial0_t1[21]``
T2         56       80        -23.1   33.1   ``u_tile0/...partial1_t1[2]`` to ``u_tile0/...biased_sum_t2[40]``
other      0        5         +0.3    9.7    ``u_apb_regs.u_reg_file.counter_q[97]`` to ``counter_q[125]``
=========  =======  ========  ======  =====  ===============================================================

The tiles' failures are exactly eight times the tile's, at the same slacks,
and the flat worst is release 1.3's +65.8 ps less the 88.9 ps taken off the
period. The five other endpoints are the APB register file's event
counters, the same at both top levels. Flat broadcast and stall stay above
the aim (``make own-flat-timing``'s figures against the same constraints)::

   own: broadcast_setup 11.2 u_broadcast.tile_planes[92]$_DFF_P_/QN u_tile7/t0_planes[92]$_DFF_P_/D
   own: stall_setup 147.9 u_arbiter.stall_tile_row[0]$_DFF_P_/QN u_tile3/u_gate_t0.u_icg/ENA

No endpoint of T3, stall, SRAM read, gather, output queue, arbiter or the
quad, fill, pass mask, APB and scan ports is under +10 ps at any level.

Where the time goes
-------------------

The T1 path decodes the Booth selector (an SLVT inverter and AND2, then a
BUFx5 fanning out to 35 loads), forms the partial product in an AO32 and an
AO221 whose output slews at 92 ps, and passes four LVT full adders
(``FAx1_ASAP7_75t_L``, five arcs of 31 to 84 ps) in the first compressor levels.
Of its 668 ps of data path 656 ps are in cells and 12 ps in wires, and 5 of
its 15 cells are SLVT. The T2 path runs through the remaining compressor
levels and the 41-bit adder in 22 cells, 12 of them SLVT, with 5 ps in wires.
Both capture flops are clocked 26 ps earlier than their launching flops
after OCV derate, less 5.9 ps of reconvergence credit. The tiles' paths
therefore need logic or Vt work inside the evaluator and cannot be met by
the top.

The counter path is an incrementer's full adder followed by a chain of
thirteen OR gates, 22 of its 25 cells already SLVT. The model-level
broadcast path to ``u_tile7`` is 14 LVT repeaters and gates with 73.5 ps in
wires.

Gather joint valid
------------------

The path from a tile's ``out_valid`` register through the AND of the eight
tiles' ``out_valid`` to the enable of ``u_gather.u_gate_data.u_icg`` reads
+16.5 ps in flat timing at SS, 6.5 ps above the aim. Its other ends,
``gathered_q`` and ``gather_valid``, read +94.9 and +112.5 ps. The top over
the models does see the path, but at +82.3 ps, because with the tiles as
models the timer cannot tell that the eight inputs of the AND4 and AND5
switch together (run top-07). Flat timing adds 21.8 ps on the AND4 and
44.2 ps on the AND5, which is the whole 65.8 ps:

====================================  ======  ======
arc, ps (SS)                          flat    models
====================================  ======  ======
``u_tile4/out_valid`` at the pin      456.5   457.3
AND4 ``remap14055``, C to Y           67.7    45.9
AND5 ``remap14061``, A to Y           110.5   66.3
arrival at ``ENA``                    948.9   883.1
slack                                 +16.5   +82.3
====================================  ======  ======

Hold at FF
----------

======================  ======  ====================================================================
level                   worst   worst path
======================  ======  ====================================================================
tile                    +8.6    scan hop ``partial0_t1[40]`` to ``partial2_t1[14]/SI``
top over models, func   +7.5    ``u_apb_regs.u_apb_reset_sync.u_first`` to ``u_second``
top over models, shift  +7.5    the same
flat                    +7.5    the same
======================  ======  ====================================================================

No hold endpoint is under +5 ps, and hold does not depend on the period.

What was not run
----------------

Sign-off's own slack check was not run at 800 ps, nor TT, the tile's shift
mode or flat shift timing. The grouping was seen to stop on a dump with a
line cut short, on a stray line and on a dump with no closing count
(``make trial-800-bad-dump``)::

   endpoint_groups: .../bad/stray_line.dump: line 4: cannot parse: Warning: parasitics missing on net x
   seen to fail: stray_line
