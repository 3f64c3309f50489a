Notornis-ZT specification
=========================

Notornis-ZT runs the EQUAL depth test of one GPU render backend against a
compressed depth surface. Every cycle it accepts one half of an 8x8 screen
tile (32 pixels in eight 2x2 quads) for one primitive, reads that screen
tile's stored depth planes or raw depths from its own stores, and returns a
32-bit pass mask to the color pipeline. The block is built in ASAP7 at
1.125 GHz as the top level ``nzt_top``, which holds seven SRAMs and eight
copies of the hardened tile ``nzt_tile`` (instances ``u_tile0`` to
``u_tile7``). Each tile tests one quad per cycle.

The reference model in ``model/`` is the executable form of this document.
Where the two disagree, the disagreement is a defect in one of them and is
fixed in both.

Names
-----

=====================  ====================================================
kind                   names
=====================  ====================================================
levels                 ``nzt_top``, ``nzt_tile``
clocks                 ``clk`` 1.125 GHz (0.88889 ns), ``apb_pclk`` 200 MHz,
                       asynchronous to ``clk``
modes                  ``func``; ``shift`` (scan shift, both clocks at
                       100 MHz, ``scan_en`` = 1)
resets                 ``rst_n`` (``clk`` domain), ``apb_presetn``
                       (``apb_pclk`` domain), both active low
port prefixes          ``quad_`` west, ``fill_`` north, ``pm_`` east,
                       ``apb_`` and ``scan_`` south
sizing parameter       ``EVALUATORS`` in ``nzt_pkg``: evaluators per tile,
                       2 or 4
=====================  ====================================================

Quad port
---------

A quad transfer carries one half-tile for one primitive. It is taken at a
rising edge of ``clk`` at which ``quad_valid`` and ``quad_ready`` are both
high. The source must hold ``quad_valid`` and ``quad_data`` until the
transfer is taken, except while ``rst_n`` is low. ``quad_ready`` is driven from a register and never
depends on ``quad_valid`` in the same cycle.

``quad_data`` is 920 bits wide:

===========  =======  =================================================
bits         width    field
===========  =======  =================================================
767:0        768      ``z[p]`` at bits 24p+23:24p, primitive depth of
                      pixel p, 24-bit unorm
807:768      40       ``z0`` of the primitive plane, signed, 9 fraction bits
831:808      24       ``dzdx`` of the primitive plane, signed, 8 fraction
                      bits
855:832      24       ``dzdy`` of the primitive plane, signed, 8 fraction
                      bits
887:856      32       ``coverage[p]`` at bit 856+p
898:888      11       ``tile_x``, in screen tiles
909:899      11       ``tile_y``, in screen tiles
910          1        ``half``: 0 for rows 0 to 3, 1 for rows 4 to 7
918:911      8        ``slot``: plane-store row of the screen tile
919          1        reserved, ignored
===========  =======  =================================================

Bits 855:768 form the primitive plane in the plane format below.

Pixel order
~~~~~~~~~~~

Pixel p of a half-tile lies in column ``c = p mod 8`` and row
``r = p div 8`` of the half (r from 0 to 3). Its row in the screen tile is
``4*half + r``. Pass masks, coverage, depths and raw rows all use this
order.

Plane format
~~~~~~~~~~~~

A plane is 88 bits: ``z0`` at bits 39:0, ``dzdx`` at 63:40 and ``dzdy`` at
87:64, with the widths and scales given above. Two planes are identical
when all 88 bits are equal.

Per-pixel function
------------------

The centre of pixel (c, r) is given in half-pixel units, as unsigned
15-bit numbers with one fraction bit::

    x = 16*tile_x + 2*c + 1
    y = 16*tile_y + 8*half + 2*r + 1

The largest value is 32767. A plane ``P`` is evaluated at the centre as::

    S = z0 + dzdx*x + dzdy*y

in exact two's-complement arithmetic. Both products carry 9 fraction bits,
as does ``z0``, so S is a signed fixed-point number with 9 fraction bits.
Its magnitude stays below 2^40, so 41 bits hold it exactly. S is rounded to
an integer, half to even::

    q = floor(S / 512)
    f = S mod 512                       (0 to 511)
    q = q + 1 if f > 256, or if f = 256 and q is odd

and clamped: the evaluated depth is 0 if q < 0, 2^24-1 if q > 2^24-1, and
q otherwise.

A pixel passes when it is covered and one of these holds:

* the half-tile is in plane format and the stored plane chosen by the
  pixel's selector is identical to the primitive plane (the identity pass,
  taken whatever the depths are);
* the stored depth equals the pixel's ``z``. The stored depth is the raw
  depth in raw format, and the evaluated stored plane in plane format.

An uncovered pixel never passes.

Stores
------

Plane store
~~~~~~~~~~~

Four ``fakeram_256x128`` macros form 256 rows of 512 bits, one row per
``slot``. Macro m holds row bits 128m+127:128m.

=========  =====  ====================================================
bits       width  field
=========  =====  ====================================================
351:0      352    stored plane i (0 to 3) at bits 88i+87:88i
479:352    128    selector of screen-tile pixel (c, rr) at bit
                  352+2*(8*rr+c), 2 bits each, for rows rr 0 to 7
480        1      format: 0 planes, 1 raw
511:481    31     unused, written as zero
=========  =====  ====================================================

Raw store
~~~~~~~~~

Three ``fakeram7_256x256`` macros form 256 rows of 768 bits. The row of a
half-tile is ``{slot[6:0], half}``. Row bits 24p+23:24p hold the raw depth of
pixel p of that half. Macro m holds row bits 256m+255:256m.

Raw format is allowed only in slots 0 to 127. A quad with ``slot`` above 127
is always treated as plane format, whatever its format bit holds, so both
stores can be read in the same cycle from the quad's ``slot``.

Fill port
---------

A fill beat is taken at a rising edge at which ``fill_valid`` and
``fill_ready`` are both high. A fill packet is a header beat followed by its
data beats. The header's kind sets the packet length.

Header beat:

=========  =====  ====================================================
bits       width  field
=========  =====  ====================================================
0          1      kind: 0 plane row, 1 raw half-row
8:1        8      slot
9          1      half; must be zero in a plane header
255:10     246    reserved, must be zero
=========  =====  ====================================================

===============  ===========  ==================================================
kind             data beats   what each data beat writes
===============  ===========  ==================================================
0 plane row      2            beat 0: plane-store row bits 255:0 (macros 0, 1);
                              beat 1: row bits 511:256 (macros 2, 3), with
                              row bits 511:480 written as 0 whatever the data
                              holds
1 raw half-row   3            beat k: raw-store macro k, row {slot[6:0], half};
                              every beat also writes plane-store macro 3 at row
                              ``slot`` with the format bit 1 and all other
                              bits of that macro's word zero
