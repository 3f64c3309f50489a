Verification
============

The pass masks of Notornis-ZT are defined by the reference model in
``model/nzt_model.py``, which follows the specification for any stream of
quads and fill beats in the order in which they are taken. The
self-checking testbench ``tb/nzt_tb.sv`` drives ``nzt_top`` at its ports
and checks every mask, every ready and every APB response against its own
scoreboard (``tb/nzt_tb_pkg.sv``), an independent SystemVerilog form of the
same function. At the start of every run the scoreboard is itself checked
against the model's vectors in ``tests/cases/``, which
``model/make_vectors.py`` writes. The testbench was written from the
specification and the interface document, not from the RTL.

The testbench runs in the simulator of ``tools/README.rst`` and in
Verilator, which the sign-off uses. Its SRAM and kit-cell models are in
``sim/models/``. Both simulators see the same stimulus, because every
random draw is a statement of its own.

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
``+test=reset_core``        ``rst_n`` alone at its minimum length in every
                            phase of the clock, of a packet and of the
                            receiver; the last beat of a packet frozen in
                            stage I; accesses during the reset
``+test=reset_apb``         ``apb_presetn`` alone in every phase of an
                            access, and an access in the first cycle after
                            it
``+test=reset_both``        both resets together from traffic
``+test=apb``               the register map, counters against the
                            scoreboard, write-one-to-clear, unmapped offsets,
                            accesses in each phase relation of the clocks
``+test=random +seed=1``    a random mix of quads, fills, stalls and APB
                            accesses
==========================  =================================================

Results
-------

All eleven runs pass on the RTL of commit ``c1d4fe6`` in the sign-off's
bench check (``signoff run signoff/nzt_top.toml --only bench``), in about
4 s of simulation. The figures, which the specification's goals bound, are:

===============================  ==========  ====================
figure                           measured    limit
===============================  ==========  ====================
peak pixels per cycle            32.00       at least 32
latency, cycles                  9           at most 12
stress pixels per cycle          22.483      21.952 to 22.848
stress cycles                    20,000      at least 20,000
``pm_ready`` low in the stress   29.70%      29% to 31%
===============================  ==========  ====================

The sign-off's coverage check reached 100% of the lines and branches of the
top's RTL. Its mutant check on the top caught the required share, and its
two survivors in control logic were answered or explained:

* A stuck synchronizer of the ``clk`` domain's reset state into the APB
  domain was not seen, because the ``clk`` side also answers with an error.
  The interface now states that such an access completes after one wait
  state, and ``+test=reset_core`` counts the wait states, which catches it.
* The fill parser's registered ``fill_valid`` stuck at 1 makes an idle
  cycle inside a packet write the idle data to the packet's row, and the
  packet's next beat then writes the right data over it. No quad can be
  taken inside a packet, and after a reset the source must send the packet
  again, so no legal stream shows the difference. It stays a survivor.

Known gaps
----------

* Two collision rows of the interface document are not tested: a
  write-one-to-clear of ``STATUS`` in the cycle of a new bad header, and an
  APB counter write in the cycle of a counted event. Their alignment across
  the clock crossing cannot be set from the ports.
* The testbench runs with ``EVALUATORS`` = 4 only. With 2 evaluators its
  arbitration check, which expects a quad slot in every cycle, does not
  hold.
* The model does not count ``STALL_CYCLES``, which depends on timing. The
  testbench counts it itself.
