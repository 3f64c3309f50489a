Verification
============

The pass masks of Notornis-ZT are defined by the reference model in
``model/nzt_model.py``, which follows the specification for any stream of
quads and fill beats in the order in which they are taken. The self-checking
testbench ``tb/nzt_tb.sv`` drives ``nzt_top`` at its ports and checks every
mask, every ready and every APB response against its own scoreboard
(``tb/nzt_tb_pkg.sv``), an independent SystemVerilog form of the same
function. At the start of every run the scoreboard is itself checked against
the model's vectors in ``tests/cases/``, which ``model/make_vectors.py``
writes. The testbench was written from the specification and the interface
document, not from the RTL. The one exception is the range of header delays
in the collision run, which was set from a probed run.

The testbench runs in the simulator of ``tools/README.rst`` and in
Verilator, which the sign-off uses. Its SRAM and kit-cell models are in
``sim/models/``. Both simulators see the same stimulus, because every
random draw is a statement of its own. The sign-off's bench must not reach
inside the design, because the same bench also runs on netlists. The only
probe into the design is therefore in ``tb/nzt_tb_probe.sv``, which binds
into the testbench in the runs of ``make bench-random-start`` and is not
part of the sign-off's bench.

Runs
----

==========================  =================================================
run                         what it checks
==========================  =================================================
``+test=directed``          the model's directed vectors: rounding ties,
                            clamping at both ends, the largest coordinates,
                            identity passes (also with ``z`` one above the
                            evaluated depth), raw tiles, every selector,
                            slots 127 and 128, uncovered pixels
``+test=peak``              steady traffic with ``pm_ready`` high: peak
                            pixels a cycle and the latency
``+test=workload``          20,000 cycles with ``pm_ready`` low in a random
                            30% of cycles: masks bit-exact, no quad lost or
                            repeated, throughput
``+test=fill_order``        fills and quads to the same slots in acceptance
                            order, planes to raw and back, a raw header for
                            slot 200, ``pm_ready`` dropped in every phase of
                            a packet, never both readies
``+test=bad_header``        malformed headers whose data beats look like
                            headers, the sticky error bit and counter
``+test=late_ready``        a receiver that raises ``pm_ready`` only after
                            ``pm_valid``, from reset and in mid-traffic
``+test=reset_core``        ``rst_n`` alone in every phase of the clock, of
                            a packet and of the receiver; the last beat of a
                            packet frozen in stage I; accesses during the
                            reset; ``rst_n`` in each cycle of a register
                            transfer; an access in each of the first pclk
                            cycles after ``rst_n`` rises
``+test=reset_apb``         ``apb_presetn`` alone in each pclk cycle of a
                            read and of a write transfer, and an access in
                            the first cycle after it
``+test=reset_both``        both resets together from traffic and in each
                            pclk cycle of a transfer, and an access in the
                            first cycle after them
``+test=apb``               the register map, counters against the
                            scoreboard, write-one-to-clear, unmapped offsets,
                            accesses in each phase relation of the clocks
``+test=random +seed=1``    a random mix of quads, fills, stalls and APB
                            accesses
``+test=collide``           a ``STATUS`` clear and a ``FILL_ERRORS`` load
                            against a bad header, in every alignment of the
                            two
==========================  =================================================

Two more plusargs change a run. ``+power_up=core_first`` lets both domains
run for 10 ns from their start state and then applies ``rst_n`` alone, and
10 ns after it ``apb_presetn`` alone. ``+power_up=apb_first`` does the same
in the other order. Without it both resets are low together for the first
30 ns. ``+probe`` makes the collision run require the probe.

Collisions
----------

Two rows of the interface's table of colliding requests (section "Where
requests meet") concern the register handshake. A write-one-to-clear of
``STATUS`` in the cycle in which a bad header sets ``FILL_ERROR`` must leave
the bit set, and a counter write in the cycle in which the counter counts
must win, with that cycle's event not counted. ``+test=collide`` tests both,
with ``FILL_ERRORS`` as the counter.