===============  ===========  ==================================================

A header is bad when any reserved bit is set, when bit 9 is set in a plane
header, or when a raw header names a slot above 127. A bad header still
takes its kind's number of data beats. Those beats write nothing, and the
sticky ``FILL_ERROR`` status bit is set and the ``FILL_ERRORS`` counter
counts the header. Framing is therefore never lost. After a ``clk``-domain
reset the next beat taken is a header.

Order of fills and quads
~~~~~~~~~~~~~~~~~~~~~~~~

Quads and fill beats share stage I, and at most one of ``quad_ready`` and
``fill_ready`` is high in a cycle. A quad sees every fill beat taken before
it and none taken after it, so the order in which transfers are taken is
the order in which they take effect. A data beat writes its macros at the
edge at which it leaves stage I, and the quads taken after it read at the
edge at which they leave stage I, which comes later.

Arbiter
~~~~~~~

One registered arbiter drives both readies. A fill packet is granted whole:
once its header is taken, ``fill_ready`` is the only ready offered until its
last data beat is taken. After the last beat of a packet the quad port is
offered the next stage I slot, whether or not ``quad_valid`` is high. At
any other packet boundary the fill port is offered the slot if
``fill_valid`` is high, and the quad port otherwise. The arbiter samples
``fill_valid`` at the edge that loads the readies, so ``fill_ready`` rises
at a packet boundary only after ``fill_valid`` has been high. The fill
source must therefore raise ``fill_valid`` without waiting for
``fill_ready``. It may lower ``fill_valid`` before a beat is taken, and the
slot offered to it then passes empty. Both readies are low in a cycle in
which stage I will not advance. A plane packet costs three quad slots and a
raw packet four.

With ``EVALUATORS`` = 2 the quad port is offered at most every second
slot, since each tile needs two cycles a quad.

Pass-mask port
--------------

``pm_data`` is 40 bits: the pass mask ``pass[p]`` at bit p (31:0) and the
quad's ``slot`` at bits 39:32. A mask is taken at a rising edge at which
``pm_valid`` and ``pm_ready`` are both high. ``pm_valid`` and ``pm_data``
come from registers. The receiver may wait for ``pm_valid`` before it
raises ``pm_ready``. Masks leave in the order in which their quads were
taken.

Pipeline
--------

Edges are counted from the edge that takes a quad (edge 0), with no stall.

======  =====  ======================  =========================================
edge    stage  where                   work
======  =====  ======================  =========================================
0       I      top, west end           quad input register; ``slot`` addresses
                                       both stores
1       S      top                     stores read (or a fill beat writes)
2       R      top, under the SRAMs    SRAM read registers, aligned quad data
3       T0     tile                    tile input register: 440 broadcast plane
                                       bits and the tile's own quad data
4       T1     tile                    plane select, identity compare, Booth
                                       recoding, partial products, first
                                       compressor levels
5       T2     tile                    remaining compressor levels, 41-bit
                                       carry-propagate adder
6       T3     tile                    rounding, clamp, compare; pass bits
                                       registered as tile outputs
7       G      top, east               gather register: 32 pass bits, slot
8       O      top, east edge          two-entry output queue, whose head
                                       drives ``pm_valid`` and ``pm_data``
======  =====  ======================  =========================================

The mask of a quad taken at edge 0 can be taken by the receiver at edge 9.
The latency without stall is therefore 9 cycles, against the limit of 12.

SRAM access per edge
~~~~~~~~~~~~~~~~~~~~

At each edge every macro does exactly one of these:

* reads the row of the quad leaving stage I, when the pipeline advances;
* writes the fill data beat leaving stage I, when the pipeline advances;
* reads again the row of the quad held in stage S, when the pipeline is
  frozen, because the macros leave ``rd_out`` undefined after a cycle
  without ``ce_in``;
* nothing (``ce_in`` low).

Stall
~~~~~

``stall_q`` is a register loaded at every edge with
``pm_valid && !pm_ready``. While ``stall_q`` is high, every pipeline
register from stage I to stage G, in the top and in all eight tiles, keeps
its value at the next edge. The output queue is not frozen: it takes the
mask leaving G whenever G advances, and gives its head whenever
``pm_valid`` and ``pm_ready`` are high. Because the freeze acts one cycle
late, one more mask can arrive after ``pm_ready`` falls, and the second
queue entry holds it. A third entry is never needed. The queue takes a mask
only at an edge with ``stall_q`` low, which follows a cycle in which the
queue was empty or gave its head. So the queue can reach two entries only at
an edge after which ``stall_q`` is high, and the next edge then adds
nothing. The readies are loaded from the same expression, so a
transfer is taken exactly at the edges at which stage I advances.

Each stage's registers sit behind clock gates whose enable holds
``!stall_q``. ``stall_q`` may be copied into several registers with the same
input, and the tiles receive such a copy on their ``stall`` input.

Throughput
~~~~~~~~~~

With ``pm_ready`` held high and quads always offered, the block delivers one
mask (32 pixels) a cycle with ``EVALUATORS`` = 4. In steady traffic it
delivers one mask for every cycle in which ``pm_ready`` was high the cycle
before, so a receiver that drops ``pm_ready`` in a random 30% of cycles
sees 70% of peak.

Tile
----

Tile t (0 to 7) tests quad column ``k = t mod 4`` and quad row
``j = t div 4`` of the half-tile: columns 2k and 2k+1, rows 2j and 2j+1.
Its pixel i (0 to 3) is half-tile pixel ``p = 8*(2j + i div 2) + 2k + i mod
2``. The tile learns k and j from its ``tile_index`` input, which the top
ties to t, so that all eight copies are one layout.

Tile ports, all on the north edge:

=================  ====  =====  ============================================
port               dir   width  meaning
=================  ====  =====  ============================================
clk                in    1      core clock
rst_n              in    1      synchronous reset from the top, active low
stall              in    1      copy of ``stall_q``
tile_index         in    3      t, tied in the top
in_valid           in    1      stage R holds a quad
in_planes          in    352    the four stored planes, row bits 351:0
in_prim_plane      in    88     the primitive plane
in_format_raw      in    1      format after the slot-127 rule
in_tile_x          in    11     ``tile_x``
in_tile_y          in    11     ``tile_y``
in_half            in    1      ``half``
in_selectors       in    8      selector of pixel i at bits 2i+1:2i
in_raw_depths      in    96     raw depth of pixel i at bits 24i+23:24i
in_prim_depths     in    96     ``z`` of pixel i at bits 24i+23:24i
in_coverage        in    4      coverage of pixel i at bit i
out_valid          out   1      T3 holds a quad
out_pass           out   4      pass bit of pixel i
out_identity       out   4      pixel i passed by the identity rule
scan_en            in    1      scan shift enable
scan_in            in    2      scan chain inputs
scan_out           out   2      scan chain outputs
=================  ====  =====  ============================================

