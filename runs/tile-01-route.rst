Tile run 01: clock tree to GDS
==============================

The tile was taken for the first time from global placement through the
clock tree, repair, global and detailed routing and fill to GDS, with
``make place-tile route-tile`` at commit aa4924f. The flow read two corners
and the flow constraints with ``scan_en`` free, so the placement was redone
first (worst setup slack +74.1 ps, hold +9.3 ps at SS).

Cause and fix
-------------

The first attempt stopped at the metal fill stage, which asked for a fill
configuration that the ASAP7 platform does not have. Metal fill was dropped
and the row fill (filler cells) kept, since sign-off runs the kit's density
rules only when asked to. The second attempt reached GDS.

The tree came out at 182.6 to 187.7 ps by the builder's own estimate, with
5.1 ps of skew. Hold repair found 1,347 endpoints below the margin, down to
-28.7 ps at FF, and inserted 2,704 buffers (+10.9% area). Global routing
left 3 tracks of overflow after its first pass and none after the extra
iterations, and the router ended with no violation after five passes.

::

    [INFO CTS-0901]  Latency 182.6 - 187.7 ps, skew 5.1 ps, largest slew at a register 32.7 ps, wire 2565 um
    [INFO RSZ-0032] Inserted 2704 hold buffers.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.

=====================  ===============  ================
figure                 placed           routed (run 01)
=====================  ===============  ================
setup WNS, SS          +74.1 ps         +66.2 ps
hold WNS, FF           not timed        +1.5 ps
insertion, SS mean     ideal            122.9 ps
global route overflow  not run          0
router violations      not run          0
=====================  ===============  ================

What failed or went unchecked
-----------------------------

The routed figures above were read without wire parasitics (see run 02),
so the insertion and the hold slack were wrong, and the abstract views of
this run are not used.