The request of an APB write crosses into ``clk`` through a synchronizer, so
the cycle in which the write takes effect depends on the phase of
``apb_pclk`` against ``clk``. In each trial the testbench therefore moves the
next rising ``apb_pclk`` edge to a set time after a ``clk`` edge, by
stretching one low phase, and starts the write at the falling edge after it.
A bad header is offered a set number of ``clk`` cycles (the header delay)
after the same edge, and its event does not depend on the phase. Each of 32
phases, a 32nd of the ``clk`` period apart, is run with 6 header delays for
each register. This places the event from three cycles before the write to
three cycles after it.

At the ports the outcomes must form a fixed pattern in every phase. Over the
delays, ``STATUS`` reads 0 while the event comes before the clear and 1 from
the delay at which it meets the clear. ``FILL_ERRORS`` reads the loaded value
up to and including the delay at which the event meets the load, and one more
from the next delay. Both writes take the same path, so the counter's step
must come exactly one delay after the status bit's. A reversed priority in
either register moves its step by one delay and fails the run. This check
uses nothing inside the design, so it is part of the sign-off's bench.

In ``make bench-random-start`` the probe records the ``clk`` cycle of each
register write and of each error event inside the register file. The
testbench then checks each trial's outcome against its offset and counts the
offsets. A run given ``+probe`` fails if no probe is bound, if a trial's
write or event was not seen, if a phase lacks an offset of -1, 0 or +1 for
either register, or if the two never met in one cycle. Every probed run
gives the same counts:

===================  ====  ====  ====  ====  ====  ====  ====
offset, clk cycles    -3    -2    -1     0    +1    +2    +3
===================  ====  ====  ====  ====  ====  ====  ====
``STATUS``             8    32    32    32    32    32    24
``FILL_ERRORS``        8    32    32    32    32    32    24
===================  ====  ====  ====  ====  ====  ====  ====

Every phase hits the same cycle once for each register. In 24 of the 32
phases the write takes effect one cycle earlier than in the other 8, so the
sweep reaches both latencies of the synchronizer.

Resets
------

Every reset pulse of the testbench lasts 20 ns, the specification's minimum
length. After each ``rst_n`` pulse the testbench requires the arbitrated
ready in the cycle after the fifth ``clk`` edge that follows the rise, and
the reset's scoreboard flush and the packet sent again are checked as in
normal traffic. An APB access that meets a reset must complete or be
abandoned as the interface states, and the access after it must be
unaffected.

========================================  =====================================
case                                      covered by
========================================  =====================================
``rst_n`` alone, minimum length           ``reset_core``, ``late_ready``, and
                                          the power-up of ``reset_core``
``apb_presetn`` alone, minimum length     ``reset_apb`` and its power-up
both together, minimum length             ``reset_both``
from a random start of every flip-flop    ``make bench-random-start``, seeds
                                          1, 2 and 3, every run
in mid-traffic                            ``reset_core``, ``reset_apb``,
                                          ``reset_both``, ``late_ready``
``rst_n`` in each cycle of a register     ``reset_core``: the fall in each of
transfer                                  48 ``clk`` cycles from the setup
                                          phase, for a read and for a write
``apb_presetn`` in each cycle of a        ``reset_apb``: the fall in each of
transfer                                  12 pclk cycles from the setup phase,
                                          for a read and for a write
both in each cycle of a transfer          ``reset_both``: as for ``reset_apb``
an access in the first cycle after        ``reset_core``: accesses set up in
``rst_n``                                 the cycle of the rise and in each of
                                          the next 5 pclk cycles; quads and
                                          fills offered through the reset
an access in the first cycle after        ``reset_apb``: an ``ID`` or a
``apb_presetn``                           ``FILL_ERRORS`` read set up in the
                                          cycle of the rise
an access in the first cycle after        ``reset_both``: as for ``reset_apb``
both
========================================  =====================================

