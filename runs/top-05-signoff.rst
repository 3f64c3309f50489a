Top run 05: whole sign-off of the changed grid
==============================================

The routed top of run top-04 (layout of commit df71e49, unchanged at
commit e4968e7) was judged with ``signoff run signoff/nzt_top.toml -j 8
--record``. It passed 28 checks and failed two:

::

    FAIL  electrical   11 of 13 items passed, 158 s
            fail slew/func/SS: 2 pins over; worst rebuffer6043/A 0.3425 ns (at most 0.32),
                 u_tile6/in_planes[302] 0.3208 ns (at most 0.3199)
            fail slew/shift/SS: 2 pins over; (the same two pins)
    PASS  ir           2 of 2 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1295 s
            note: the deck ran on 180 of the die's 899 windows; --seed draws others
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row nzt_top:record:run: remove the row
    SIGNOFF FAIL nzt_top (not signed off): 28 passed; failed: electrical, record

Timing passed at every corner and in both modes (setup +49.0 ps, hold
+9.7 ps in the recorded figures), as did LVS, routing, gate-level
simulation, equivalence, power (151.8 mW), the drop and the sampled DRC.

Cause
-----

Both pins hang on net ``net6042``, a broadcast bit that runs 218 um from
``u_broadcast`` to tiles 2 and 6 and to a repeater for tile 7. The ECO after
detailed routing had found the repeater's input over its limit and, since
the driver ``rebuffer6042`` was already a BUFx16f with no larger size,
had put a BUFx4 after it: a weaker driver on the same 45 fF of wire. The
flow's own routed report of run top-04 showed the pin at 340.3 ps, and that
line was not read when run top-04 was recorded.

Fix
---

The ECO (``flow/top/eco.tcl``, commit f9664a2) now splits a net whose
violating load is more than 60 um from its driver, or whose driver has no
size of twice its drive, with a repeater at the midpoint that takes every
load nearer to it than to the driver, and upsizes a near load's buffer to
twice its drive. A second round extracts the wires again and mends what the
first round's wires left. In the rebuilt layout the first round mended 28
nets, the second found none, and the flow's routed report shows no pin over
its limit (run top-06).

The record check fails because the pending row for it no longer covered a
failure; the row was removed for run top-06. The 18 figures this run wrote
to ``runs/signoff.csv`` were replaced by run top-06's.