``out_identity[i]`` is high when pixel i is covered, the half-tile is in
plane format and its selected stored plane equals the primitive plane.

With four evaluators each pixel has its own. Each evaluator multiplies the
two 24-bit gradients by the 15-bit coordinates with radix-4 Booth recoding
of the coordinate (eight partial products each), reduces the sixteen partial
products and ``z0`` to two 41-bit rows in a tree of 4:2 compressors, and adds
the rows with a parallel-prefix adder, after "High Speed Wallace Tree
Multiplier", sections II and III, and the Module Generator's option notes,
section "Multiplier target architecture". With two evaluators each one
serves pixels 0 and 1 of a quad in one cycle and pixels 2 and 3 in the
next, so the tile's results leave one edge later and the top's delay line
beside the tiles is one stage longer.

Resets
------

Each reset enters its domain through ``nzt_reset_sync``: two flip-flops with
asynchronous reset (outside the scan chains) followed by two plain
flip-flops on the same clock. The domain's registers take the output as a
synchronous reset, so the domain enters and leaves reset only at clock
edges, and no output changes between edges. The arbiter also takes the
third flip-flop's output, so that the readies fall one edge before the
domain enters reset.

==================  ==========================================================
event               effect
==================  ==========================================================
``rst_n`` falls     the ``clk`` domain is in reset from the third ``clk`` edge
                    on; ``quad_ready`` and ``fill_ready`` are low from the
                    second edge, so no quad or fill beat is taken at the
                    third, and ``pm_valid`` is low from the third edge
``rst_n`` rises     the ``clk`` domain leaves reset at the fourth ``clk``
                    edge; the readies can rise at the edge after it
``apb_presetn``     the same for the ``apb_pclk`` domain, counted in
                    ``apb_pclk`` edges; ``apb_pready`` is low in reset
==================  ==========================================================

A change of ``rst_n`` or ``apb_presetn`` at the instant of an edge of its
domain's clock may be taken by that edge or not. The asynchronous input
reaches the synchronizer's first two flip-flops directly, so such an edge
falls inside their recovery and removal window on a rise, and inside the
second stage's capture of its cleared output on a fall, where the Liberty
views give no outcome. For such a change alone the reset table's counts
may come out one edge apart, and exactly two edges are allowed: counting
the edge at the instant as the first, the domain enters reset at the third
or the fourth edge, and leaves it at the fourth or the fifth. Every other
count stays exact, a change between edges included. In the testbench's
zero-delay runs, at a time precision of 1 ps, the instant is the edge's
own time step; a change 1 ps before or after an edge is between edges and
is counted exactly.

Only control registers are reset: valid bits, the arbiter, the fill
parser, the output queue's pointers, ``stall_q``, the APB state and the
counters and status bits. ``stall_q`` is held low in reset, so every stage
clock gate is open and every valid bit is cleared.

A ``clk``-domain reset discards every quad and fill beat in flight. After
the edge at which the domain enters reset, no mask of an earlier quad is
offered, and a mask offered before that edge can be taken at it. The SRAM
contents are kept. Because a fill beat writes only when it leaves stage I,
and a stall can hold it there, the packet whose beats were last taken may be
partly written. After a ``clk``-domain reset the fill source must send
again, from its header, the last packet of which any beat was taken, even
when all its beats were taken, before quads use that slot.

While the ``clk`` domain is in reset, APB accesses to registers of that
domain complete with ``apb_pslverr`` = 1. While ``apb_presetn`` is low the
``clk`` domain keeps working, and a register handshake in flight is
abandoned on both sides without effect on the next access.

Both resets must be held low for at least 20 ns, the longer of 16 ``clk``
cycles and 4 ``apb_pclk`` cycles. That covers the four-stage synchronizers
and lets the other domain see the reset.

Clocks, modes and scan
----------------------

``clk`` times every register but those of the APB block, which
``apb_pclk`` times. The two are asynchronous. ``apb_pclk`` may stop between
or during APB accesses. The ``clk`` domain does not depend on it, and an
access completes once ``apb_pclk`` runs again. Every flip-flop outside the
reset synchronizers is a scan flip-flop. Each chain holds at most 1,500
flip-flops of one clock and never ends on a synchronizer's first stage.

======================  ======  ==========================================
chains                  count   ports
======================  ======  ==========================================
each tile               2       ``scan_in[1:0]``, ``scan_out[1:0]`` of the
                                tile
top, ``clk``            4       top ``scan_in[2:0]`` and ``scan_in[20]``
top, ``apb_pclk``       1       top ``scan_in[3]``
tiles 0 to 7            16      top ``scan_in[4+2t+1:4+2t]``
======================  ======  ==========================================

The top therefore has 21 scan inputs and 21 scan outputs. The top's 5,061
``clk`` flops after synthesis need four chains of at most 1,500, and the
fourth was added as the last port so that the tiles' ports kept their
numbers. Clock gates are
ASAP7 ``ICGx1`` cells behind the ``nzt_clock_gate`` wrapper, with the test
enable tied to ``scan_en``.

The chains are stitched by location before the second global placement. At
the top each chain is walked in bands from the north edge down, its
southernmost flop opens it, and its ``scan_in`` and ``scan_out`` pins are moved
onto the south edge under its two ends, because those port paths have the
port budget of 355 ps rather than a period. After the clock tree is built and
before any repair, ``flow/common/scan_reorder.tcl`` walks every chain of both
levels again. A chain keeps its flops, length, ports and clock. Its flops are
grouped by the leaf net on their clock pins, and the leaves are put in the
order that leaves the least hold to pad on the hops between them, judged by
the early arrival at the launching leaf against the late arrival at the
capturing one, less the pessimism removed on their common path, at SS and FF.
Within a leaf the walk goes from flop to flop by location. Both end leaves are
drawn towards their ports. The script rewrites the chain listing that the
flush tests read and stops the flow when a chain's count or ends change.

Sizing
------

``EVALUATORS`` is 4. The first synthesis of the tile at the slow corner
gave 12,872 cells (1,659 flip-flops) with four evaluators and 7,168 cells
(1,174 flip-flops) with two. Four is the larger of the two allowed values,
nearer the planned 23,000 cells, and the only one that gives the
specification's peak of 32 pixels a cycle. The evaluators take 10,707 of
the tile's cells. The top synthesizes to 12,178 cells of its own, 5,145 of
them flip-flops and 5,124 inverters on the flip-flops' ``QN`` outputs.

Floorplan
---------

Tile
~~~~

The tile's core is sized for 58% utilization of its cell area after the
scan flip-flops are swapped in (1,943 um2), which gives 57.9 x 58.1 um and
a die of 60.048 x 60.21 um. Its 689 signal pins stand on the north edge on
M3 and M5, two tracks apart, which needs about 35 um of the edge. The tile
routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6 straps 5.4 um
apart, and the M6 straps are its power pins.

