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
