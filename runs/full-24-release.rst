Runs full-24 and full-25: release 2.2, the three tops laid out again
=====================================================================

Commit fc90bab loads ``quad_ready`` and ``fill_ready`` from the reset
synchronizer's third stage as well (run bench-03), which changes the top's
netlist, so every top was laid out again by its committed flow: the 1.125
GHz and 1.25 GHz tops on their flows' default draws, and the tall top on its
flow's third draw after the floorplan and grid changes of run tall-08. The
tiles were not touched: both grades' builds gave tile GDS 7674c1b4 and
fa8d46e3 and tile LEF b8a07f4e, release 2.0's.

Full-24: record runs
--------------------

In the working folder at b1ff593 (the RTL of fc90bab, the flow of
b1ff593), each top was signed off with ``--record`` after its tile's
sign-off, the three side by side in about 50 minutes, and the own checks ran
on each layout (11 of 11 each). The sign-off figures went into
``runs/signoff.csv`` at 06aeeed.

.. code-block:: text

   SIGNOFF PASS nzt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nzt_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nzt_top_tall: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before each ``--record`` run, sign-off of the same layouts had passed every
check, ``record`` included, for both grades (30 checks each), and for the
tall top every check but ``record`` (cell area 4,822.1 against 4,553.5 um2,
wire length 921,710 against 886,890 um; run tall-08).

The figures against release 2.1's (run full-23, and runs full-14 and
full-18 for the grades' layouts that it rebuilt). Setup is at SS and hold at
FF, top with the tiles' timing models and flat; insertion and its skew are
through both levels at SS; drop is the top's and summed at a tile; delay
cells are the block's.

=====================  =============  =============  =============  =============  =============  =============
figure                 1.125 GHz 2.1  1.125 GHz 2.2  1.25 GHz 2.1   1.25 GHz 2.2   tall 2.1       tall 2.2
=====================  =============  =============  =============  =============  =============  =============
setup, top / flat      +92.0 / +65.8  +86.9 / +29.4  +82.3 / +50.8  +68.5 / +50.8  +53.6 / +53.6  +57.9 / +42.1
hold, top / flat       +7.3 / +7.5    +7.1 / +5.9    +6.6 / +7.0    +6.4 / +7.2    +7.1 / +7.2    +5.7 / +5.9
port skew, sign-off    16.1           20.2           18.4           25.9           28.2           26.3
insertion, ps          310 to 389     348 to 417     353 to 403     399 to 451     401 to 464     402 to 473
skew, ps               78.7           68.5           50.1           52.6           63.1           71.8
power, mW              145.5          145.44         158.82         158.91         142.95         143.85
drop, top / summed     2.10 / 2.37%   2.10 / 2.37%   2.34 / 2.63%   2.34 / 2.63%   2.27 / 2.51%   2.48 / 2.72%
SLVT share             3.17%          3.08%          7.04%          6.82%          3.27%          3.24%
delay cells            6,894          6,788          6,239          5,849          7,674          8,097
tile input minimum     42.4 ps        42.4 ps        38.5 ps        44.0 ps        38.7 ps        34.3 ps
top cell area, um2     4,517.0        4,487.4        4,498.7        4,462.2        4,553.5        4,822.1
overflow after tree    277            496            -              553            46             133
=====================  =============  =============  =============  =============  =============  =============

The delay cells count the top's (5,148, 4,105 and 6,457) and eight tiles'
(205 a tile, 218 in the 1.25 GHz tile). Every limit holds on every product.
Two aims are missed. The 1.125 GHz top's flat setup is +29.4 ps against
release 1.3's aim of +62.7 ps, on the path from ``u_tile4``'s ``out_valid``
through five repair buffers (slews up to 117 ps) to the gather's data gate,
which the top's repair sized against the tile's timing model; the top's
sign-off reads +86.9 ps. The tall block holds 8,097 delay cells against
7,500, 3,111 of the top's on the quad input's registers, as in release 2.1.
No attempt was made at either, since the release mends only the reset entry
and the tall outline's channels.

Full-25: release runs
---------------------

Release 2.2 was signed off from three clones of commit e486d63 made
without tags, each in a fresh folder beside the specification's lock, so
that sign-off's ``lock`` check judged them, side by side on the 15-core
machine and beside a CI run:

====  ======================================================================  ========
run   command                                                                 time
====  ======================================================================  ========
25    ``make signoff SIGNOFF_ARGS=--release``                                 5,127 s
26    ``make GRADE=1250 signoff SIGNOFF_ARGS=--release``                      5,159 s
27    ``make synth-tile place-tile route-tile``, ``make tile-abstract``,      5,107 s
      ``make signoff-tile`` and ``make OUTLINE=tall signoff
      SIGNOFF_ARGS=--release``
====  ======================================================================  ========

.. code-block:: text

   run 25   SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run 26   SIGNOFF PASS nzt_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   run 27   SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
            SIGNOFF PASS nzt_top_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
            PASS  lock    3 of 3 items passed
            PASS  drc     3 of 3 items passed  (202 of the die's 1008 windows)
            PASS  levels  1 of 1 items passed
            PASS  record  25 of 25 items passed

Every own check passed in all three runs (11 of 11 each, at commit
e486d63), and each hand-off was written. ``signoff/pending`` is empty at
every level.

The clones built the layouts of full-24 byte for byte (SHA-256, first 16
digits):

=================  ================  ================  ================
view               run 25            run 26            run 27
=================  ================  ================  ================
tile GDS           7674c1b41498c3e6  fa8d46e35f6a9b80  7674c1b41498c3e6
tile LEF           b8a07f4eb533b7a5  b8a07f4eb533b7a5  (run 25's)
top GDS            f3333ffbe52f5222  e24cdd916dd82876  5c68b6ee9d7bbe05
top DEF            d48e4a051a73d07f  a92e48d0c3aaf357  86a3af20a8e0792c
=================  ================  ================  ================

The tiles are release 2.0's. Both grades' top LEF is the same file
(c3f6dd11), and the 1,350 pins of release 1.2's pin table stand in its
places in both DEFs, as in every release since 1.3. The tall top's LEF
holds its 1,352 pins where its pin placement put them.

CI ran on a shallow clone of e486d63 without tags and with an empty home,
beside the three release runs: 39 of 39 targets passed in 1,450 s.

Not run: further DRC draws of the new tops (each had its sign-off's default
draw alone), and sign-off of other placements of the two grades.