Top
~~~

=====================  ===================================================
region                 extent, um
=====================  ===================================================
die                    307.152 x 282.96
tile array             x 25.056 to 295.056, y 8.64 to 140.13; four columns
                       9.936 apart, two rows 11.07 apart
stage I column         west of the array and the SRAM row, 25.056 wide
strip                  y 140.13 to 190.08 (49.95 high: 49.68 set, the SRAM
                       row rounded up to the 2.16 um row grid), stages I,
                       S and R and the broadcast drivers
SRAM row               y 190.08 to 274.08: raw 0 (MY), raw 1, plane 0 (MY),
                       plane 1, plane 2 (MY), plane 3, raw 2
east region            x 250.5 to 306.1, gather, output queue and counters
=====================  ===================================================

Tile t stands in column ``t mod 4`` and row ``t div 4``, row 0 nearer the
strip, so each tile's column matches the screen columns that it tests.
The strip is as tall as the wires to the lower tile row need: at 23.76 um
the trial global route overflowed 23,904 tracks, and at 49.68 um 189 (run
top-01). The floorplan check holds the die within 345 x 285 um, about 5%
over the first cut of 330 x 270 um. The
plane SRAMs sit over the middle of the array and the raw SRAMs at both
ends, in facing pairs that share a pin channel of about 12 um for their
registers and hold buffers. The 922 quad pins stand on M4 along 108 um of
the west edge, level with the strip and the SRAM row. The die is set by the
tile array, the SRAM row and the quad pins, not by cell area. Signals route
on M1 to M7, and the lower tile row is reached over the upper row on M7 and
through the channel between the rows. The mesh on M8 and M9 feeds the
tiles' M6 straps through stacked vias and the SRAMs' M4 pins through M5
straps.

Spare cells
-----------

Both levels carry spare groups, so that a fault found after tape-out can be
mended in the metal layers alone. A group is one row of 13 abutted LVT cells,
5.238 um long and 1.414 um2, like the logic around it:

===========================  =====  ==========================================
cell                         count  use
===========================  =====  ==========================================
``INVx1``                    2      inversions, polarity fixes
``NAND2x1``, ``NOR2x1``      2, 2   gating, decodes
``AOI21x1``, ``OAI21x1``     1, 1   control bits, enables with an override
``XOR2x2``                   1      comparisons, counter bits
``AO22x1``                   1      a 2-input multiplexer, with an inverter on
                                    the select
``SDFHx1``                   1      a register
``TIELOx1``, ``TIEHIx1``     1, 1   constants; the TIELO holds every input
===========================  =====  ==========================================

Every input of a group, the flip-flop's ``D``, ``SE`` and ``SI`` included, is
tied to the group's TIELO, and every output is left open, so a change takes
an input off the tie and an output onto the design's net. The flip-flop's
clock is on ``clk``, so a register put into use is clocked with balanced skew
and needs only its ``D`` and ``QN`` rewired. At the top the tree builder
reaches it like any other register. In the tile every register is behind a
stage's clock gate, and a spare flip-flop on the root beside the gates was
clocked some 25 ps before all of them, so the tile's spare flip-flops leave
the clock net while the tree is built and then join the nearest leaf. A tied-off clock would need a new clock branch, which
a metal-only change cannot balance. The flip-flop has no reset, so a change
that needs one puts a spare NOR or AOI in front of ``D``. The spares stay
outside the scan chains. The groups are placed by ``flow/tile/spares.tcl``
and ``flow/top/spares.tcl`` after the taps and before global placement, and
fixed, so no placement step moves them. The gates and ties are under
dont_touch, so no repair, resizing or buffering changes them. The flip-flops
are not, because a dont_touch sink stops the tree builder, and after the tree
a dont_touch load stops the routed repair from buffering its clock net. Their
constant inputs and open output give no repair a reason to change them.

