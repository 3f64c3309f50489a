Tile run 02: routed timing on extracted wires
=============================================

Run 01 read an insertion delay of 123 ps at SS, while the tree builder had
estimated 185 ps. The router's extraction had run, but the timer warned
that the wires had no parasitics: in that session the extracted values
reach timing only through a SPEF file.

::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

Fix
---

The routed reports and the abstract views now write the extraction as SPEF
and read it back in the same session, one corner a session. The layout is
that of run 01, unchanged. Commands: ``make report-routed-tile
tile-abstract`` at commit a094b9b.

=====================  =================  =================
figure                 without wires      extracted
=====================  =================  =================
insertion, SS          122.9 ps           174.0 ps (170.0 to 177.2)
insertion, TT          90.0 ps            126.9 ps
insertion, FF          71.4 ps            99.9 ps
spread at the flops    13.4 ps (SS)       7.2 ps (SS)
setup WNS, SS          +66.2 ps           +47.0 ps
hold WNS, FF           +1.5 ps            +13.8 ps
=====================  =================  =================

The insertion now meets the tile's share of the block's clock budget (about
170 ps, at most 200, skew within 30). ``clk`` to ``out_valid`` in the slow
view is 239 ps, the insertion plus the clock-to-output of the flop.

What failed or went unchecked
-----------------------------

The setup slack at SS reads 22 ps lower here than in sign-off (run 03). The
worst path is the same (``t0_raw_depths[67]`` to ``scan_out[0]``, arrival
315.7 against 313.1 ps), but the output delay counts from the reference
pin's clock arrival with the early derate (160.6 ps), where sign-off takes
187.1 ps. The flow's figure is the more pessimistic one.