A register transfer lasts about seven pclk cycles (33 ns) from its setup
phase until the acknowledge is low again on both sides, so the sweeps reach
every cycle of the four-phase handshake and the idle cycles after it. A read
that meets ``rst_n`` must return the register's value without
``apb_pslverr`` or zero with it. Once the ``clk`` domain is up again the
register must read its reset value, which a write served after the reset
would have changed. A write that meets ``apb_presetn`` must have taken
effect once or not at all.

In ``reset_core`` an access set up in the cycle in which ``rst_n`` rises, or
one pclk cycle later, completes with ``apb_pslverr`` = 1 and has no effect,
and from two cycles on it completes normally. The testbench accepts either
outcome up to three cycles, as the interface allows for three pclk cycles
after the ``clk`` domain leaves reset, and requires a normal completion from
four cycles on.

Random start state
------------------

The sign-off's bench check builds the testbench in Verilator with unique
initial values but runs it without ``+verilator+rand+reset+2``, so every
flip-flop and memory starts at zero in those runs. Only the sign-off's
gate-level check starts from random states, and it runs the netlists, not
the RTL.

``make bench-random-start`` runs every run of the bench once for each seed
(1, 2 and 3) in the simulator of ``tools/README.rst``, with every flip-flop
and memory word of ``nzt_top`` drawn at random from that seed and the probe
bound in. The testbench's own variables are not drawn. The reset runs then
start from random state with each reset alone at its minimum length
(``reset_core`` and ``reset_apb``) and with both together (every other run).
The verdicts and logs are written to ``build/own/bench-random/``.

Results
-------

All twelve runs pass on the RTL of commit ``9e40e10`` in the sign-off's
function checks (``signoff run signoff/nzt_top.toml --only
lock,design,bench,coverage,mutants``), which all pass. The runs took 8.9 s
together in Verilator, within the bench's budget of 40 s. The longest are
``collide`` (2.2 s for 33 us of simulated time), ``workload`` (1.6 s) and
``reset_core`` (1.5 s). The figures, which the specification's goals bound,
are:

===============================  ==========  ====================
figure                           measured    limit
===============================  ==========  ====================
peak pixels per cycle            32.00       at least 32
latency, cycles                  9           at most 12
stress pixels per cycle          22.483      21.952 to 22.848
stress cycles                    20,000      at least 20,000
``pm_ready`` low in the stress   29.70%      29% to 31%
===============================  ==========  ====================

The sign-off's coverage check reached 100% of the lines (292) and branches
(113) of the top's RTL. Its mutant check caught 30 of 30 mutants drawn over
all modules and 19 of 20 in control logic, against bars of 85% and 70%.
``+test=reset_core`` counts the wait states of an access during a ``clk``
reset, which catches a stuck synchronizer of the ``clk`` domain's reset
state into the APB domain. The one survivor is the fill parser's registered
``fill_valid`` (``stage_valid_q``) stuck at 1. It makes an idle cycle inside
a packet write the idle data to the packet's row, and the packet's next beat
then writes the right data over it. No quad can be taken inside a packet,
and after a reset the source must send the packet again, so no legal stream
shows the difference.

``make bench-random-start`` passes all 36 runs (12 runs, 3 seeds) in 26 s on
three cores, and each probed collision run reports 32 same-cycle hits for
each register.

Checks seen to fail
-------------------

Each new check was run once on a bad input, in the simulator of
``tools/README.rst``. A changed RTL module was a copy outside the
repository, given in place of the original, and a changed expectation was
made in a copy of the testbench.

=========================================  ========================  ========================================
bad input                                  run                       failure
=========================================  ========================  ========================================
``STATUS`` clear wins over a new error     ``collide``               STATUS 000111 and FILL_ERRORS 000111
                                                                     over the delays, in all 32 phases
event counted on top of a counter write    ``collide``               STATUS 001111 and FILL_ERRORS 001111,
                                                                     in all 32 phases
counter step expected at the status step   ``collide``               all 32 phases, on the correct RTL
STATUS 0 expected at offset 0              ``collide +probe``        STATUS read 1, expected 0
a count expected at offset 0               ``collide +probe``        counted 0, expected 1
header delays 23 cycles longer             ``collide +probe``        no trial at offsets -1, 0 and +1, no
                                                                     same-cycle hit