The lattice of groups is set for 20 um from any point of an area to its
nearest lattice point. A spare gate 20 um away adds at most two wires of
about 28 um (4.8 fF each at the platform's 0.17 fF/um): an x1 gate driving one
of them takes about 35 ps at SS, and the other loads the original driver by
some 12 ps. The resulting 50 ps fits within the worst setup slack of either
level in release 1.1 (tile +77.4 ps, top +79.2 ps), so a gate put into the
worst path at the bound still met setup. Release 1.2's top has +51.7 ps, so
there a gate at the bound fits only on paths with that much slack or more.

The tile's groups stand on a lattice of 5 x 5 over its core, set by the area
share rather than the distance: 25 groups, 35.4 um2, 1.69% of release 1.1's
cell area of 2,097.7 um2, every point within 8.2 um of a lattice centre. At
the top, each area that holds the top's own logic gets the fewest rows and
columns of a lattice whose cells are at most 20 x sqrt(2) um on a side, so
that no point is farther than 20 um from a lattice point. A group stands at
the free row span nearest its point, up to half its length (2.6 um) off it
or more where the point is taken, so the checks hold every register within
23 um of a group's centre; the release layout reads 8.1 um in the tile and
18.7 um at the top (run full-09), and CI's placement of the top, made with
the placed tile's views, 20.8 um:

=================================  =========================  ======
area                               logic                      groups
=================================  =========================  ======
region ``stage_i``                 stage I                    5
strip west of the arbiter          stages S and R, broadcast  6
strip east of the arbiter          broadcast, stage R         8
region ``arbiter``                 arbiter                    4
region ``gather``                  gather, queue, counters    10
north margin over raw 0 and raw 1  fill parser                4
region ``apb``                     APB, resets                5
five SRAM pin channels             store registers            3 each
=================================  =========================  ======

That is 57 groups, 80.6 um2, 1.82% of release 1.1's top cell area of
4,435.7 um2. The areas are found by query: the regions by name, the strip
between the tiles' top edge and the SRAM row, the channels wherever two
SRAMs stand 6 um or more apart. ``make check-top`` and ``make check-tile``
count the groups by area, check that they are fixed, complete, in one row,
tied and open, and measure the worst distance from a register; the own check
``own-spares`` repeats this on the routed layouts and compares every spare
cell with the placed layout.

The revision byte of the ID register comes from eight tie cells in
``rtl/nzt_revision.sv`` (one TIEHI for bit 1, TIELOs for the others), kept
through synthesis under dont_touch like the clock gates and placed abutted
beside the APB region's southmost group, next to the APB pins.

Timing budgets
--------------

The period is 888.89 ps, with 27 ps of setup uncertainty. The broadcast
from stage R to the tiles' T0 registers and the stall from ``stall_q`` to
the clock-gate enables each take one cycle across the boundary. The tile's
inputs are given 60% of the period (533 ps) from the mean clock arrival at
the registers for the top's wire and repeaters, which leaves the tile
about 330 ps after uncertainty and setup for its input buffers. The tile's
outputs leave from T3 registers and must arrive within 25% of the period
(222 ps), which leaves the top 75% to bring the pass bits to stage G at the
east edge. The port budgets of the top are the specification's: quad
355 ps, fill 445 ps, pass mask 400 ps and APB 2.5 ns.

Hold budgets count from the same reference. The top's input ports have a
minimum delay of 0, as the specification sets it. The tile's broadcast inputs
(every ``in_*`` port) have a minimum delay of 30 ps in both modes, because the
top's stage R registers reach them no earlier. In flat timing of release 1.0
at FF, the earliest broadcast bit leaves the top's driver of a tile pin
33.8 ps after the early clock of the register that the tile's constraints
count from (``u_tile1/in_raw_depths[48]``), and reaches the first cell inside
the tile 40.3 ps after it; the pin lies between the two. The minimum keeps an
allowance of 3.8 ps under the earlier figure, for the top's next placement,
since the top reads the tile's hold arcs and not the minimum itself.
``make own-boundary`` holds every tile pin of the routed block to the minimum
in flat timing at FF; on the layout of release 1.1 (run full-07) the earliest
pin is reached at 41.4 ps (``u_tile0/in_raw_depths[20]``). At 0 ps the tile
padded its T0 inputs with some 2,100 delay cells in each copy.

The repairs keep a hold margin over the 10 ps of uncertainty: 10 ps in the
tile, which has no repair after routing and read 4.2 ps less hold in flat
timing of release 1.0 than alone, and 5 ps at the top after the clock tree,
where the repair on the routed wires then aims at 7 ps. The routed top reads
about 1 ps less hold in sign-off than in the flow's report, which leaves a
sign-off margin near 5 ps at both levels. Release 1.0 used 15 ps throughout.
The tile's setup repair aims 40 ps past the clock: at 20 ps, flat timing of
the block read +51.1 ps inside a tile (run full-05), 13.3 ps under release
1.0, and at 40 ps it read +79.2 ps inside the tiles and +72.7 ps over the
block (run full-07).

The enable of the gather's data gate comes from the eight tiles'
``out_valid``, registers that the tiles' own trees clock some 160 ps after
the top's clock gates. The gate's clock is therefore taken two buffers
(about 50 ps at SS) later than the tree gives it, and its registers,
whose paths hold over 250 ps of slack, follow it.

Clock insertion from the ``clk`` pin to every flip-flop and SRAM is at most
595 ps at SS through both levels, with skew within 100 ps. The tile's own
tree takes about 170 ps (164.3 ps in the routed tile of run full-09), which leaves the top
about 420 ps from its pin to the tiles' clock pins. The top's own
flip-flops and SRAM clock pins are balanced to the tiles' flip-flops, with
the tree's skew bounded at 20 ps. In the routed top of run full-02, every
flip-flop and SRAM clock pin of both levels is reached between 376.0 and
455.9 ps at SS, a spread of 80.0 ps, of which the gather's data gate adds
about 50 ps on purpose (run own-10). In that of run full-07 (release 1.1) the
spread is 389.8 to 484.9 ps, 95.2 ps, with two raw-store SRAMs the earliest
pins and the gather's registers the latest. In that of run full-09 (release
1.2) it is 379.7 to 452.6 ps, 72.9 ps, under the release's aim of 85 ps. The
tile's spare flip-flops join their leaves after the tile's tree, since on the
root they were clocked 25 ps before every tile register, and the ends of the
top's scan chains stay off the gather's late data registers and the fill
parser, whose scan-port registers broke port skew (run top-18).

The tree is built on estimates, which price the trunks on M6 and M7 with
the platform's layer values and so read the long branches up to 27 ps
slower than their extraction (run top-19). From release 1.3 the ECO after
detailed routing sets the clock of three kinds of sink on the extracted
wires, before it repairs setup and hold there. A port register more than
25 ps from the mean arrival moves to a leaf of its own gate, or its clock
gate does, or, where no leaf in reach is later, it gets a buffer ahead of
its clock pin; this keeps port skew well inside its limit of 44.4 ps. The
gather's data gate, late by two buffers on purpose, is brought toward
+15 ps from the mean by another leaf or by passing one or both buffers.
Each tile's flops are brought toward the mean by another leaf or, for a
tile more than 15 ps early, a buffer ahead of its clock pin, counting the
tile's mean insertion of 160.5 ps at SS as flat timing reads it. The tree
balances the pins with the model's latest insertion instead and leaves the
tiles' flops early, which takes the mean of both levels under that of the
top; the hold repair that follows therefore times the ``clk`` inputs from
the mean of both levels, as flat timing does. Setup is then repaired to
+85 ps by sizing alone. In the routed top of run full-14 (release 1.3) every
flip-flop and SRAM clock pin of both levels is reached between 309.9 and
388.6 ps at SS, a spread of 78.7 ps.

Release 1.3 keeps release 1.2's pins: ``flow/top/pins.tcl`` places each
signal pin from ``flow/top/pin_places.txt``, written by
``scripts/top_pin_places.py`` from release 1.2's routed top, and the scan
stitch leaves the scan ports there. Without the table the pin placer, which
follows a first placement, moved 1,049 of the 1,350 signal pins of the
changed netlist (run top-19).

Speed grade 1.25 GHz
--------------------

The block is built in two speed grades from the same RTL, outline, pins,
power grid, layers, macro places, spare groups and revision ties, so that
either grade drops into the same place. The 1.125 GHz grade is the block of
the targets above. The 1.25 GHz grade runs ``clk`` at 800 ps for parts
that bin their render backends higher. Its levels are ``nzt_tile_1250`` and
``nzt_top_1250``, built from the modules ``nzt_tile`` and ``nzt_top``, and
its top instantiates the tile with no parameter override, as the other
grade's top does.

==========================================  ==================  ==================
item                                        1.125 GHz           1.25 GHz
==========================================  ==================  ==================
``clk`` period                              888.89 ps           800 ps
uncertainty, setup and hold                 27 ps, 10 ps        27 ps, 10 ps
quad port and scan ports in use (39.94%)    355 ps              319.5 ps
fill port (50.06%)                          445 ps              400.5 ps
pass-mask port (45%)                        400 ps              360 ps
APB port, ``apb_pclk``                      2.5 ns, 5 ns        2.5 ns, 5 ns
crossings and resets, one ``clk`` period    888.89 ps           800 ps
tile inputs, latest (60%)                   533.3 ps            480 ps
tile outputs, latest (25%)                  222.2 ps            200 ps
tile broadcast inputs, earliest             30 ps               30 ps
insertion through both levels, SS           at most 595 ps      at most 595 ps
skew through both levels, SS                within 100 ps       within 100 ps
latency without stall                       9 cycles            9 cycles
power at TT, sustained workload, aim        147.4 mW            166.5 mW
==========================================  ==================  ==================

