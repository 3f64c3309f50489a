Verification
============

The pass masks and the registers of Notornis-ZT are defined by the reference
model in ``model/nzt_model.py``, which follows the specification for any
stream of quads, fill beats and register accesses in the order in which they
are taken. The self-checking
testbench ``tb/nzt_tb.sv`` drives ``nzt_top`` at its ports and checks every
mask, every ready and every APB response against its own scoreboard
(``tb/nzt_tb_pkg.sv``), an independent SystemVerilog form of the same
function. At the start of every run the scoreboard is itself checked against
the model's vectors in ``tests/cases/``, which ``model/make_vectors.py``
writes. Revision 0x02's registers are compared with the model by a testbench
of their own, described under "Register tests" below. The testbenches were
written from the specification and the interface document, not from the RTL. The one exception is the range of header delays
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
                            cycles after ``rst_n`` rises; ``rst_n`` on and
                            beside a ``clk`` edge; ``reset_busy`` at the end
``+test=reset_apb``         ``apb_presetn`` alone in each pclk cycle of a
                            read and of a write transfer, and an access in
                            the first cycle after it; ``apb_presetn`` on
                            and beside an ``apb_pclk`` edge
``+test=reset_both``        both resets together from traffic and in each
                            pclk cycle of a transfer, and an access in the
                            first cycle after them; both on and beside an
                            edge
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
length, except those of resets on an edge (below), which last up to one
clock period more. After a fall of ``rst_n`` between edges, ``quad_ready``
and ``fill_ready`` must be low as sampled at the third ``clk`` edge and
after, and all three outputs of the ``clk`` domain must be low once it is
in reset. At every rising edge the testbench also checks that no quad and
no fill beat is taken while the domain is in reset by the reset table's
count, which runs from the third edge after the fall to the fourth after
the rise. After each ``rst_n`` pulse the testbench requires the arbitrated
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
``rst_n`` with both sources offering      ``reset_busy``, also at the end of
and ``pm_ready`` high                     ``reset_core``
========================================  =====================================

A register transfer lasts about seven pclk cycles (33 ns) from its setup
phase until the acknowledge is low again on both sides, so the sweeps reach
every cycle of the four-phase handshake and the idle cycles after it. A read
that meets ``rst_n`` must return the register's value without
``apb_pslverr`` or zero with it. Once the ``clk`` domain is up again the
register must read its reset value, which a write served after the reset
would have changed. A write that meets ``apb_presetn`` must have taken
effect once or not at all.

``+test=reset_busy`` holds ``quad_valid`` high, keeps two fill packets queued
and ``pm_ready`` high, so that a ready is offered at every edge outside
reset. Between packets the fill source holds its header back for a run of
one or four quads. ``rst_n`` falls between edges, at 0.2 and at 0.7 of the
period after an edge, and is placed so that the third edge after the fall
is due each transfer of the pattern in turn: each quad of the run, the
header and each data beat, for plane and for raw packets. That gives 48
pulses of 20 ns, with traffic running again after each one. The testbench
confirms every placement from the transfer taken at the second edge, and
the source sends its last packet again after each reset. The test runs
alone and at the end of ``reset_core``, after the steps of resets on an
edge, so the count line of ``reset_core`` is unchanged. It adds 3,813 cycles
to that run (27,408 in all), which took 2.2 s in the sign-off's Verilator
runs, and the twelve runs took 12.8 s together at 888.89 ps and 13.6 s at
800 ps, within the bench's budget of 40 s.

The transfer check and the ready check fail at every one of the 48 falls
on RTL whose readies fall together with the domain's entry, and the ready
check fails ``late_ready``, ``reset_core`` and ``reset_both`` there as well
(run bench-03).

In ``reset_core`` an access set up in the cycle in which ``rst_n`` rises, or
one pclk cycle later, completes with ``apb_pslverr`` = 1 and has no effect,
and from two cycles on it completes normally. The testbench accepts either
outcome up to three cycles, as the interface allows for three pclk cycles
after the ``clk`` domain leaves reset, and requires a normal completion from
four cycles on.

Resets on an edge
-----------------

