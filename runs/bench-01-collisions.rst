bench-01: interface collisions and resets
=========================================

Two rows of the interface's table of colliding requests had no directed
test: a write-one-to-clear of ``STATUS`` in the cycle of a new bad header,
and an APB counter write in the cycle of a counted event. Their alignment
depends on the phase of ``apb_pclk`` against ``clk``, because the write
crosses a synchronizer, and could not be set from the ports.

Fix
---

``+test=collide`` (commits 10c5086 and 934c4b4) moves the next rising
``apb_pclk`` edge to one of 32 phases of the ``clk`` period by stretching
one low phase, writes ``STATUS`` or loads ``FILL_ERRORS``, and offers a bad
header 7 to 12 ``clk`` cycles after that edge: 32 phases, 6 header delays
and 2 registers. At the ports the status bit and the counter must step in
a fixed pattern over the delays, which a reversed priority in either
register breaks. In ``make bench-random-start`` a probe bound into the
testbench records the ``clk`` cycle of each write and each error event
inside the register file, and each trial's outcome is checked against its
measured offset.

Offsets seen in the probed runs, for each register:

======  ===  ===  ===  ===  ===  ===  ===
offset  -3   -2   -1   0    +1   +2   +3
======  ===  ===  ===  ===  ===  ===  ===
trials  8    32   32   32   32   32   24
======  ===  ===  ===  ===  ===  ===  ===

Every phase reached offsets -1, 0 and +1, and each register met its event
in the same cycle 32 times. The RTL did what the interface states: the new
error wins and the bit stays set, and the write wins with that cycle's
event not counted.

The reset runs gained a reset in each cycle of a register transfer, an
access in each of the first cycles after each reset, and power-up with each
reset alone (``+power_up``). ``make bench-random-start`` runs all twelve
bench runs from a random state of every flip-flop and memory word of the
top for seeds 1 to 3 (36 runs, 26 s on three cores). ``doc/verification.rst``
gives the run that covers each reset case.

Results
-------

The sign-off's function checks of the top passed with the new bench:
12 runs in 8.9 s, coverage 100% of 292 lines and 113 branches, mutants 30
of 30 and 19 of 20 in control logic. Each new check failed once on a bad
input, as ``doc/verification.rst`` lists.

Not done
--------

The sign-off's bench starts from zero state and runs without the probe, so
the probed checks and the random starts run only in the project's own
target. The gate-level runs of the new tests were not run before the
release's whole sign-off.