Port budgets stay the same shares of the period, measured from the mean
clock arrival at the registers. Insertion and skew keep their limits,
because the neighbours of the block balance their trees against them. The
power aim of the faster grade is release 1.3's 145.5 mW at TT scaled to the
clock, plus 3%. The faster grade aims at setup of at least +10 ps at SS in
the tile, at the top with the tile's timing models and flat, hold of at
least +5 ps at FF in both modes at each of the three, ``clk`` port skew of at
most 30 ps against sign-off's bar of 40 ps, skew through both levels of at
most 85 ps, at most 7,500 delay cells and at most 25% SLVT cells.

The faster grade keeps the pipeline of the table in Pipeline, so its
latency is 9 cycles against the limit of 12. A tile with one more stage
would shift stage G and the output queue by one edge, and the stall,
freeze and queue argument of Stall would then be made again for it, with
its own case in the design review.

Each setting that differs between the grades belongs to the grade's own
configuration: its design description, its constraints and its flow
configuration, named by its sign-off configuration. The 1.125 GHz grade
builds release 1.3's layouts unchanged.

=====================================  =============================================
setting of the 1.25 GHz grade          reason
=====================================  =============================================
``clk`` period and port budgets in     the period, with each budget the same share
its own constraints                    of it
the gather's data gate enabled from    the AND of the eight tiles' ``out_valid``
its own copy of the tiles' valid bits  ends at the gather's clock-gate enable, a
                                       path that only flat timing sees: +36.5 ps at
                                       888.89 ps on one placement (run top-19)
the tile's pins from a table of        a tile synthesized for 800 ps places its
release 1.3's tile                     pins after its own placement, and they must
                                       stay where release 1.3 has them
the tile's outline of release 1.3      the outline is otherwise sized from the
                                       netlist's area
every clock gate of the top at the     placement drew gates toward their enables'
centre of its registers before the     drivers or to the SRAM row's edge, and their
tree                                   registers came 23 to 105 ps off the mean
                                       (run top-20)
no scan chain ends on the quad hold's  a chain's end there read port skew 41.9 ps
gated registers                        against the bar of 40 ps (run top-20)
the routed hold repair pads only the   padding the ends that met it as well put in
ends under its margin of 7 ps          1,441 delay cells and slowed 2,576 on layout
                                       c5, and the block held 7,722 against the aim
                                       of 7,500 (run top-22)
=====================================  =============================================

Release 1.3's layouts timed at 800 ps (run trial-01) show where the faster
grade needs time. Each group of endpoints got the cheapest choice that the
figures allow.

=========================  ===========================  ==========================================
group at 800 ps            worst on release 1.3         choice and reason
=========================  ===========================  ==========================================
tile T1 and T2             -21.1 and -23.1 ps (tile     synthesis, repair and SLVT at 800 ps in the
                           and flat, 296 endpoints      tile's own flow. The time is in the
                           flat)                        evaluators' cells (12 ps of 668 in wire),
                                                        and the flow's repair with SLVT closes it
                                                        without a new stage, so the latency stays 9
tile T3, SRAM read,        no endpoint under +10 ps     none
output queue, arbiter,
ports
broadcast                  +9.7 ps over the models,     the top's repair at 800 ps (sizing and
                           +11.2 ps flat                SLVT); repeaters and registers stay placed
                                                        by the flow
APB counters               +0.3 ps                      the top's repair at 800 ps
gather joint valid         +16.5 ps flat, +36.5 ps at   the gather's own copy of the valid bits,
                           888.89 ps on placement q2    since only flat timing sees the path
                                                        (above, and design review R18)
stall to the gates         +147.9 ps flat               none
hold                       +7.5 ps or more              none; the repairs keep their margins
=========================  ===========================  ==========================================

The gather's data gate is placed at the centre of its registers before the
top's tree in the faster grade (``TOP_GATES_AT_SINKS``). With its enable from
the copy at the east end, placement drew the gate away from its registers,
and their subtree then came 34 to 105 ps late (runs top-20 c and g0).

In the faster grade the gather keeps its own copy of the valid bits of the
tiles' four stages. The copy is loaded from the broadcast's ``tile_valid``,
clocked by a gate whose enable is the tiles' control enable (``!stall_q``, or
reset), and cleared by the same registered reset as the tiles, so each of
its bits equals the valid bit of that stage in every tile at every edge.
Stage G's data gate takes the copy's last bit in place of the AND of the
tiles' ``out_valid``. Stage G's valid register and the gather's event pulse
still take the AND, since that path ends at a flip-flop rather than a gate
enable and keeps the tiles' valid bits observable at the pass-mask port: with
the AND unread, 10 of the tile's 20 control mutants survived the sign-off of
``nzt_tile_1250``. The copy is written for four evaluators, the sizing above.
The mask stream at the pass-mask port is unchanged, with or without stall.

Tall outline
------------

``nzt_top_tall`` is the block of the 1.125 GHz grade laid out for a slot at
most 240 um wide and 440 um tall. Its RTL, function, ports, the edge of each
port, clocks, modes, constraints and targets are those of ``nzt_top``. It is
built from ``nzt_top``'s synthesized netlist, and its eight tiles are
release 2.0's tile as a hard macro (GDS 7674c1b4, LEF b8a07f4e), with the
tile's timing views and sign-off as released. The floorplan, pins, power
grid, clock tree and routing are its own. Its settings stand in
``flow/top/config_tall.mk`` and its plan in ``flow/top/geometry_tall.tcl``,
both chosen by ``OUTLINE=tall``, and it builds in ``build/top_tall``. Every
setting that ``nzt_top`` uses is unchanged, and both grades still build
release 2.0's layouts byte for byte.

Floorplan
~~~~~~~~~

The width is set by the SRAM row, which is 216.6 um long with its pin
channels, and the tile array is therefore two tiles wide and four rows
tall. A band across the middle of the die holds the SRAM row, with a strip
on each side of it. Tiles 0 to 3 stand below the band as placed and tiles 4
to 7 above it mirrored about the x axis (``MX``), so that the pin edge of
every tile faces its strip and no tile stands more than one row from that
strip. The near rows (tiles 0 and 1, tiles 4 and 5) border the strips. The
far rows are reached over the near rows on M7, the only signal layer over a
tile, and through the channel between the rows.

=====================  ===================================================
region                 extent, um
=====================  ===================================================
die                    231.12 x 414.72 (95,849 um2, 10.3% over nzt_top's
                       86,912 um2)
lower tile rows        x 2.16 to 133.92; tiles 2 and 3 at y 8.64, tiles 0
                       and 1 at y 80.73, up to 140.94; columns 11.664 um
                       apart, rows 11.88 um apart