A reset that changes in the time step of a rising edge of its domain's clock
may be taken by that edge or by the next one (``doc/plan.rst``, Resets), and
the testbench counts that edge as the first after the change. The testbench
knows a change to be on an edge when both fall in the same 1 ps time step,
whichever of the two the simulator runs first. After a fall on an edge the
``clk`` domain may be up or in reset at the third edge and must be in reset
from the fourth, and the readies may still be high after the second edge and
must be low after the third. After a rise on an edge it may be in reset or up at the
fifth edge and must be up from the sixth. Outside reset a ready or
``pm_valid`` is always high. The readies fall one edge before the domain
enters reset, so after a fall on an edge the domain counts as up at the
third edge when ``pm_valid`` is high after it or a ready was high after the
second edge. After a rise it counts as up at the fifth edge when a ready or
``pm_valid`` is high. An edge at which the domain counts as up is checked as
any edge before the reset. ``apb_pready`` may be high at the third ``apb_pclk`` edge
after a fall on an edge. A change 1 ps or more from an edge is counted as in
release 1.3's testbench, and so is every other check, except that the
readies must be low one edge earlier after a fall than that testbench
required.

``reset_core``, ``reset_apb`` and ``reset_both`` end with pulses of their
resets whose fall and rise are both placed in one of these ways:

=========================  ====================================================
placement                  how the change is made
=========================  ====================================================
on an edge                 a delay of one clock period from the edge before
ahead of an edge           by the clock generator in the edge's time step, just
                           before it raises the clock
behind an edge             after the edge's nonblocking updates, when every
                           register of the domain has taken the edge
on a shared edge           ``reset_both`` only: both resets at a ``clk`` edge
                           onto which the next rising ``apb_pclk`` edge is moved
1 ps before an edge        a delay of one clock period less 1 ps
1 ps after an edge         a delay of one clock period and 1 ps
=========================  ====================================================

The first four placements are the steps on an edge and the last two the
steps beside one. The periods are measured on the running clocks, so the
steps follow ``+period_ns``. Every pulse lasts at least 20 ns. In
``reset_both`` the two resets of a pulse are placed each against its own
clock, except on a shared edge. The placements ahead of and behind an edge
give the zero-delay RTL both orders of a rise and its edge. A fall is never
taken by the edge in its own time step there, because the synchronizer's
second stage takes it through a nonblocking update that the third stage does
not see at that edge.

Each placement runs twice. In the first pulse the ports are busy and
``pm_ready`` is high, so a domain that enters reset late shows a ready. In
the second ``pm_ready`` is held low with a mask waiting, so a domain that
enters reset early withdraws the mask and fails the hold check. In every
``apb_presetn`` pulse the master holds an ``ID`` write in its access phase
through the pulse. Its first access edge is the first at which the domain
must be in reset (the third after the fall, or the fourth after a fall on an
edge), where a late domain raises ``apb_pready``. The write must end with
``apb_pready`` and ``apb_pslverr`` high after the fifth ``apb_pclk`` edge
from the rise, or after a rise on an edge the fifth or the sixth. In the
second pulse of a placement another ``ID`` write is due at the second edge
after the fall, the last at which the domain must be up, and must see
``apb_pready`` high there.

``+reset_steps=edge`` or ``+reset_steps=away`` runs one set of steps alone,
without the rest of the run. Each run prints its counts before the steps, and
at the end how often a domain entered and left reset at each of the edges
allowed. The counts in Verilator, which the sign-off uses, are:

==================  ==============  ==============  ==========================
run                 pulses on an    pulses beside   on an edge, 888.89 ps
                    edge            an edge
==================  ==============  ==============  ==========================
``reset_core``      6               4               ``rst_n`` entered at the
                                                    fourth edge 6 times; left
                                                    at the fourth 4 times and
                                                    at the fifth 2 times
``reset_apb``       6               4               ``apb_presetn`` left at
                                                    the fourth edge 4 times
                                                    and at the fifth 2 times
``reset_both``      8               4               ``rst_n`` entered at the
                                                    fourth edge 8 times, left
                                                    at the fourth 6 times and
                                                    at the fifth 2 times;
                                                    ``apb_presetn`` left at
                                                    the fourth 6 times and at
                                                    the fifth 2 times
==================  ==============  ==============  ==========================

A rise ahead of an edge, by a delay or on a shared edge leaves at the fourth
edge, and a rise behind an edge at the fifth. In the simulator of
``tools/README.rst`` the rise of ``apb_presetn`` on a shared edge leaves at
the fifth edge, and every other count is the same. At 800 ps the pulse of
``reset_both``'s own test that meets a ``clk`` edge (1228.4 ns) adds one
entry and one exit at the fourth edge.

``make test-reset-edges-mutant`` changes the plain stage of
``rtl/nzt_reset_sync.sv`` in a copy under ``build/``, in both synchronizers
or, through a renamed copy, in one domain's alone. It runs the three reset
runs with ``+reset_steps=edge`` and with ``+reset_steps=away``, at 888.89 ps
on the 1.125 GHz grade's RTL and at 800 ps on the 1.25 GHz grade's, after
the RTL has passed the same runs. A mutant is killed when a run fails with a
message of the reset checks. The verdicts are the same at both periods:

