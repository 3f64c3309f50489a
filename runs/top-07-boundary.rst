top-07: the tile's timing model against flat timing
===================================================

The top's sign-off reads the tiles through their Liberty models. On the
layout of top-06 it timed the path from ``u_tile4/out_valid`` to the enable
of ``u_gather.u_gate_data.u_icg`` at +62.2 ps at SS, while flat timing of
both levels read +19.5 ps (own-09). The records of top-06 put the cause in
tied pins of the model. That was not shown, and it was wrong.

Cause
-----

The path was timed three ways on top-06's layout, with the same netlists,
SPEF, constraints and SS libraries: flat, flat with the inputs of a gate
that carry one signal timed one at a time (the timer's own setting, in
``tools/timer_separate_inputs.tcl``), and with the tiles as models. Every
delay below already carries the constraints' late derate of 1.05 on cells
and nets, and the capture side the same 27.0 ps of uncertainty, 11.8 ps of
reconvergence credit and 50.1 ps of gate setup in all three.

==============================  ======================  =====================  ===================
arc (load, input slew)          flat                    flat, inputs apart     model
==============================  ======================  =====================  ===================
tile pin ``out_valid``          arrives 505.5           505.5                  507.0
``u_gather._0344_`` AND4, A>Y   47.6 (0.6 fF, 11.0 ps)  30.3                   30.3
``u_gather._0345_`` AND5, A>Y   71.8 (3.3 fF, 19.5 ps)  45.6 (18.5 ps)         45.6
``u_gate_data._02_`` AND2, B>Y  31.6                    31.4                   31.4
arrival at ``ENA``              1046.0                  1002.2                 1003.3
slack                           +19.5                   +63.3                  +62.2
==============================  ======================  =====================  ===================

The eleven repeaters between the tile pin and the AND4 take the same time
in all three sessions (from 506.8 to 893.4 ps flat). The 43.8 ps all lie in
the two gates of the AND tree, whose inputs are the eight tiles'
``out_valid``. The eight registers are loaded from the same broadcast
signals and switch together, and flat timing adds the delay of inputs that
switch together (17.3 ps on the AND4 and 26.2 ps on the AND5). With the
tiles as models the timer cannot trace the eight outputs to one signal, so
it times them as independent inputs. With that term taken out, flat and
model timing agree within 1.1 ps. The model's arcs, loads and slews are
therefore right.

The warning that the records named is printed by every session that reads
the models::

    [WARNING STA-3793] tied pins may make gates within a model switch as one,
    unseen here: u_tile0/tile_index[0], u_tile0/tile_index[1],
    u_tile0/tile_index[2], u_tile1/tile_index[0], ... and 14 more.

It names only the 24 ``tile_index`` pins, which the top ties to each tile's
number. It concerns gates inside a model, not the gather's AND gates, which
lie outside the tiles.

Fix and comparison
------------------

The model is written as before, one corner a session from constraints
without driving cells. Its error is limited to one term that no single-cell
model can carry, so the fix is on the path itself (run top-08) and in the
check. ``make own-boundary`` (``scripts/own/boundary_paths.tcl``,
``boundary_table.py``) now times every tile boundary pin in the three
sessions above, setup at SS and hold at FF, and tabulates the ten worst of
each class in flat and in model timing. A row on which the model is more
than 5 ps optimistic fails, unless flat timing with the inputs apart agrees
with the model within 5 ps. Such a row is listed as a residue of joint
inputs. Two bad inputs, a model row raised by 20 ps and a session cut
short, are seen to fail in ``own-bad-inputs``.

Largest optimism of the model over the ten worst rows of each class (ps):

=========================  =============  =============  ==============
class                      setup, top-06  setup, top-11  hold, top-11
=========================  =============  =============  ==============
broadcast into T0          +1.0           +0.9           -0.5
stall into the enables     +1.0           +0.9           -0.7
tile outputs into gather   +42.7 (joint)  +38.6 (joint)  +0.6
=========================  =============  =============  ==============

The other tile outputs and inputs are not wrong in the same way. The
residue stays on the three endpoints behind the AND tree
(``u_gate_data.u_icg/ENA``, ``gathered_q``, ``gather_valid``). On top-11's
layout flat timing reads them at +115.6, +160.1 and +176.4 ps. The top's
sign-off figure is quoted beside the flat one wherever it is given.

Not done
--------

The sign-off's own timer does not time joint inputs at all, flat or not,
so sign-off cannot see the residue. It was not run flat.
