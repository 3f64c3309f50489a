Resets on a clock edge (run bench-02)
=====================================

The failing case
----------------

At 800 ps the testbench's ``reset_both`` test drops ``rst_n`` at 1228.4 ns,
on the ``clk`` edge of cycle 1535 itself, and counted that edge as the first
after the fall. In the zero-delay run the synchronizer takes the fall one
edge later, so ``fill_ready`` was still high at the testbench's third edge
(run top-21):

::

    [1230000] %Error: nzt_tb.sv:75: Assertion failed in nzt_tb.mismatch: cycle 1538:
      quad_ready 0 fill_ready 1 pm_valid 1 while the clk domain is in reset

Release 1.3's RTL failed the same run at 800 and 801 ps and passed it at
888.89 and 799 ps. In silicon such an edge lies inside the synchronizer's
recovery and removal window, so neither outcome can be required. The
specification now says so (commit 2bc41d3): a change at the instant of an
edge of its domain's clock may be taken by that edge or not, the reset table
names the two edges allowed on entry and exit, and every other count stays
exact (``doc/plan.rst``, Resets; ``doc/interface.rst``, Where requests meet;
``doc/integration.rst``, Resets).

The testbench change
--------------------

``tb/nzt_tb.sv`` was taken out of the lock for release 2.0, and the change
was written from the specification by a helper that did not write the RTL
(commits 93fe078 and e5bc360). Against release 1.3's testbench it changes 14
lines and adds 364. The diff is ``bench-02-nzt_tb.diff`` beside this file,
written by ``git diff v1.3 e5bc360 -- tb/nzt_tb.sv``.

* Each rising edge and each reset change note their time in ps. A change is
  on an edge when both fall in the same 1 ps time step, in either order of
  the simulator's events, and that edge is then the first after the change.
* After a fall on an edge the ``clk`` domain may be up or in reset at the
  third edge and must be in reset from the fourth. After a rise on an edge
  it may be in reset or up at the fifth and must be up from the sixth.
  ``apb_pready`` may be high at the third ``apb_pclk`` edge after a fall on
  an edge. Every other check is release 1.3's.
* ``reset_core``, ``reset_apb`` and ``reset_both`` end with pulses placed on
  an edge (by one period, ahead of the edge and behind it, and on a shared
  ``clk`` and ``apb_pclk`` edge in ``reset_both``) and 1 ps before and after
  one, each twice: with the ports busy and with a mask held waiting. The
  periods are measured on the running clocks. ``doc/verification.rst``
  (Resets on an edge) gives the steps and the outcomes counted.

Runs before and after
---------------------

==========================================  ========================  ==========================
check                                       before (run top-21,       after (commit b1279cb,
                                            release 1.3's bench)      working build)
==========================================  ========================  ==========================
``nzt_top_1250`` bench                      15 of 16, ``reset_both``  16 of 16
                                            failed
``nzt_top_1250`` gate-level                 22 of 24                  24 of 24
``nzt_top_1250`` coverage, mutants          stopped on the bench      lines 304 of 304, branches
                                                                      119 of 119; mutants 30 of
                                                                      30 and 19 of 20
``nzt_top`` bench, gate-level               16 of 16, 24 of 24        16 of 16, 24 of 24
``nzt_top`` coverage, mutants               299/299, 117/117; 30/30,  the same
                                            19/20 (run full-16)
``nzt_tile``, ``nzt_tile_1250``             7 of 7, 8 of 8; 53/53,    the same
bench, gate-level, coverage, mutants        8/8; 30/30, 20/20
==========================================  ========================  ==========================

The after column is ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` at each level. The gate-level
runs of ``nzt_top_1250`` used layout c5's final netlist. The control
survivor at the top is the fill parser's ``stage_valid_q`` stuck at 1, as in
release 1.3, killed by ``make test-fill-valid-mutant``. The four rows of
``nzt_top_1250`` left ``signoff/pending``, which is empty at every level.

``make test-release-counts`` ran release 1.3's testbench and the changed one
on the 1.125 GHz grade's RTL at 888.89 ps. All 12 runs gave the same quads,
masks, fill beats, packets and cycles, taken before the new steps; for
example ``reset_core`` 7,239 quads, 6,673 masks, 9,883 beats in 2,918
packets and 22,037 cycles. Given a release testbench whose peak window is one
cycle longer, the comparison failed with ``differs test-peak``.

Release 1.3 at its tag, with its own testbench: ``signoff run
signoff/nzt_top.toml --only lock,design,bench`` passed the bench (16 of 16)
and design, and the lock check failed only on the two limit files of the
1.25 GHz grade, which the tag predates.

Mutants of the synchronizer
---------------------------

``make test-reset-edges-mutant`` changes the plain stage of the reset
synchronizer in copies under ``build/``, in both domains or in one alone,
and runs the three reset runs with the steps on an edge and the steps beside
one apart, at 888.89 ps on the 1.125 GHz grade's RTL and at 800 ps on the
1.25 GHz grade's. The RTL passed. Of 72 verdicts 66 were kills, the same at
both periods:

=============================  ==================================================
change                         verdict, each domain alone and both together
=============================  ==================================================
one plain stage more           killed by both sets
one plain stage less           killed by both sets
entry one edge late            killed by both sets
exit one edge late             killed by both sets
exit one edge early            killed by both sets
entry one edge early           killed by the steps beside an edge; survives those
                               on one (six verdicts)
=============================  ==================================================

Entry one edge early survives the steps on an edge because the zero-delay
run never takes a fall at its own edge. The early mutant then enters at
the third edge, which the specification allows after a change on an edge.
The issue's cases (late entry or exit, early exit) are all killed by both
sets.

Weaknesses
----------

* The held ``ID`` write must end exactly after the fifth ``apb_pclk`` edge
  from the rise (fifth or sixth after a rise on an edge). The interface does
  not give that edge. It is read from "served again as a new access" and one
  wait state, and the RTL and netlists agree with it.
* Early entry is caught only by the steps beside an edge.
* The placements ahead of and behind an edge fix the order inside a time
  step for the zero-delay RTL only. On a netlist either outcome is accepted.
* Whether the domain is up at the open edge is read from ``quad_ready``,
  ``fill_ready`` or ``pm_valid``, one of which is high outside reset.
* No placement ahead of the edge is made on a shared ``clk`` and
  ``apb_pclk`` edge.
