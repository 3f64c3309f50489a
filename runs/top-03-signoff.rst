Top run 03: first whole sign-off
================================

The routed top of run 02 (layout of commit dfa0a16, with the tool setting
of commit b23af55 that gives the same grid) was judged with ``signoff run
signoff/nzt_top.toml -j 8``. It failed on four checks and passed 26:

::

    FAIL  ir           0 of 2 items passed, 484 s
            fail drop/VDD: 3.2857 % (at most 2.5), 23 mV at clkbuf_2_1__f_clk (203.094, 141.21)
            fail drop/VSS: 2.5437 % (at most 2.5), 17.8 mV at clkbuf_2_1__f_clk (203.094, 141.48)
    FAIL  drc          3 of 4 items passed, 1226 s
            fail rule/V6.S.1-2-3: 2415 of 'Min. spacing between V6 : 45nm' at (79.60, 146.18) in nzt_top ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail nzt_tile: build/signoff/nzt_tile/report.json says PASS, but changed since: rtl/nzt_pkg.sv, rtl/nzt_top.sv
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nzt_top (not signed off): 26 passed; failed: ir, drc, levels, record

Timing passed at every corner and in both modes (setup +24.3 ps, hold +9.1
ps), as did electrical, routing, LVS, gate-level simulation, equivalence
and power (151.8 mW).

Causes and fixes
----------------

The drop peaks along the strip's bottom row at x 140 to 220 um, where the
clock buffers and the broadcast repeaters draw the most current, 5.4 um of
M1 and M2 rail from the nearest M5 strap of the top grid. With the straps
halved to 5.4 um (commit e8da924), a layout rebuilt from the same netlist
in ``build/top-ir`` read 2.22% (15.6 mV) on VDD and passed the drop check
(``--only ir``). That layout routed with 286 tracks of global overflow, no
router violation and +31.6 / +12.0 ps of setup and hold in the ECO's own
report, but it had no whole sign-off.

The V6 faults lie in the grid's stacks through M6 and M7, whose cuts
pdngen puts 34 nm apart against the deck's 45 nm. No ``-cut_pitch`` has
been given to those connects yet.

The tile's whole sign-off was run again after the scan-port change of the
RTL and passed (27 checks), which clears the levels failure for the next
top run. The record row is written by the first passing run with
``--record``.

==============  =========  ==================
check           run 03     rebuilt layout
==============  =========  ==================
ir, VDD         3.29%      2.22% (PASS)
ir, VSS         2.54%      PASS
drc             2,415      not run
levels          FAIL       tile run PASS
==============  =========  ==================

What went unchecked
-------------------

The rebuilt layout with the denser M5 straps was judged at the drop check
alone, and the products under ``build/top/final`` are still those of run
02.