lower strip            y 140.94 to 166.32 (25.38 high): stages S and R and
                       the broadcast drivers, then the arbiter over the
                       east end of the tile rows and stage G, the output
                       queue and the counters east of them
band                   y 166.32 to 250.32: the SRAM row from x 12.096,
                       raw 0 (MY), raw 1, plane 0 (MY), plane 1, plane 2
                       (MY), plane 3, raw 2, as in ``nzt_top``
upper strip            y 250.32 to 274.32 (24.0 high): stages S and R and
                       the broadcast drivers
upper tile rows        tiles 4 and 5 at y 274.32 and tiles 6 and 7 at y
                       346.41, up to 406.62, all ``MX``
west column            x 1.08 to 12.096 beside the band and both strips:
                       stage I, beside the quad pins
side regions           x 143.856 to 230.04 beside the tile rows: APB at the
                       south edge (55 um tall), the fill parser at the upper
                       strip's east end and 40 um above it, and the fill
                       wires from the north edge
=====================  ===================================================

Each unit stands where its data arrives. Quads enter on the west edge
into stage I in the west column. Stages S and R and the broadcast registers
fill both strips, which feed the tiles on their side, and the broadcast's
shared bits cross the band on M5 and M7 over the SRAMs. The tiles' outputs
rise over the near rows on M7 to the strips and run east to stage G, the
output queue and the counters, placed in the lower strip east of the tile
array, beside the pass-mask pins. Fill beats enter on the north edge over
the upper side region and run down it to the fill parser at the east end
of the upper strip, which writes the SRAM row along the band. The arbiter
stands in the lower strip between the tiles' ``stall`` pins and stage G,
and the APB block in the south corner of the lower side region by its
pins, in a region 55 um tall, where its clock's leaves find rows. Rows are cut between the tile columns, west of the tiles and in the
10 um gap between the tiles and the side regions, so that no repeater pulls
the far rows' wires sideways into the row channels, and the row channels
are soft blockages. Below M7 the sliver between the west edge and the tile
rows is shut, since the scan wires of stage I's chains overflowed it on
their way from the south edge (run tall-03). The top's regions are named
as in ``nzt_top`` (``stage_i``, ``arbiter``, ``gather``, ``apb``) with
``fill`` for the fill parser, and are found by name. Rows are also cut
under and over the tile rows and in the lower side region between the APB
region and the lower strip, since some 270 registers of the broadcast and
the quad hold had spread there, up to 150 um from a spare group (run
tall-04). The upper side region over the fill region keeps its rows and
has spare groups of its own. Each height of the core that is then left with
no row at all, beside the lower tile rows, gets a row of one site under a
tile or in its halo, where no cell can stand, because the sign-off's
placement check stops on such a gap (runs tall-05 and tall-06).
``flow/top/rows_tall.tcl`` makes them after the grid, which would remove a
row that no strap reaches. With the fill region over the whole upper side
region, its data gate stood at the band and its clock leaves 60 um from
their registers, with 87 ps of clock slew at TT against sign-off's 60 ps
(run tall-06), so the region stays 64 um tall.

The floorplan departs from the first cut of the derivative's review in the
heights of the strips and in the place of the ``clk`` pin. The first cut
planned strips of about 30 um below the band and 35 um above it. At the
trial global route with the tile abstracts, 30 and 35 um strips used at most
50% and 45% of the horizontal tracks across any cut line through them (run
tall-01), and 24 um strips 64% and 62% (run tall-04), against 60% across
release 2.0's strip, whose routes close. The cut lines are counted by
``scripts/guide_cuts.py`` on the trial route's guides. The strips are
therefore 24 um, and the lower one 25.38 um where the row grid puts it.

The tile channels are within the specification's 12 um: 11.664 um between
the columns, on the grid of M3, M5 and the sites, and 11.88 um between the
rows. The rows stand on the row grid rather than on ``nzt_top``'s 2.16 um
grid of rows and M4 tracks, because every pin of the tile lies on its M3
and M5 pin edge. The broadcast's shared bits reach both tiles of a far row,
and many of their routes join the two pins along the row channel rather
than over the near row, so the global route overflows there, at the gap
between the tile columns and mostly in the upper channel. The detailed
router clears it (run tall-08). The die is 10.3% larger than ``nzt_top``'s,
set by the SRAM row's length and by four tile rows, two strips and two row
channels in its height.

Pins
~~~~

==================  ========  =====  ==========================================
interface           edge      layer  stretch, um
==================  ========  =====  ==========================================
quad port (922)     west      M4     level with the band and both strips, y
                                     140.94 to 274.32
fill port (258)     north     M5     over the upper side region, x 143.9 to
                                     231.1
pass-mask port      east      M4     level with stage G in the lower strip, y
(42)                                 140.94 to 166.32
APB port (82)       south     M5     under the lower side region, x 143.9 to
                                     183.9
``clk``, ``rst_n``  south     M5     under the gap between the tile columns,
                                     x 62.2 to 73.9
scan ports (43)     south     M5     under the tile rows, x 4.16 to 141.9
==================  ========  =====  ==========================================

Pins are placed by the pin placer within these stretches after a first
placement. The ports of the top's own chains are then moved under their
chains' ends, each clear of every other pin on the edge. No pin table is
used, since the outline is new.

Power grid and clock
~~~~~~~~~~~~~~~~~~~~

The grid is ``nzt_top``'s, read from the same script: M1 and M2 rails, M5
straps 5.4 um apart, the M8 and M9 mesh on a 5.4 um pitch, the tiles' M6
straps stacked to M9 on one column of plain cuts, and M5 straps over the
SRAMs' M4 pins. The core's M5 straps stand 0.432 um west of ``nzt_top``'s
(``TOP_GRID_M5_OFFSET``), so that every pin channel between two SRAMs holds
two pairs of them between the ends of its rows. A channel fed by one pair
dropped 3.1% at a cluster of clock and repair buffers at its foot (run
tall-08). Sign-off feeds each rail from points on the M9 straps under
16 um bump pads, each rail's bumps on a 50 um pitch and the ``VSS`` bumps
offset by half a pitch in both directions, as ``scripts/top_bump_sources.py``
writes them into ``signoff/nzt_top_tall.toml``. The field is centred in y,
and in x its first ``VDD`` column stands at 19 um, so that a ``VDD`` and a
``VSS`` column flank each tile column (40 ``VDD`` and 32 ``VSS`` bumps).
Centred in x as in ``nzt_top``, the field put a ``VDD`` column over the
west tiles' centres and the nearest ``VSS`` column 24 um away, and ``VSS``
dropped by 2.95% at ``u_tile6`` against the top's 2.5% (run tall-05).