============================  =============================  ===============================
change of the plain stage     ``clk`` domain alone           ``apb_pclk`` domain alone
============================  =============================  ===============================
one stage more                killed by both sets,           killed by both sets,
                              ``pm_valid`` high in reset at  ``apb_pready`` high in reset at
                              the first pulse                the first pulse
one stage less                killed by both sets, a ready   killed by both sets, the held
                              high in reset after the rise   write ends after 4 edges
entry alone one edge late     as one stage more              as one stage more
exit alone one edge late      killed by both sets, no port   killed by both sets, the held
                              offered after the rise, on an  write ends after 7 edges
                              edge by the rise behind it     behind an edge and after 6
                                                             1 ps before one
exit alone one edge early     as one stage less              as one stage less
entry alone one edge early    killed by the steps beside an  killed by the steps beside an
                              edge (mask withdrawn),         edge (the early ``ID`` write
                              survives those on one          sees ``apb_pready`` low),
                                                             survives those on one
============================  =============================  ===============================

Each change in both synchronizers fails as in the ``clk`` domain alone, since
``reset_core`` runs first. The mutants change only the plain stage's output,
and the readies also follow the third flip-flop, which they leave as it is.
The readies therefore fall at the second edge in every mutant, and one stage
more and entry one edge late are caught by ``pm_valid`` still high at the
third edge with both readies low (run bench-03). Entry one edge early cannot fail a step on an
edge, because the zero-delay run never takes a fall at its own edge, and the
domain then enters at the third edge, which the specification allows. The
target therefore requires that mutant to be killed by the steps beside an
edge only. It gave 66 kills in 72 verdicts, the six survivors being that
mutant on an edge, and took 78 s on three threads.

The sign-off's bench check passes all 12 runs on both grades' RTL, and its
gate-level check passes them on both grades' synthesized and final netlists,
where every on-edge count is the one of the RTL in Verilator. The steps add
about 0.7 s to the 12 runs in Verilator. The 1.25 GHz grade's rows for
``reset_both`` and the checks that stopped on it have left
``signoff/pending``, which is empty at every level.

``make test-release-counts`` runs release 1.3's testbench and this one on
the 1.125 GHz grade's RTL at 888.89 ps and compares each run's count line,
taken before the new steps where a run has them. All 12 runs gave the same
quads, masks, fill beats, packets and cycles. The sign-off's Verilator runs
of this testbench printed the same lines.

Release 1.3's testbench is a committed copy, ``tb/release-1.3/nzt_tb.sv``,
generated by ``make release-bench-copy`` from the tag ``v1.3``, because a
clone may carry no tags: the first landing of release 2.0 failed CI on
exactly that, where the test read the tag. Before every run the test checks
that the copy below its four header lines is the Git blob of
``tb/nzt_tb.sv`` at ``v1.3`` (``make release-bench-check``), and
``test-bad-inputs`` sees that check fail on an edited copy.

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
shows the difference at the ports. The SRAM write check sees the extra write
at the macro pins and kills it (``make test-fill-valid-mutant``).

The same function checks were run on the RTL of release 1.3 (commit
``336aa01``) with ``signoff run signoff/nzt_top.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/function-top``,
and all five passed. The testbench, the RTL and the sign-off configuration
are the same at the commits that add the own tests, so the figures hold for
them too. On release 1.3 the gate-level check, the rest of the sign-off and
``make bench-random-start`` were not run with these tests.

=================================  ====================  ====================
figure                             release 1.2           release 1.3
                                   (commit ``9e40e10``)  (commit ``336aa01``)
=================================  ====================  ====================
lines covered                      100% of 292           100% of 299
branches covered                   100% of 113           100% of 117
mutants caught, all modules        30 of 30              30 of 30, 2 set aside
mutants caught, control logic      19 of 20              19 of 20
survivor                           ``stage_valid_q``     ``stage_valid_q``
                                   stuck at 1            stuck at 1 (number
                                                         109)
=================================  ====================  ====================

The two mutants set aside in the release 1.3 run (numbers 20 and 24) change
only a RAM's idle pins, unused reads or scan mode, as the sign-off's rule
allows, and were drawn again. The draw of release 1.3 holds no mutant in the
``FILL_OVERRUN`` register or in the APB port's ``ID`` write term, so these
figures say nothing of revision 0x02's logic. Changed copies of that logic
stand in for it in the checks seen to fail below.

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

