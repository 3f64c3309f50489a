Run tall-07: three placements of 34b1022 and the release layout
===============================================================

Before 34b1022, the fill parser's clock slew of run tall-06 was first
attacked by placing its gates at their registers' centre
(``TOP_GATES_AT_SINKS``) with the fill region over the whole upper side
region. The port registers then stood 61.3, 51.0 and 55.1 ps apart at SS
on the three draws, the third with -36.8 ps of setup, so that was not kept.
34b1022 makes the fill region 64 um tall again instead.

The three draws of 34b1022, as in run tall-06 (the flow's routed report;
port skew at SS, TT and FF):

====  ==========  ======  ======  ===========  ===================  =====  =====
draw  overflow    setup   hold    insertion    port skew            delay  DRC
====  ==========  ======  ======  ===========  ===================  =====  =====
w1    31 / 66     +49.6   +7.0    428 to 488,  49.9 / 33.6 / 24.3   5,994  none
                                  59.7 ps
w2    36 / 59     +0.5    +7.8    396 to 491,  61.0 / 47.5 / 40.5   7,248  none
                                  94.7 ps
w3    22 / 46     +60.1   +7.8    429 to 496,  39.9 / 22.6 / 18.5   6,228  none
                                  67.0 ps
====  ==========  ======  ======  ===========  ===================  =====  =====

W3 became the release layout, drawn by default from 34b1022 on. Two more
changes were then made on the same placement, each for a check that its
sign-off failed:

* 18c215c: 67.2 ps of clock slew at TT on 30 pins against 60 ps, at
  ``u_fill_parser.header_expected_q``. The routed clock step had moved six
  fill parser registers onto the buffer that clocks an SRAM alone, whose
  heavy pin stands at the far end of the SRAM's edge. An SRAM's own buffer
  is no leaf for that step any more.
* 950f50f: 65.2 ps of clock slew at TT on 25 pins, at the APB region's spare
  flops. Their leaf stood 60 um away in the lower row channel, because only
  a placement region's members may stand in it and the rows around it are
  cut. After the tree, a leaf more than 30 um from its registers' centre
  moves there and joins the region it lands in (``TOP_LEAVES_AT_SINKS``);
  19 leaves moved, and the worst clock slew at TT in the flow's extraction
  fell from 61.1 to 43.8 ps.

The release layout at 950f50f (DEF f55e5e9c), in the flow's routed report:

=====================================  ============================
figure                                 release layout
=====================================  ============================
overflow, trial / after the tree       22 / 65
setup at SS / hold at FF               +57.3 / +7.2 ps
insertion at SS through both levels    425.4 to 493.5 ps, 68.1 ps
port registers at SS / TT / FF         42.4 / 27.2 / 18.9 ps apart
delay cells                            6,034
DRC after detailed routing             none
worst path                             ``fill_data`` into the fill
                                       parser, 167 um
=====================================  ============================

On w1 the quad input's branch set the port registers' spread (49.9 ps, over
sign-off's bar of 44.4), and on w2 the fill port's setup fell to +0.5 ps,
with the fill parser's registers clocked early. ``tall-07-routed.png`` is
the release layout at 0.45 um a pixel.
