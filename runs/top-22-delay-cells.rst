Run top-22: delay cells of the 1.25 GHz grade's top
====================================================

Layout c5, the 1.25 GHz grade's release layout, holds 5,978 delay cells in
the top and 7,722 in the block (218 in each tile), 222 over the aim of 7,500.
Run top-19's three attempts changed when and on which clock the hold repair
reads. This run reads instead the delay that each chain of cells gives
against the delay that its endpoints need, finds the cause in the routed
hold repair, and judges a fix on three placements.

Reading
-------

``make GRADE=1250 delay-chains-top`` (``flow/top/delay_chains.tcl``) times
the routed top at FF in mode func on its extracted wires. A chain is a run of
delay cells in which each cell drives the next alone. Its slack is the hold
slack through its last cell, and its need is the delay that its endpoints
want at the routed repair's margin of 7 ps once the chain's own cells are
taken out (7 ps less the slack plus the chain's delay). Fewest is the count
of the kit's longest cell in place (``HB4xp67`` RVT, 40.8 ps median at FF on
c5) that covers each need, and over is the chain's cells beyond it. The
groups are those of the delay cell report. On layout c5:

=================================  ======  =====  ======  ======  ======  ======  =====
endpoint group                     chains  cells  slack,  delay,  need,   fewest  over
                                                  ps      ps      ps
=================================  ======  =====  ======  ======  ======  ======  =====
quad input registers, input port   921     1,976  29.9    70.8    47.0    1,716   260
broadcast registers, skew          903     1,831  39.4    44.5    10.8    719     1,112
SRAM inputs, SRAM input hold       684     962    51.8    29.5    -15.5   207     755
fill parser registers, input port  257     676    35.6    71.8    42.2    469     207
quad hold registers, skew          144     203    34.4    16.5    -9.2    29      174
gather registers, skew             73      129    58.8    51.1    0.4     37      92
all groups                         3,139   5,978                          2,748   3,230
=================================  ======  =====  ======  ======  ======  ======  =====

Slack, delay and need are medians. A quad bit needs 47.0 ps, more than the
longest cell gives, so two cells a bit is the floor, and the quad group
carries 2.15. The cells are not too short for the need. The chains give
more delay than their endpoints need: the median quad bit lies 22.9 ps over
the margin, the median broadcast chain 32.4 ps.

