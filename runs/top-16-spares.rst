top-16: spare groups at both levels
===================================

Release 1.1 had no spare cell at either level, so a fault found after
tape-out could not be mended in the metal layers alone. Release 1.2 adds
spare groups by the flow, not by the RTL, as ``doc/plan.rst`` (Spare cells)
derives them: 13 LVT cells a group (1.414 um2), every input on the group's
TIELO and every output open, 25 groups in each tile on a 5 x 5 lattice and
57 at the top over twelve areas found by query. They are placed and fixed
after the taps, before the design's own cells, by ``flow/tile/spares.tcl``
and ``flow/top/spares.tcl`` with the shared procedures of
``flow/common/spares.tcl`` (commit 6d69428).

Checks
------

``make check-tile`` and ``make check-top``, which CI runs, call
``scripts/check_spares.py`` on the placed DEF. It counts the groups by area
against the plan, checks that each group holds the 13 cells, stands FIXED
and abutted in one row, has every input on its own TIELO and the flop's clock
on a clock net, leaves every output open, and measures the distance from
every register to the nearest group's centre. With one group deleted from
the placed DEF it fails at both levels (``FAIL  count  tile: 24 groups,
expected 25`` and ``FAIL  count  gather: 9 groups, expected 10``). The own
check ``own-spares`` runs it on the routed layouts of both levels and also
compares every spare cell with the placed layout; ``own-bad-inputs`` sees
it fail on a routed tile DEF with one spare cell moved.

The routed layouts of run full-09:

.. code-block:: text

   PASS  reach          1659 registers, worst 8.1 um (g_lane\[3\].u_evaluator.partial1_t1\[8\]$_DFF_P_ to spare_tile_1), bound 20 um
   PASS  kept           325 spare cells of the placed layout, 0 removed, moved or resized
   PASS: 0 failed, 25 groups, 325 cells, 35.4 um2

   PASS  reach          5145 registers, worst 18.7 um (u_apb_regs.u_reg_file.counter_q\[134\]$_DFFE_PP_ to spare_gather_3), bound 20 um
   PASS  revision       8 revision ties, 8 FIXED, farthest 3.8 um from a group
   PASS  kept           741 spare cells of the placed layout, 0 removed, moved or resized
   PASS: 0 failed, 57 groups, 741 cells, 80.6 um2

Before and after
----------------

=========================================  ===========  ===================================
figure                                     release 1.1  release 1.2
=========================================  ===========  ===================================
spare groups, each tile                    0            25
spare groups, top                          0            57
spare cells, block                         0            3,341 (8 x 325 and 741)
worst distance, register to group, tile    --           8.1 um
worst distance, register to group, top     --           18.7 um
spare area, tile                           --           35.4 um2 (1.67% of 2,119.0)
spare area, top                            --           80.6 um2 (1.74% of 4,643.0)
spare power at TT, workload, block         --           0.28 mW (top 0.081, each tile 0.025)
SLVT share of the block                    4.38%        3.21%
=========================================  ===========  ===================================

Sign-off needs no exception for the spares: its structure, equivalence, RTL
and placement checks passed with no entry that names them, the spare flops
being registers whose outputs nothing reads (run full-09). The spare cells count in
sign-off's cell figures, cell area and power like other cells. They are LVT,
so the SLVT share falls slightly. Their gates and ties leak only, since every
input is constant; the spare flops are clocked, so most of the spares' power
is in their clock pins.

What failed or went unchecked
-----------------------------

* A first version put the spare flops under dont_touch after the tree. The
  top's routed repair then stopped on a clock leaf that it meant to buffer
  (``RSZ-3006 ... spare_apb_0_sdfh_1 is under dont_touch``), so the flops
  carry no dont_touch. Their constant inputs and open output give no repair
  a reason to change them, and ``own-spares`` confirms it on the routed
  layouts.
* Placed as sinks on the tile's root beside the clock gates, the tile's
  spare flops were clocked 25 ps before every register and set the skew
  through both levels (run top-18). They now join the nearest leaf after
  the tile's tree.
* The spares changed the placement of both levels and with it the top's
  clock tree. Top setup at SS fell to the figure that run top-18 traces.
* No metal-only change was made with the spares. That their pins can be
  reached in metal alone was not tried.
