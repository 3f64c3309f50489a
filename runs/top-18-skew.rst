top-18: clock skew through both levels
======================================

Release 1.1 read 95.2 ps of clock skew at SS through both levels (own clock
insertion check, run full-07), against 80.0 ps in release 1.0. The latest
pins were the gather's data registers at 484.9 ps and the earliest two
raw-store SRAM clock pins at 389.8 ps. Release 1.2 aims at 85 ps or less.

Cause in release 1.1
--------------------

The top's tree was rebuilt from release 1.1's placed database with the flow
unchanged (its DEF equal to full-08's byte for byte), and the arrivals were
read sink by sink on the routed wires. Both extremes are sinks that
``flow/top/cts.tcl`` attaches after the tree builder has run, so the builder
never balanced them:

* The gather's data gate takes its clock two BUFx4 later (54 ps) for the
  tiles' ``out_valid`` into its enable (run top-08). Behind the gate the tree
  had already put a BUFx12 of one load (26 ps) to balance the gate's 105
  registers to the gate as it stood before that move, so they arrived at
  472.0 to 484.9 ps, 37 ps after the next latest register.
* Six SRAMs hang on one net through one BUFx4 each, fed two levels ahead of
  their nearest register leaf. Under that net the registers pass two stages
  (80 to 90 ps) and the SRAMs one (65 to 73 ps), so the SRAMs arrived 16 to
  22 ps before any register. In release 1.0 the same rule put them inside the
  register range; the tree of 1.1 differs because its placement does.

The tree's ``-max_skew`` of 20 ps did not bind: the builder keeps 50 ps back
for routing and reported the tree as passing at 29.0 + 25.3 ps
(``CTS-0911``, ``CTS-0912``). The repairs after the tree left every one of
the 404 clock drivers in place. Routing made the long west branch 25 to 32 ps
faster than its estimate and the east branch 12 to 14 ps, so the skew read
72.8 ps after the tree stage and 95.2 ps routed.

Taking out the single-load buffer behind the gather's gate, on release 1.1's
placement, read 73.0 ps through both levels (latest pin 463.7 ps), sign-off
setup +71.2 ps and hold +6.5 ps, and 4,765 delay cells at the top. Four ways
of choosing the SRAM feed by timing the candidates moved the SRAMs into the
register range but lost 20 to 48 ps of setup or the port-skew spare on paths
that were rerouted, and were not kept.

On release 1.2's layout
-----------------------

The spare groups change the placement, so the tree had to be traced again.
Each run below rebuilt the top from its placed stage (the tile too where its
flow changed), read the flow's routed reports, and, where named, sign-off's
``clocks`` and ``slack`` checks or ``make own-clock-insertion``.

====  ========================================  =======  ======  ======  ========================================
run   change                                    setup    skew,   delay   result
                                                SS, ps   ps      cells
====  ========================================  =======  ======  ======  ========================================
s1    spares at both levels, flops on the tree  +73.5    --      8,239   port skew: scan port register of the
      as sinks                                                           gather +67.6 ps (limit 44.4)
s2    s1, the top's spare flops off the tree    +42.7    --      8,330   tree spread 160.6 ps at the top
      and on their nearest leaf after it,
      under dont_touch
s3    s1 with release 1.1's tile views          --       --      --      routed repair stopped (RSZ-3006) on a
                                                                         dont_touch spare flop of a clock leaf
s4    no spares at the top                      +11.0    --      7,494   worst path not traced
s5    s1, the single-load buffer behind the     +64.6    --      7,636   fill port registers in an SRAM channel
      gather's gate taken out                                            +48.3 ps
s6    s5, clock wires estimated on M6 and M7    +64.6    --      7,636   same layout: the router prices trunks by
                                                                         their layers (EST-0326)
s7    s5, the top's spare flops off the tree    +6.5     --      8,292   hold -4.1 ps at FF
      and on their nearest ungated leaf after
      it
s8    s5, scan chain ends kept off the gather   +66.1    --      7,613   fill port registers +48.3 ps
s9    s8, port-register feeds tried on          +32.9    --      7,598   estimate +11.0 ps, routed +48.4 ps
      estimated wires
s10   s1, scan chain ends kept off the gather   +71.8    96.1    8,702   sign-off port skew 47.4 ps (fill)
s11   s8, port-register feed one level ahead    +54.9    --      7,683   fill port registers +49.9 ps
      only
s12   s10, the tile's spare flops on their      +48.7    80.8    7,434   sign-off port skew 48.2 ps (scan port
      nearest leaf after the tile's tree                                 register of the fill parser)
s13   s12, the top's spare flops also after     +40.5    --      8,110   tree spread 114.5 ps at the top
      the tree
s14   s12, the gather's single-load buffer      +48.7    80.8    7,434   no such buffer in this tree, same layout
      taken out
s15   s12, scan chain ends kept off the fill    +46.9    81.9    7,465   sign-off clocks and slack PASS
      parser too
s16   s15, early input port registers clocked   +46.9    81.9    7,465   no group over 20 ps early in the
      later                                                              estimate, same layout
====  ========================================  =======  ======  ======  ========================================

Setup is sign-off's where sign-off ran (s10, s12, s15), else the flow's
routed report. Skew is the own check's, through both levels; delay cells are
the block's (top and eight tiles).

The tile's spare flops set the skew of release 1.2's first layouts. Every
register of the tile is behind a stage's clock gate, and a spare flop on the
root beside the gates was balanced to the gates' pins, so it was clocked some
25 ps before every register: the earliest sink through both levels was
``u_tile2/spare_tile_19_sdfh_1`` at 342.0 ps (s10). Taken off the clock net
while the tile's tree is built and joined to the nearest leaf after it
(commit 614b628), the tile's tree is that of its registers alone (171.8 to
178.7 ps, as without spares) and the skew fell from 96.1 to 80.8 ps (s12).

The scan ports' registers set port skew twice. The reorder after the tree
walks each chain from later leaves to earlier ones, so a chain began on the
gather's data registers (s1) and, once those were excluded, on a fill parser
register in the plane 0 and 1 pin channel at the end of one of the tree's
longest branches (``clknet_leaf_25_clk``, reached through buffers at x 146,
220, 218 and 140 um). Neither end of a chain may now be a flop of either
(commit c068a45), and s15 passed sign-off's clocks check with 23.1 ps of port
skew.

Fix and result
--------------

The fix is the tile's spare flops joined after the tree, which removed the
cause of release 1.2's skew, and the scan ends kept off the late branches,
which holds port skew. The gather's single-load buffer is taken out only in
release 1.1's tree: the trees of release 1.2 have no such buffer (s14), so no
change to it is kept. Release 1.2's figures come from run full-09.

What failed or went unchecked
-----------------------------

* Top setup at SS fell from +79.2 ps to +46.9 ps in s15, against the aim of
  no more than 10 ps worse. The worst path runs from ``fill_valid`` to
  ``u_arbiter.fill_ready``, whose register is clocked 40.5 ps before the mean
  arrival that the input budget counts from, and which carries a hold cell
  of 33 ps. The early-register step of s16 found no group that early in the
  estimate, since routing made the west branch faster than estimated. It is
  an open item.
* Runs s2, s9, s11 and s13 were each a single draw: the same runs show the
  repairs and trunk routes moving by 10 to 20 ps with small clock changes,
  so one run per rule does not settle a rule.
* The SRAM feed was not changed on release 1.2's layout.
