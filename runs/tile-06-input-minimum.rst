tile-06: the tile's minimum input delay and its hold cells
==========================================================

Cause
-----

Each tile of release 1.0 held 2,769 delay cells, 2,111 of them ahead of
its T0 registers. The tile's constraints gave every input a minimum delay of
0 from the register at the mean clock arrival, so the tile padded each
broadcast bit for the late clock of its T0 register against the early clock
of that reference, 10 ps of uncertainty and the 15 ps margin, some 45 ps in
all. The top never delivers a broadcast bit that early. Flat timing of
release 1.0 at FF (``make own-boundary``, the layout of full-02) reads the
earliest broadcast bit at a tile pin 33.8 ps after the tile's reference clock
(``u_tile1/in_raw_depths[48]``, falling), and at the first cell inside the
tile 40.3 ps after it.

Fix
---

The broadcast inputs (every ``in_*`` port, 669 bits) get a minimum input
delay of 30 ps, in the functional and in the shift constraints. That keeps
3.8 ps of the measured arrival at the pin, which is an allowance for the
model alone: the top reads the new hold arcs and pads any broadcast net that
would come sooner, and ``make own-boundary`` holds every one of the 5,352
tile inputs of the routed block to the minimum in flat timing at FF (doc
``own_checks.rst``, Tile input minimum).

The first build set the minimum in the functional constraints only. In shift
mode the T0 registers' D pins are still timed, and the routed tile then
missed shift hold at FF by 15.0 ps (``in_prim_plane[16]`` to
``t0_prim_plane[16]``), so the shift constraints carry the same minimum. The
tile's port entry in ``signoff/nzt_tile.toml`` allowed a minimum of 0 only
and failed sign-off's ``sdc`` check on all 669 pins; it now allows 3.4% of the
period (30.2 ps).

Results
-------

========================================  ===========  ===========  ===========
figure (routed tile)                      release 1.0  minimum      full-07
                                                       alone
========================================  ===========  ===========  ===========
delay cells                               2,769        1,181        277
of them ahead of T0                       2,111        529          125
on scan hops                              479          472          18
setup at SS, ps (flow's report)           +47.0        +60.7        +55.5
hold at FF, ps (flow's report)            +13.8        +14.8        +10.7
setup at SS, ps (sign-off)                +69.2        -            +77.4
hold at FF, ps (sign-off)                 +13.7        -            +10.6
cell area, um2 (sign-off)                 2,300.7      -            2,097.7
power at TT, mW (sign-off)                9.49         -            8.74
========================================  ===========  ===========  ===========

The middle column is the flow of commit 31dadbc with the minimum added, which
reproduced run top-12's tile; it went through no sign-off. The last column is
the tile of run full-07 (commit fad6c61), which adds the chain order after the
tree (run top-14) and the margins of release 1.1 (hold 10 ps, setup 40 ps).
The delay cells are counted by ``flow/top/delay_cells.tcl`` on the routed
databases. The flow's worst setup path is the ``out_valid`` or ``scan_out``
output in both releases, and sign-off reads a higher setup slack than the
flow's report in both.

The first full-07 run of the input minimum check judged the arrival at the
top's driver of each tile pin and failed by 3.6 ps on six pins of
``u_tile2``, which the check at the pin itself passes with 17.5 ps to spare
(``full-04-signoff.rst``, full-07, and ``doc/own_checks.rst``, Tile input
minimum). On full-07's layout the earliest tile pin reads 41.4 ps after the
tile's reference clock.

Report lines
------------

The input minimum check of ``make own-boundary`` on full-07's layout, at
commit 3225bbb (``build/own/boundary/table_input_minimum.txt``):

::

   tile      pins    clock  earliest  minimum  at pin                    driver first cell  under  none
   u_tile0    669    228.8      41.4     30.0  in_raw_depths[20] rise      39.5       41.4      0     0
   u_tile2    669    249.4      47.5     30.0  in_planes[337] rise         26.4       47.7      0     0
   input minimum: PASS, 5352 of 5352 pins, earliest 41.4 ps at u_tile0/in_raw_depths[20] rise against 30 ps, margin 11.4 ps

and the tile's own sign-off of full-07 (``build/signoff/nzt_tile/report.json``):

::

   hold/func/FF    0.01063 ns (at least 0), g_lane[3].u_evaluator.biased_sum_t2[2]$_DFF_P_/QN to g_lane[3].u_evaluator.biased_sum_t2[7]$_DFF_P_/SI
   hold/func/SS    0.010752 ns (at least 0), in_prim_plane[5] to t0_prim_plane[5]$_DFF_P_/D

What failed or went unchecked
-----------------------------

- The first build set the minimum in the functional constraints only and
  missed shift hold by 15.0 ps; the tile's port limit in its sign-off
  configuration first failed the ``sdc`` check on all 669 pins (both under
  Fix above).
- The check's first form judged the arrival at the top's driver and failed
  on full-07's layout by 3.6 ps on six pins of ``u_tile2``. It now judges
  the pin, from the session with the tiles as models, whose pin load is the
  model's pin capacitance rather than the tile's input wire; that makes the
  figure a little early, which is on the safe side, but by how much was not
  measured.
- The top's sign-off does not judge the minimum: it reads the model's hold
  arcs, which include the tile's own hold to spare. A later top could
  therefore deliver a bit earlier than 30 ps and still pass its sign-off;
  only the own check would see it.