The cells beyond the need come from the ECO's hold repair after detailed
routing. Against the global-route database, that repair inserted 1,441 cells
on c5 (994 ``HB1xp67`` RVT cells in broadcast chains) and resized 2,576,
mostly from LVT to RVT, which adds 6 to 11 ps a cell (1,424 of the quad
group's cells).
The same layout was built again byte for byte with hold reports around the
repair. Before it, the worst hold was +4.5 ps and three ends lay under the
7 ps margin, two of them quad bits. The repair then also padded and slowed
ends that met the margin:

===============================================  ==============  =============
end                                              before repair   after repair
===============================================  ==============  =============
``u_quad_input.stage_data[0]``, HB4 and HB3      +16.9 ps, LVT   +30.5 ps, RVT
``u_broadcast.prim_depths[133]``, BUF and HB2    +25.7 ps        +43.9 ps, two
                                                                 HB2 RVT
===============================================  ==============  =============

The place-and-route tool's repair keeps slack in hand at ends that already
meet its margin unless told otherwise (``tools/README.rst``, Hold repair on
the routed top), and in the ECO that is paid in delay cells.

Fix
---

The routed repair is a setting, ``TOP_ROUTED_HOLD_ENDS``. With ``all``, the
default, the repair runs as before. With ``missed``, which the 1.25 GHz
grade's ``flow/top/config_1250.mk`` sets, it pads only the ends under its
7 ps margin, through the hook ``repair_hold_missed_ends`` in
``tools/repair_hooks.tcl``. On c5's placement it then inserted one cell and
resized two.

The 1.125 GHz grade reads ``all``, and its top built on this flow from main's
synthesis (build ``dc-g1125``, commit 7d5f0ca) gave top DEF ed2e5803 and top
GDS 553a9598, release 1.3's.

Three placements
----------------

Each placement was laid out with the fix from the same netlist and tile as
c5, s2c and s3c (seeds 2 and 3, ``GLOBAL_PLACEMENT_ARGS=-random_seed N``).
The top's setup and hold are the flow's routed report and sign-off's slack
check, port skew is sign-off's clocks check, and flat timing and insertion
are the own checks. Power and drop come from sign-off's power and drop
checks on the release placement alone. The tile is tile-07's in every row
(setup +55.1 ps at SS, hold +8.5 ps at FF).

=====================================  ==========  ========  ========  ========  ========  ========  ========
figure                                 aim         c5        dc-s1     s2c       dc-s2     s3c       dc-s3
=====================================  ==========  ========  ========  ========  ========  ========  ========
delay cells, top                                   5,978     4,495     5,301     4,093     5,622     4,133
delay cells, block                     7,500       7,722     6,239     7,045     5,837     7,366     5,877
setup at SS, top, flow, ps             +10         +80.8     +82.0     +77.2     +77.4     +81.7     +83.3
setup at SS, top, sign-off, ps         +10         +82.2     +82.3     +81.0     +80.1     +79.0     +79.1
setup at SS, flat, ps                  +10         +50.8     +50.8     +50.9     +50.9     +41.0     +41.2
hold at FF, top, flow, ps              +5          +7.0      +7.0      +7.1      +7.1      +9.0      +7.4
hold at FF, top, sign-off, ps          +5          +7.0      +6.6      +3.8      +3.8      +8.6      +6.9
hold at FF, flat, ps                   +5          +7.0      +7.0      +7.1      +7.1      +8.8      +7.4
``clk`` port skew SS, TT, FF, ps       30          18.4,     18.4,     22.0,     22.0,     21.4,     21.6,
                                                   14.1,     14.2,     17.0,     17.1,     17.0,     17.1,
                                                   11.4      11.5      14.9      14.9      14.4      14.5
insertion at SS, both levels, ps       595         352.8 to  352.8 to  342.1 to  342.1 to  379.7 to  379.7 to
                                                   402.9     402.9     399.0     399.1     419.3     419.3
skew at SS, both levels, ps            85          50.1      50.1      57.0      57.0      39.6      39.5
power at TT, sustained workload, mW    166.5       158.97    158.82    -         -         -         -
static drop summed, VDD                3%          2.63%     2.63%     -         -         -         -
SLVT share of the block                25%         6.97%     7.04%     -         6.90%     -         6.81%
tile input minimum, ps                 30          38.5      38.5      -         42.2      -         43.2
delay cells' area, um2                             485.8     398.6     410.5     339.8     448.0     360.7
delay cells' power at TT, mW                       0.711     0.547     -         -         -         -
delay cells' leakage at TT, uW                     0.90      1.39      -         -         -         -
=====================================  ==========  ========  ========  ========  ========  ========  ========

Hold figures hold in both modes, which read the same. On dc-s1 the die, rows,
pins, power grid, macros, spare cells and revision ties of the DEF equal
c5's, every spare cell is free and in place, and the boundary comparison and
the tile input minimum pass. The delay cells' power falls by 0.164 mW, while
their leakage rises by 0.49 uW, because the cells that the repair had swapped
to RVT stay LVT.

The fix is adopted. Every figure keeps its aim on the release placement, and
the delay cells fall by 1,208 to 1,489 in the top on all three placements,
with their area and power lower. The layout that the flow now builds on the
release placement is layout c6: with the setting in the grade's
configuration (commit ecc511e, build ``dc-c6``) the flow rebuilt dc-s1's
top byte for byte (DEF b3f67d53, GDS fdf4c976).

After the fix, ``make GRADE=1250 delay-chains-top`` on c6 reads the quad
group at 1,899 cells in 920 chains, 89 over the fewest, with its median bit
10.8 ps over the margin. The largest excess left is the SRAM inputs' (924
cells, 702 over the fewest), whose ends need no delay at FF on the routed
clock. Those cells come from the fan-out delay cells put in on purpose and
the repair after the tree on estimates, which this run leaves as they are.

What failed or went unchecked
-----------------------------

* Seed 2's top reads +3.8 ps of hold in sign-off, under the aim of +5 ps,
  with and without the fix, on ``u_gather.coverage_q[10]`` to
  ``u_apb_regs.u_reg_file.evaluated_q[10]``, a path without delay cells that
  the flow and flat timing read at +7.1 ps. The release placement reads
  +6.6 ps.
* On the release placement sign-off's hold fell from +7.0 to +6.6 ps
  (``apb_pwdata[2]``, which the repair no longer pads beyond the margin).
* The whole sign-off of layout c6 (DRC, LVS, function and the rest) and its
  hand-off were not run, nor the own checks of function (x-check, random
  starts, scan flush, bad inputs). Power and drop were judged on the
  release placement alone, and SLVT and the tile input minimum of s2c and
  s3c were not run.
* The repair after the tree pads in the same way. With it padding only the
  ends under its margin too (layout dc-m2, not kept), the top held 4,369
  delay cells but its setup fell to +48.2 ps, so that repair is unchanged.