``clk`` and ``rst_n`` enter on the south edge under the gap between the
tile columns, and the trunk rises through the gap and the lower row channel
to the lower strip, where it branches to the strips, the band, the side
regions and the tiles' clock pins. From the pin, the quad input's registers
stand about 280 um away, the far tiles' clock pins about 385 um and the
fill parser's registers about 455 um. With the pin under the lower side
region the quad input's branch was the farthest, came up to 51 ps late,
and the tree spread over 104 to 133 ps (run tall-03). Placing every clock
gate at the centre of its registers, as the 1.25 GHz grade does, made the
quad input's branch later still in this narrow column, so it is not used.
After routing, port registers more than 15 ps from the mean arrival move to
another leaf (25 ps in ``nzt_top``), because the port registers stand up to
400 um apart and the first cut's tree left them 45 ps apart. A gated
branch of port registers that comes late as a whole, as the quad input's
919 registers do by 12 to 30 ps on most placements, takes its gate's clock
from a net one or two buffers nearer the root where no leaf within reach
brings it back (``TOP_GATES_UP``). The slew repair after routing also
reads the nets of ``scan_en``, which the function mode holds at 0 and so
hides: across the tall die 18 of their pins read 365 ps against the limit
of 320 ps in sign-off (run tall-06). The insertion through both levels is
longer than ``nzt_top``'s, about 400 to 475 ps at SS against the limit of
595 ps (run full-24).

Budgets
~~~~~~~

The port budgets are the specification's and the same as ``nzt_top``'s.
The paths that the outline lengthens were measured on the routed release
layout (run tall-08, draw e3), at SS with the tiles' timing models, each row
giving the worst path of its group:

=============================  ==========  ===============  ==========
path                           length, um  budget           slack, ps
=============================  ==========  ===============  ==========
fill port to the fill parser   103         444 ps (port)    +64.1
fill parser to the SRAM        253         one period       +147.1
writes
broadcast to the tiles         188         533 ps (tile     +141.7
                                           inputs)
stall to the tiles' ``stall``  254         533 ps (tile     +207.3
pins                                       inputs)
stall to the top's clock gate  133         one period       +207.7
enables
tiles' outputs to stage G      249         666 ps (75%)     +239.5
``pm_ready`` to the arbiter    132         489 ps (port)    +157.2
``scan_in`` to the farthest    347         534 ps (port)    +61.7
tile
farthest tile to ``scan_out``  347         534 ps (port)    +73.1
=============================  ==========  ===============  ==========

Lengths are Manhattan distances from start to end. ``make
report-budgets-top`` gives these paths on any routed top. Port skew is the
spread of the ``clk`` port registers' arrivals, which stand up to about 400
um apart (quad at the west edge, fill at the north-east, pass mask at the
east, scan under the tiles), with the aim of 34.4 ps at every corner and
sign-off's bar of 44.4 ps.

Targets
~~~~~~~

The derivative keeps the 1.125 GHz grade's targets, with the outline's:

==============================================  ==========================
target                                          aim
==============================================  ==========================
outline                                         within 240 x 440 um, as
                                                small as the floorplan
                                                allows
setup at SS, 5% OCV, 27 ps uncertainty, at the  +10 ps or more
top with tile models and flat
hold at FF, both modes                          +5 ps or more
``clk`` port skew at every corner               at most 34.4 ps (sign-off
                                                44.4 ps)
insertion and skew through both levels, SS      at most 595 ps and 85 ps
latency, peak, stress                           the locked goals, on the
                                                RTL and the routed netlist
SLVT share of the block                         at most 25%
static drop, summed                             at most 3%
power at TT, sustained workload                 at most 148.4 mW
delay cells in the block                        at most 7,500
tile input minimum                              30 ps or more
==============================================  ==========================

The worst stall and broadcast slacks are reported from flat timing. Three
placements of the same netlist are built. The release layout meets every
aim, and the other two are reported, with the cause of each miss.

RTL freeze
----------

The RTL under ``rtl/`` is frozen at commit 9e40e10. One change was made
after it, for release 1.2: the ID register's revision byte comes from
``nzt_revision``, a wrapper of one tie cell a bit, so that a metal-only
change can raise the revision (design review, row R15). The register reads
0x4E5A5401 as before. The whole sign-off of the tile (run tile-05) and of the top
(run top-06) judged this RTL: its rtl, bench, coverage, mutant and gate-level
checks passed at both levels. A second change, for release 1.3, folds revision
0x02 into ``rtl/`` (design review, row R17). A third, for the 1.25 GHz
grade, gives the gather its own copy of the tiles' valid bits behind the
grade's package ``nzt_grade`` (design review, row R18). The 1.125 GHz grade's
package turns the copy off, and its synthesized top is unchanged by it to the
byte. A later change to ``rtl/`` needs a reason from
a sign-off report, a row of the design review or a failing test, named in its
commit message and entered in ``doc/design_review.rst``. Coverage and the
mutant draw of both levels run in CI from this freeze on, in the targets
``signoff-function-top`` and ``signoff-function-tile``.

Revision 0x02
-------------

Revision 0x02 is the function of release 1.3 and later. It was first made
on release 1.2's routed top in the metal layers alone, with the top's spare
groups and the revision ties (release 1.2.1), and release 1.3 carries it in
``rtl/``, laid out afresh. The revision byte names the function that
software sees, not the layout, so both releases read 0x4E5A5402. It
differs from revision 0x01 in three points:

=============================  ===========================  ===========================
point                          revision 0x01                revision 0x02
=============================  ===========================  ===========================
``ID``                         0x4E5A5401                   0x4E5A5402
write to ``ID``                ``apb_pslverr`` = 0          ``apb_pslverr`` = 1
``STATUS`` bit 1               reads 0, ignores writes      ``FILL_OVERRUN``, W1C
=============================  ===========================  ===========================

Bit 1 of the revision comes from a TIEHI and the other seven bits from
TIELOs. In release 1.2.1 the ties of bits 0 and 1 traded nets instead, since
their cells could not change. The APB port's error term gains
an access that hits ``ID`` with ``apb_pwrite`` high, and a write to ``ID``
is otherwise handled like a read of it: one wait state, nothing written and
``apb_prdata`` zero.

``FILL_OVERRUN`` is a register of the ``clk`` domain in the register file,
beside ``FILL_ERROR``, with the same synchronous reset from the domain's
reset synchronizer. It is set by the event that sets ``FILL_ERROR`` (the
bad header's increment of ``FILL_ERRORS``) when ``FILL_ERROR`` is already 1,
and cleared by a ``STATUS`` write with bit 1 set; a set in the cycle of a
clear wins. It is read as bit 1 of ``STATUS`` through the register
handshake. In release 1.3 it is an ordinary scan flip-flop on one of the
top's chains; in release 1.2.1 it was a spare flip-flop off the chains. The software view and the rows it adds to the table of where
requests meet are in ``doc/interface.rst``.
