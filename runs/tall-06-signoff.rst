Run tall-06: three placements of 015fe79 and a sign-off
=======================================================

Three draws of global placement of ``nzt_top``'s netlist with the flow of
015fe79: the default draw (w1), seed 2 (w2) and seed 3 (w3), each from
placement to GDS with ``make place-top route-trial-top check-top route-top
report-routed-top report-budgets-top OUTLINE=tall``. Figures are the flow's
routed report: setup at SS, hold at FF, insertion through both levels at
SS, port skew the spread of the ``clk`` port registers at SS, TT and FF.
``make check-top OUTLINE=tall`` passed on all three, with every register
within 18.0 to 18.8 um of a spare group (bound 23 um).

====  ==========  ======  ======  ===========  ===================  =====  =====
draw  overflow    setup   hold    insertion    port skew            delay  DRC
====  ==========  ======  ======  ===========  ===================  =====  =====
w1    36 / 82     +79.5   -5.6    432 to 519,  56.7 / 42.7 / 35.1   6,247  none
                                  87.6 ps
w2    17 / 63     +62.6   +7.9    445 to 505,  32.7 / 25.9 / 28.1   5,949  none
                                  59.8 ps
w3    60 / 82     +63.1   +7.7    428 to 540,  44.1 / 31.2 / 28.0   6,662  none
                                  112.3 ps
====  ==========  ======  ======  ===========  ===================  =====  =====

W2 met every aim in this report, and built again in the working folder at
8 router threads it gave the same DEF to the byte (d68fd1c1) as at 4.
Its sign-off (``make signoff-top OUTLINE=tall``, stopped after 26 of its
checks) passed placement, the grid, LVS, slack, corners, IR, power,
bench, coverage, gate-level runs and mutants, and failed two:

* ``electrical``: 18 pins of the ``scan_en`` nets read up to 365 ps of slew
  at SS against 320 ps (``u_broadcast.raw_depths[701]``). The flow's
  timing holds ``scan_en`` at 0 in function and so did not see them. With
  the case taken off, the flow's report reads 384 ps on the same pin.
* ``clocks``: 87 ps of clock slew at TT on 215 pins of the fill parser,
  against 60 ps. The fill region then took the whole upper side region;
  its data gate stood at the band and the leaves behind it 60 um from
  their registers.

34b1022 mends both: the slew repair after routing reads the scan enable's
nets with the case taken off (``TOP_ECO_SCAN_SLEWS``), and the fill region
is 64 um tall again, with a spare area over the rest of the upper side
region. Run tall-07 has the placements that follow.

The misses of the other two draws:

* w1, hold: ``u_broadcast.coverage[9]`` into ``u_tile0``'s input reads
  -5.6 ps at FF. Tile 0's clock pin is reached 31 ps before the launching
  register (205.4 against 236.2 ps), more than the tile's 30 ps input
  minimum allows, and the routed repair does not pad into a tile pin. Port
  skew: the quad input's branch, 44.0 ps late at worst.
* w3, insertion spread 112.3 ps: the gather's data gate registers, late on
  purpose by a target of +15 ps, stood at +30.6 ps, and no leaf or passed
  buffer within reach brought them back; the quad input's branch reached
  +27.9 ps. Port skew 44.1 ps at SS is under sign-off's bar of 44.4 ps.

On w2 the trial route's cut lines read 66% and 63% of the horizontal
tracks across the lower and upper strips at x = 60 um, and M7 over the
near rows 45% and 44%. The plan's long paths at SS, with the tiles' models
(``make report-budgets-top OUTLINE=tall``):

=============================  ==========  ==========
path                           length, um  slack, ps
=============================  ==========  ==========
``fill_valid`` to the arbiter  261         +62.2
fill parser to the SRAM        268         +127.2
writes
broadcast to the farthest      300         +206.2
tile
stall to the tiles' ``stall``  181         +234.9
pins
tiles' outputs to stage G's    314         +212.8
gate
``pm_ready``                   83          +102.8
``scan_in`` to the farthest    348         +83.7
tile
=============================  ==========  ==========