The own tests of revision 0x02 and of the SRAM writes were each run once on
a bad input by ``make test-bad-inputs`` at commit ``0f98d77``, and the
fill parser's mutant by ``make test-fill-valid-mutant``. Each changed copy
lies under ``build/own/``.

=========================================  ==============================  ========================================
bad input                                  target                          failure
=========================================  ==============================  ========================================
the first write to ``ID`` in               ``test-vectors``                ``registers_1.hex`` differs
``registers_1.hex`` expected to succeed
the same stream                            ``test-registers``              write of 000 gave pslverr 1, the model
                                                                           pslverr 0
the same stream                            ``test-registers-verilator``    the same
header offered 5 cycles later              ``test-registers``              sweep 0: 0 delays fit the model's
(``+first_delay=12``)                                                      orders; every case reads as write first
APB port's ``ID`` write term removed       ``test-registers``              write of 002 gave pslverr 0, the model
                                                                           pslverr 1
``FILL_OVERRUN``'s clear wins over its     ``test-registers``              sweep 0: 0 delays fit; from ``STATUS``
set                                                                        0x1, a clear of bit 1 read 1 where the
                                                                           header met it
``FILL_OVERRUN`` set only while            ``test-registers``              ``STATUS`` read 0x1, the model 0x3
``COUNT_EN`` is 1
plane macro 3's bits 127:97 written from   ``test-sram-writes``            11 of 12 runs fail (all but
the beat                                                                   ``collide``, which writes nothing)
the same copy                              ``test-sram-writes-verilator``  11 of 12 runs fail
``stage_valid_q`` stuck at 1               ``test-fill-valid-mutant``      plane macros 2 and 3 written at row 255
                                                                           with no fill beat to write
=========================================  ==============================  ========================================

The locked testbench's ``apb``, ``reset_both``, ``collide``, ``random`` and
``bad_header`` runs all pass on the copy in which ``FILL_OVERRUN`` is set
only while ``COUNT_EN`` is 1 (run in the simulator at commit ``0f98d77``).
Only the register test finds it.

Revision 0x02
-------------

Revision 0x02 (``doc/plan.rst``, Revision 0x02) is in ``rtl/`` from release
1.3 on, and its tests are part of the locked testbench. Release 1.2.1 is
built from its tag, where ``eco/rtl.patch`` and ``eco/tb.patch`` change a copy
of release 1.2's sources.
The tests were written from the changed specification, not from the RTL
patch, and an independent version of the same tests found the same points
of the specification open (both listed in run eco-01). ``ID_VALUE`` is 0x4E5A5402, the scoreboard holds
``FILL_OVERRUN`` and compares both ``STATUS`` bits wherever ``STATUS`` is
compared, and three tests are added:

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
figures. The ``collide`` test carries bit 1 into its scoreboard from what it
reads, and the locked testbench's check against the model's vectors compares
bit 0 alone, because ``tests/cases/`` is locked in its old format.

Register tests
--------------

The model holds the registers as software sees them: ``ID``, ``CTRL``,
``STATUS`` with both bits, and every counter but ``STALL_CYCLES``, which
depends on timing. A bad header sets ``FILL_OVERRUN`` when ``FILL_ERROR`` is
already 1 and then sets ``FILL_ERROR``, whatever ``COUNT_EN`` holds. A
``STATUS`` write served in the cycle of that event clears nothing that the
event sets. A ``clk``-domain reset clears both bits, and an APB reset alone
changes nothing. A write to ``ID`` returns ``apb_pslverr`` = 1 and read data
zero.

``python3 model/make_vectors.py --registers --seed N`` writes the register
stream ``tests/registers/registers_N.hex`` for seeds 1 and 2. Its records
are listed in the generator's usage text. Each stream holds, in this order:

* the reset values, writes to ``ID`` at offsets 0 to 3 with six values, and
  reads and writes of eight unmapped offsets;
* good and bad packets, with ``STATUS`` read after each, and the clears 0,
  0xFFFFFFFC, 2, 1 and 3, each followed by a bad header;
* ``COUNT_EN`` = 0 from each ``STATUS`` value: bad and good packets, a
  ``FILL_ERRORS`` load, clears, and every register read back;
* an APB reset from each ``STATUS`` value, with ``COUNT_EN`` 1 and 0, and a
  bad header followed by another APB reset;
* a ``clk``-domain reset from ``STATUS`` 0x1, 0x2 and 0x3, and one after the
  first data beat of a packet;
* 120 random operations: packets, clears, ``CTRL``, counter and ``ID``
  writes, reads at any byte offset, unmapped accesses and resets of either
  domain;
