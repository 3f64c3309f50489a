Tile run 03: sign-off of the routed tile
========================================

The routed tile of run 01, with the views of run 02, was run through the
whole sign-off, ``signoff run signoff/nzt_tile.toml -j 8 --record``, at
commit fdb6c0c. Every check passed but gatesim, and the main figures were
written to ``runs/signoff.csv``.

Results
-------

::

    PASS  slack        30 of 30 items passed, 32 s
    PASS  clocks       10 of 10 items passed, 194 s
    PASS  routing      6 of 6 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 68 s
    PASS  drc          3 of 3 items passed, 288 s
    FAIL  gatesim      0 of 8 items passed, 232 s
    SIGNOFF FAIL nzt_tile (not signed off): 25 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

===================  =======  =======  =======
figure               SS       TT       FF
===================  =======  =======  =======
setup slack, func    +69.2    +107.2   +128.2
hold slack           +40.0    +22.1    +13.7
clock arrival        172.5    126.0    99.4
===================  =======  =======  =======

Times are in ps. Clock skew is 7.1 ps, port skew 3.4 ps and the largest
clock slew at the flops 24.2 ps. Cell area is 2,300.7 um2 (69.0% of the
core with taps), power 9.49 mW at TT and the static drop 0.30%.

Gate-level simulation
---------------------

All eight runs (four tests, on the synthesized and on the final netlist)
fail from random start 3 on the ``no_underflow`` assertion of
``nzt_output_queue``, in the top, at the first clock edge. The RTL bench
alone, with the same random start (``+verilator+rand+reset+2
+verilator+seed+3``), fails the same way, and from start 4 too, so the tile's
netlist is not the cause. ``rst_core_n`` comes from the last, plain flop of
``nzt_reset_sync``, which can power up at 1, so ``disable iff (rst_core_n
!== 1'b1)`` does not hold the assertion off before the reset has acted. The
item stands in ``signoff/pending``.

What went unchecked
-------------------

The deck ran on 36 of the die's 49 windows of 10 um. Equivalence and the
RTL comparison hold ``scan_en`` at 0 and leave out ``scan_out``. The chains
were checked apart from sign-off, by ``make flush-routed-tile`` on the
routed netlist (830 and 829 flops, 0 errors).
