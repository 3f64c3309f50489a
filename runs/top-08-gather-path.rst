top-08: the worst flat path, into the gather's data gate
=========================================================

On top-06's layout the worst setup path of the whole block, timed flat at
SS, ran from ``u_tile4/out_valid`` in the lower tile row to the enable of
``u_gather.u_gate_data.u_icg`` at the east edge, at +19.5 ps (own-09).

Cause
-----

The path crosses the die, from the lower row's tile pins over row 0 and
through the strip to the gather region in the north-east corner, and it
ends at a clock gate. The timing of the enable is checked at the gate's
clock pin, and the tree clocks that pin well ahead of every register:

==================================================  ==========  ==========
point (flat, SS)                                    top-06      top-11
==================================================  ==========  ==========
clock at ``u_tile4/out_valid`` (through the tile)   402.9       426.6
clock at ``u_gather.u_gate_data.u_icg/CLK``         241.9       308.2
tile pin to the AND tree                            387.9       324.5
AND tree (AND4, AND5, joint inputs included)        119.4       134.5
slack                                               +19.5       +115.6
==================================================  ==========  ==========

The registers behind the gate (``pass_q``, ``identity_q``, ``slot_q`` and
the rest) were clocked at about 394 ps, so the gate's own subtree took
some 150 ps, and the enable lost the 160 ps by which the tile's registers
lag the gate. On top-06 the eleven repeaters also held three buffers in a
row that only added delay (``rebuffer589``, ``rebuffer590``,
``rebuffer10694``, 66.7 ps), which the flow, timing the tile through its
model at +62.2 ps, had no reason to remove. The AND tree's joint-input
delay is in run top-07.

Fix
---

The gate's clock is taken two buffers later (``flow/top/cts.tcl``, two
BUFx4 inserted before ``u_icg/CLK`` once the tree is built). The registers
behind it have the slack to give: on top-06 their paths to the output
queue had +645 ps and the tile outputs into them +264 ps. The setup repair
after the tree now aims at 15 ps over the target (``SETUP_SLACK_MARGIN``),
which removed the three delay buffers and rebuilt the AND tree, and the
tree's skew is bounded at 20 ps (run top-09). A first try at 45 ps
(run top-10) put 2,915 buffers in after the tree, overflowed 5,293 tracks
in global routing and missed setup at SS by 92.4 ps. At 15 ps the routed
top meets setup at SS by 61.2 ps (run top-11), against 25.3 ps with no
margin (run top-09). An RTL change was not
needed.

Result on top-11's layout, flat at SS (``make own-flat-timing``, run
own-10):

=======================  ========  ========
figure                   top-06    top-11
=======================  ========  ========
worst setup, flat        +19.5     +64.4
gather enable, flat      +19.5     +115.6
broadcast, flat          +111.3    +111.7
stall, flat              +193.7    +241.0
worst hold, flat (FF)    +10.5     +9.5
=======================  ========  ========

The worst flat path is now an event counter of the register file
(``u_apb_regs.u_reg_file.counter_q[96]`` to ``counter_q[127]``), at
+64.4 ps.

Not checked
-----------

The gate's later clock also delays ``clk_data``'s registers as launch
points. Their slack was read in flat timing only, not in a report of its
own.