* two sweeps of ``STATUS`` writes against a bad header, the first with
  ``COUNT_EN`` = 1 and a phase in the first half of the ``clk`` period, the
  second with ``COUNT_EN`` = 0 and a phase in the second half.

A sweep runs 12 cases, each start value of ``STATUS`` (0 to 3) with a clear
of bit 0, bit 1 or both, at 6 header delays. For each case the model gives
the value read back when the header is taken before the write, in its cycle
and after it. Every case of a sweep shares one phase, so the header meets
the write at the same delay in all of them. The testbench accepts a sweep
only when exactly one delay fits every case, with a delay on either side of
it.

``tb/nzt_tb_registers.sv`` drives ``nzt_top`` at its ports from a stream. It
offers each fill beat after 0 to 3 idle cycles with random data on
``fill_data``, waits 12 ``clk`` cycles after the last beat before an access,
and applies each reset for 20 ns at a random phase. Every access must give
the model's read data and ``apb_pslverr``, with at least one wait state, and
a write to ``ID`` exactly one. An access set up in the first ``apb_pclk``
cycle after ``apb_presetn`` rises waits until the domain has left reset, so
a write to ``ID`` there may take up to five. The testbench's seed sets the
``apb_pclk`` offset, the idle cycles and data, the reset phases and whether
an access follows an APB reset at once.

SRAM writes
-----------

