full-11: release run of release 1.2.1
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of the
release commit ae200e3 (tagged ``v1.2.1``), with an empty home folder, from
02:47 to 03:44 on 15 cores, beside CI at the same commit and three DRC
draws. It built the tile and release 1.2's top from the RTL, made revision
0x02 on that top with ``make eco``, signed off all three configurations with
the release bars, ran the own checks on both layouts of the top and gathered
the hand-off of both releases.

.. code-block:: text

   SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       17 of 17 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS nzt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on release 1.2's layout (eleven, the bad inputs
among them) and on the changed top (ten, and the spares' check seen to fail
with a used cell left off its list). CI (``.ci/run`` on another clean
checkout of ae200e3, empty home) passed 15 of 15.

Both builds of each layout are the same to the byte:

=========================  ==================  ==================
file                       working folder      full-11
=========================  ==================  ==================
tile GDS                   7674c1b41498c3e6    7674c1b41498c3e6
release 1.2's top GDS      6e147a35b3a94ed0    6e147a35b3a94ed0
changed top DEF            82729d121623ecac    82729d121623ecac
changed top GDS            08dafd44241d075b    08dafd44241d075b
=========================  ==================  ==================

The tile and release 1.2's top are those of runs full-09 and full-10. The
changed top is that of run eco-01, whose DRC draws therefore hold for this
layout too.

The two hand-off packages, ``build/handoff`` (release 1.2.1) and
``build/handoff-1.2``, hold the same tile views and the same top LEF
(sha256 c3f6dd116f11), since no pin, port or obstruction moved. The top's
GDS, netlist and Liberty differ, the last by the arcs through the changed
APB and register-file logic.

Figures of the release, setup at SS and hold at FF, from the three reports:

==============  =========  ========  ==========  ========  ===========  ===========
configuration   setup, ps  hold, ps  power, mW   drop, %   skew, ps     port skew
==============  =========  ========  ==========  ========  ===========  ===========
nzt_tile        +73.4      +8.3      8.71        0.27      8.1          6.0
nzt_top         +51.7      +6.6      145.94      2.10      74.4         40.8
nzt_top_eco     +51.7      +6.6      145.94      2.10      74.3         40.7
==============  =========  ========  ==========  ========  ===========  ===========

Skew here is sign-off's, over the level's own sinks; the skew through both
levels is the own clock check's, 72.8 ps on the changed top and 72.9 ps on
release 1.2's. Nothing failed. The four release 1.2 aims that were missed
stay as the README's open items give them.
