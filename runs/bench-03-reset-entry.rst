bench-03: transfers at the edge at which the clk domain enters reset
====================================================================

With ``quad_valid`` held high, fill packets queued and ``pm_ready`` high, a
fall of ``rst_n`` between two rising edges of ``clk`` let a quad or a fill
beat be taken at the third edge after the fall, the edge at which stage I
takes its synchronous reset, so the transfer was lost. The arbiter loaded
``quad_ready`` and ``fill_ready`` at the second edge from ``rst_core_n``,
which only falls at that edge, so a ready was high for one cycle of every
reset entry.

Fix
---

The reset table now has both readies low from the second edge
(``doc/plan.rst``, Resets, commit 7ada8a1). The reset synchronizer gives
its third flip-flop's output as ``rst_next_n``, and the arbiter loads the
readies from it as well as from ``rst_core_n`` (commit fc90bab). The exit is
unchanged: the readies rise at the fifth edge after ``rst_n`` rises. The
APB port keeps its reset, because an access that completes at the edge at
which its domain enters reset was served in full before that edge
(``doc/interface.rst``, Where requests meet).

Test
----

``+test=reset_busy`` (commit 5d29938) drops ``rst_n`` 48 times between
edges so that the third edge after the fall is due each quad of a run of one
or four and each header and data beat of plane and raw packets, and every
run now checks at each edge that no transfer is taken while the domain is in
reset and that the readies are low from the second edge after a fall
(``doc/verification.rst``, Resets). On the RTL of commit e845265, in a copy
outside the tree, the simulator run of ``+test=reset_busy`` exited 1 with 96
mismatches, two at each fall:

.. code-block:: text

   ERROR: tb/nzt_tb.sv:75: cycle 161: quad_ready 1 fill_ready 0 2 edges after rst_n fell, where the readies must be low
   ERROR: tb/nzt_tb.sv:75: cycle 162: a quad taken 3 edges after rst_n fell, while the clk domain is in reset
   ERROR: tb/nzt_tb.sv:75: cycle 292: a fill header taken 3 edges after rst_n fell, while the clk domain is in reset
   ERROR: tb/nzt_tb.sv:75: cycle 424: a fill data beat taken 3 edges after rst_n fell, while the clk domain is in reset
   96 mismatches, the first 40 reported
   BENCH FAIL

The ready check also failed ``late_ready`` (3 mismatches), ``reset_core``
(363) and ``reset_both`` (64) there; ``reset_apb`` passed, since it leaves
``rst_n`` alone.

=========================================  ===================  ===================
run                                        RTL of e845265       RTL of fc90bab
=========================================  ===================  ===================
``+test=reset_busy``, 48 falls             fail, 96 mismatches  pass
sign-off bench, 1.125 GHz, 12 runs         not run              16 of 16 items
sign-off bench, 1.25 GHz, 12 runs          not run              16 of 16 items
``make test-release-counts``               not run              12 of 12 equal
``make test-reset-edges-mutant``           66 of 72 killed      66 of 72 killed
=========================================  ===================  ===================

The synchronizer mutants change the plain stage's output alone and leave
the third flip-flop, which the readies now also follow, as it is. Their set
of kills and survivors is the same on both RTLs. The messages of one stage
more and of entry one edge late changed: on fc90bab they are caught by
``pm_valid`` still high at the third edge with both readies low, where on
e845265 ``fill_ready`` was high as well.

Not run: the gate-level bench on the new netlists, which the release runs
cover.