The specification allows a macro to write only the fill data beat that
leaves stage I. The check in ``tb/nzt_sram_writes.sv`` takes the fill beats
at the ports, works out each macro's writes from the fill port's table
(row, and data with the plane row's bits 511:481 zero), and compares them in
order with the writes at the pins of the seven macros (``ce_in`` and
``we_in`` high at a ``clk`` edge). Writes owed when ``rst_n`` rises are
forgotten, because a beat still in stage I when the domain enters reset is
dropped. The register testbench instantiates the check, and
``tb/nzt_sram_writes_bind.sv`` binds it into the locked testbench, whose
twelve runs add stalls and resets in every phase.

The check names the macros' pins inside the design, which the sign-off's
bench must not do. The extra write of the surviving mutant cannot be seen
at the ports, because it goes to the row of the packet being taken, and the
packet's own beat overwrites it before any quad may read that row. After a
``clk``-domain reset the source must send the packet again.

Speed grades
------------

In the 1.25 GHz grade, stage G's data gate takes its enable from a copy of
the tiles' four stage valid bits that the gather keeps itself, and in the
1.125 GHz grade from the AND of the eight tiles' ``out_valid``. Stage G's
valid register takes the AND in both grades (the specification,
section "Speed grade 1.25 GHz", and the design review, row R18). The package
``nzt_grade`` selects the grade, and the mask stream at the pass-mask port
must be the same in both, with or without stall.

``tb/nzt_pm_stream.sv``, bound into the locked testbench by
``tb/nzt_pm_stream_bind.sv``, writes one line for every rising ``clk`` edge
to the file named by ``+pm_stream``. The line holds ``pm_valid``,
``pm_ready`` and, while ``pm_valid`` is high, ``pm_data``, as the receiver
sees them before the edge. ``make test-gather-valid`` runs the twelve runs of
the locked testbench on both grades, each from the file list of its design
description, and requires both files of a run to be equal line for line and
both runs to end in ``BENCH PASS``.

In the 1.25 GHz grade the monitor also checks the copy at every edge from the
first release of the tiles' reset on. The copy's last bit (``gate_valid`` in
``u_gather``) must equal the AND of the tiles' ``out_valid``, and the eight
``out_valid`` must be equal. Each run reports the cycles checked, those with
the gather's ``stall`` input high, those with ``stall`` high while the tiles'
reset is applied, and the mismatches. A mismatch is an ``$error``, and a run
that checks no cycle fails.

The locked testbench cannot reach the reset term of the copy's clock-gate
enable. The stall registers load ``rst_core_n`` AND the hold condition, and
the tiles' reset register follows ``rst_core_n`` one edge later, so ``stall``
is low at every edge at which the tiles' reset is applied. The unit bench
``tb/nzt_gather_valid_tb.sv`` therefore drives one tile and the gather of the
1.25 GHz grade from the same clock, stall and reset, with the tiles' reset
one register behind the core reset as in the top. For 4,000 cycles it draws
``stall`` (high in 40% of cycles), reset pulses of 1 to 3 cycles and the
broadcast valid independently, and compares the copy's four bits with the
tile's ``t0_valid``, ``t1_valid``, ``t2_valid`` and ``out_valid`` at every
edge. It fails unless ``stall`` was high during the tiles' reset at least
once.

================================  ==================================================
check                             result
================================  ==================================================
pass-mask streams                 12 of 12 runs equal, ``BENCH PASS`` in both grades
copy in the locked testbench      146,603 cycles checked, 9,657 with stall, 0 with
                                  stall in reset, 0 mismatches
copy in the unit bench            3,995 cycles checked, 1,602 with stall, 93 with
                                  stall in reset, 0 mismatches
================================  ==================================================

==================================  ======  =============  ===========  ================
run                                 cycles  masks taken    cycles held  stall, checked
==================================  ======  =============  ===========  ================
``+test=directed``                   2,217            854          102               102
``+test=peak``                       1,683          1,063            0                 0
``+test=workload``                  20,569         14,062        5,939             5,939
``+test=fill_order``                 3,798          2,009          230               230
``+test=bad_header``                 1,418            225           48                48
``+test=late_ready``                 1,902            630          343               343
``+test=reset_core``                22,037          6,673          344               323
``+test=reset_apb``                  5,125          2,138          821               821
``+test=reset_both``                10,715          2,819          863               858
``+test=apb``                        7,858            755          204               204
``+test=random +seed=1``             5,406          1,242          789               789
``+test=collide``                   64,376              0            0                 0
==================================  ======  =============  ===========  ================

The counts were taken before the steps of resets on an edge (run bench-02),
which lengthen the three reset runs. A cycle is held when ``pm_valid`` is
high and ``pm_ready`` low before the edge. The gather's ``stall`` follows one cycle later, and a hold that meets a
reset sets no stall, which accounts for the lower counts of ``reset_core`` and
``reset_both``.

``make test-gather-valid-mutant`` first runs both stimuli on the RTL and then
on three copies of ``rtl/nzt_gather.sv`` under ``build/``, each with one line
of the copy changed. A stimulus kills a mutant when it fails with a mismatch
of the copy or a difference of the streams. A failure without that message,
or a mutant that no stimulus kills, fails the target.

=========================================  ==================================  ============================
mutant                                     locked testbench runs               unit bench
=========================================  ==================================  ============================
clock-gate enable without ``~rst_tile_n``  survives, 12 of 12 pass             killed, 96 mismatches from
                                                                               cycle 68
copy clocked by the ungated ``clk``        killed, 9 of 12 fail with           killed, 2,643 mismatches
                                           ``BENCH FAIL``, copy mismatches
                                           and different streams
copy cleared by ``rst_core_n``             killed, ``late_ready``,             killed, 475 mismatches
                                           ``reset_core`` and ``reset_both``
                                           fail on the copy check alone
=========================================  ==================================  ============================

The first mutant stays a survivor of the locked testbench, because it
differs from the RTL only when ``stall`` is high during the tiles' reset.
With the ungated clock, ``peak``, ``workload`` and ``collide`` still pass,
because the broadcast valid is then constant and a copy that shifts during
a stall holds the same bits. The copy cleared one edge early changes no
stream, because ``rst_core_n`` also clears stage G and the output queue.

On three threads the two targets took 90 s together, on the RTL in which
the copy enables only the data gate. Both are in ``CI_TARGETS``. Both run in the simulator only, and on the RTL only,
because the monitor names signals inside ``u_gather``. The copy is not
checked before the first reset, nor from a random start or after a scan
shift, where it may differ from the tiles until the next reset.

Own test targets
----------------

``tb/own_tests.mk`` holds the targets. Each writes its verdicts and logs
under ``build/own/tests/`` and exits non-zero on any failure. A run passes
when it exits 0 and its last verdict line is ``BENCH PASS``. A run with the
SRAM write check bound in must also report no mismatch and no write still
owed, and the twelve runs together must have checked at least one write.

================================  ===========================================
target                            what it runs
================================  ===========================================
``test-vectors``                  the generator into ``build/``, compared with
                                  ``tests/cases/`` and ``tests/registers/``
                                  after their first line
``test-registers``                both register streams at seeds 1, 2 and 3 in
                                  the simulator of ``tools/README.rst``
``test-registers-verilator``      the same six runs in Verilator
``test-sram-writes``              the locked testbench's twelve runs with the
                                  SRAM write check bound in, in the simulator
``test-sram-writes-verilator``    the same twelve runs in Verilator
``test-fill-valid-mutant``        the register test on the RTL, which must
                                  pass, and on a copy under ``build/`` with the
                                  fill parser's ``stage_valid_q`` stuck at 1,
                                  which must fail in the SRAM write check
``test-reset-edges-mutant``       the three reset runs with each set of steps
                                  of resets on an edge, on the RTL and on 18
                                  copies of the reset synchronizer under
                                  ``build/``, at both grades' periods
``test-release-counts``           release 1.3's testbench and this one, every
                                  run at 888.89 ps, count lines compared
``test-bad-inputs``               every check above on a bad input (below)
================================  ===========================================

All but ``test-bad-inputs`` are in ``CI_TARGETS``. The times below were taken at
commit ``0f98d77`` on three threads of a shared machine, and those of the
last three rows with the steps of resets on an edge. The SRAM writes were
counted before those steps, which add writes to the reset runs (27,516 in
all with them). A Verilator target builds its model first, unless it is
newer than its sources.

================================  ============  ===========================
target                            result        time
================================  ============  ===========================
``test-vectors``                  4 of 4 files  3 s
                                  the same
``test-registers``                6 of 6        13 s
``test-registers-verilator``      6 of 6        63 s, of which the build
                                                47 s
``test-sram-writes``              12 of 12,     14 s
                                  25,658
                                  writes
``test-sram-writes-verilator``    12 of 12,     125 s, of which the build
                                  25,658        86 s
                                  writes
``test-fill-valid-mutant``        RTL passes,   5 s
                                  mutant
                                  killed
``test-reset-edges-mutant``       RTL passes,   78 s
                                  66 of 72
                                  verdicts
                                  killed
``test-release-counts``           12 of 12 the  21 s
                                  same
``test-bad-inputs``               10 of 10      159 s
                                  seen to fail
================================  ============  ===========================

In every register run the first sweep met the bad header at delay 2 and the
second at delay 3, so the sweeps reach both latencies of the request's
synchronizer. Each register run checked 1,064 accesses and 144 collisions. The locked testbench's root is one
function of about 15 MB of C++, so ``test-sram-writes-verilator`` compiles
it without optimization, which took 86 s against more than 10 minutes at
``-O1``.

Continuous integration
----------------------

The test command ``.ci/run`` checks that the tools are installed and runs
``make ci``, which hands the targets of ``CI_TARGETS`` to ``scripts/ci.py``.
The runner starts each target as a make call of its own as soon as the
targets before it have passed and its cores fit, so that the cores of the
running targets never add up to more than ``CI_CORES``. It starts the ready
targets in the order of ``CI_TARGETS``, which lists the longest first. Each
target declares its cores as ``CORES.TARGET`` beside its rule, from the
thread count that it runs at. A target that declares none counts one core,
and a ``speed-`` target counts as many as its 1.125 GHz twin.

==================  ============  ==============================================
variable            default       use
==================  ============  ==============================================
``CI_CORES``        ``nproc``     bound on the declared cores of the running
                    (15)          targets
``CI_TIMEOUT``      2,400 s       a target still running then is stopped
``SIGNOFF_CORES``   4             jobs of each sign-off run, RTL checks and
                                  early runs
``THREADS``         6             the tile's synthesis, placement, checks, scan
                                  flush, equivalence and views
``TOP_THREADS``     4             the top's synthesis and placement
``TEST_THREADS``    3             the own tests in the simulator and Verilator
``BENCH_THREADS``   3             ``bench-random-start``
==================  ============  ==============================================

Targets joined by colons in ``CI_TARGETS`` form a chain and run in that
order. A chain that begins with a target of another chain waits for that
target, so a chain is added with one line, such as ``CI_TARGETS += $(call
ci_chain,synth-top place-top-wide check-top-wide)``.

===============  =============================================  ======================================
chain            targets                                        why in order
===============  =============================================  ======================================
1.125 GHz flow   ``synth-tile``, ``place-tile``,                each reads what the one before built,
                 ``check-tile``, ``flush-tile``,                and every step on the tile's placement
                 ``equivalence-tile``, ``tile-abstract``,       rewrites the content stamps under
                 ``early-tile``, ``synth-top``, ``place-top``,  ``build/tile/synth/`` and
                 ``check-top``, ``early-top``                   ``build/tile/place/``
1.25 GHz flow    the same with ``speed-``, without the flush    the same, under ``build/tile_1250/``
                 and equivalence
run list         ``bench-runs``, then each of the six targets   each would write
                 that read the bench's runs                     ``build/own/tests/bench_runs.txt``
derivative       ``synth-top``, then ``tall-place-top``,        the derivative places ``synth-top``'s
                 ``tall-check-top``, ``tall-early-top``         netlist
===============  =============================================  ======================================

Every other target writes a folder of its own: the RTL sign-offs
``build/signoff/function-top``, ``function-tile`` and ``function-top_1250``,
the early sign-offs ``build/signoff/NAME.early``, ``bench-random-start``
``build/own/bench-random``, and each own test its folder or its own files
under ``build/own/tests/``. ``check-shared-design`` writes nothing.

Each result is printed as the target ends, as ``PASS`` or ``FAIL`` with its
seconds, followed for a failure by the last 40 lines of its log
``build/ci/TARGET.log``. A target fails when it exits non-zero, ends on a
signal or outlasts ``CI_TIMEOUT``, and every target after it in its chain
then fails without running. The run closes with the failed targets, the
wall time and the count of passed and failed targets, and exits non-zero on
any failure. ``build/ci/times.tsv`` gives each target's cores, start,
seconds and CPU time. Run ci-01 gives the times.

``nzt_top_tall`` is ``nzt_top`` in another outline, and its design
description ``designs/nzt_top_tall.json`` must name the same files, include
paths, bench, clocks, resets and constraints as ``design.json``. ``make
check-shared-design`` compares the two key by key, nested keys such as
``bench.plusargs`` apart, and fails on any difference other than
``flow.config``, with the entries that differ. ``make test-bad-inputs`` sees
it fail on a copy of the derivative's description that lists the 1.25 GHz
grade's package (``tall_design_other_grade``).

Each level of the two is covered as follows. The RTL checks (design, bench,
coverage and mutants) run on ``nzt_top``'s configuration in CI and in every
sign-off of ``nzt_top``, and they judge the files that both descriptions
name, so CI does not run them twice. The derivative's sign-off runs them
again on its own configuration, with its gate-level runs, power run and
stress test on its routed netlist. CI places ``nzt_top``'s synthesized
netlist in the tall outline, checks its floorplan, scan chains and spare
groups (``tall-check-top``) and runs the sign-off's early checks on it
(``tall-early-top``).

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
* The ``collide`` test carries bit 1 into its scoreboard from what it reads,
  and the locked testbench's own tests of revision 0x02 run at one seed and
  with ``COUNT_EN`` = 1. The register tests cover ``COUNT_EN`` = 0, APB
  resets from every ``STATUS`` value and two streams at three seeds, but
  outside the sign-off's bench.
* The register streams hold no quads, so ``pm_ready`` never stalls them.
  Stalls reach the SRAM write check only through the locked testbench's
  runs.
* The register streams sweep two phases each, four in all, against the
  locked ``status_collide`` test's eight from one start value.
* A ``FILL_ERRORS`` load against a bad header, and an access during a
  ``clk``-domain reset, are not in the register streams. The locked
  ``collide`` and ``reset_core`` runs test them.
* The testbench allows up to five wait states for a write to ``ID`` set up
  right after ``apb_presetn`` rises, where the interface has such an access
  taken at the fifth ``apb_pclk`` edge after the rise and completed at the
  sixth, so it does not hold that edge exactly.
* The SRAM write check names the macros' pins inside ``nzt_top``, so it runs
  on the RTL only, and a change of the stores' instance names stops it from
  compiling, which fails its targets. It follows the plane store's and the
  fill port's tables, which have row bits 511:480 written as zero. The
  locked scoreboard keeps bits 511:481 as written, and no quad reads them.
* The sign-off's mutant draw holds no mutant in revision 0x02's logic.
* A held ``ID`` write must complete after the fifth ``apb_pclk`` edge from
  the rise of ``apb_presetn``. That is the testbench's reading of the
  interface, which serves a held access as a new access once the domain
  leaves reset and gives a write to ``ID`` one wait state.
* A domain that enters reset one edge early is caught only by the steps
  beside an edge.
* The steps ahead of and behind an edge fix the order inside the time step
  for the zero-delay RTL. In a netlist the clock reaches the registers
  through buffers, so the order may differ, and either outcome is accepted.
* At the third edge after a fall on an edge the testbench takes the ``clk``
  domain to be up when ``pm_valid`` is high after it or a ready was high
  after the second edge, and at the fifth after a rise when a ready or
  ``pm_valid`` is high. Outside reset the arbiter offers a port in every
  cycle without a stall, which the ready check requires from the fifth edge
  after a rise, so all three are low only in reset and at the edge before
  the domain enters it.
* The synchronizer mutants of ``make test-reset-edges-mutant`` leave the
  third flip-flop's output to the arbiter unchanged, so none of them moves
  the readies' fall alone. The readies' fall is tested by ``reset_busy`` and
  by the ready check, which every run applies, both seen to fail on RTL
  whose readies fall with the domain's entry (run bench-03).