``+probe`` with no probe bound             ``collide +probe``        no probe is bound into the bench
register file acknowledges no request in   ``reset_core``            read with ``rst_n`` falling 0 cycles
reset                                                                into it gave 0 with no pslverr
readies one cycle late after ``rst_n``     ``reset_core``            fill port not offered at a packet
                                                                     boundary (passed with the ready check
                                                                     from the ninth edge)
normal completion expected from the rise   ``reset_core``            access 0 pclk cycles after ``rst_n``
                                                                     rose failed
write in flight expected to have no        ``reset_apb``             ``FILL_ERRORS`` read the written value
effect
``FILL_ERROR`` left out of reset           ``bench-random-start``    7 of 12 runs fail for seed 1, and
                                                                     ``reset_both`` for seeds 1, 2 and 3;
                                                                     from a zero start it passes
=========================================  ========================  ========================================

Revision 0x02
-------------

Revision 0x02 (``doc/plan.rst``, Revision 0x02) is tested by
``eco/tb.patch``, which the build applies with ``eco/rtl.patch`` to a copy of
the sources under ``build/eco/src``. The locked testbench in ``tb/`` stays at
revision 0x01 and still passes on release 1.2. The patch was written from
the changed specification by a helper other than the RTL patch's author, and
a second helper wrote an independent version of the same tests, which found
the same points of the specification open (both listed in run eco-01). The
patch sets ``ID_VALUE`` to 0x4E5A5402, gives the scoreboard
``FILL_OVERRUN`` and compares both ``STATUS`` bits wherever ``STATUS`` was
compared, and adds three tests:

==========================  =================================================
test, and the run it ends   what it checks
==========================  =================================================
``id_write``, ``apb``       six writes to ``ID``, each followed by another
                            kind of access, back to back, during traffic and
                            during a ``clk``-domain reset: ``apb_pslverr`` =
                            1, one wait state, read data zero, ``ID``
                            unchanged, and the counters and ``CTRL`` after
``fill_overrun``,           one bad header sets bit 0 alone and a second bit
``reset_both``              1; writing 1 to bit 1, bit 0 or both clears only
                            those bits, and 0 or bits 31:2 nothing; an APB
                            reset alone keeps both bits, a ``clk``-domain
                            reset of 20 ns clears them, and an access in the
                            first ``apb_pclk`` cycle after each is checked
``status_collide``,         a clear of bit 0, bit 1 or both against a bad
``collide``                 header, over 8 clock phases and 6 header delays,
                            from bit 0 alone set: clearing bit 0 leaves both
                            bits set only when the clear and the header meet
==========================  =================================================

The sign-off takes at most twelve runs of the bench, and release 1.2 has
twelve, so each new test runs at the end of the run named with it, after
that run's own test, and can also run alone (``+test=id_write`` and so on).
The stress and throughput runs are unchanged and give release 1.2's
figures. The reference model has no ``FILL_OVERRUN``, so the model's checks
take bit 1 from the scoreboard.

Known gaps
----------

* The port check of the collisions assumes that the error bit and the
  counter see a bad header in the same cycle and that every register write
  takes the same number of cycles. The probed runs confirm both for this RTL,
  but they run only in ``make bench-random-start``.
* The sign-off's bench runs start from zero state. Random starts of the RTL
  are covered only by ``make bench-random-start``.
* The probe names signals inside the register file. A change of those names
  stops the probed runs from compiling, which fails them.
* The testbench runs with ``EVALUATORS`` = 4 only. With 2 evaluators its
  arbitration check, which expects a quad slot in every cycle, does not
  hold.
* The model does not count ``STALL_CYCLES``, which depends on timing. The
  testbench counts it itself.
* Revision 0x02's bits are not tested with ``COUNT_EN`` = 0, nor with an
  APB reset from ``STATUS`` 0x1 or 0x2, and the new tests run at one seed.
  The ``collide`` test carries bit 1 into its scoreboard from what it reads.
