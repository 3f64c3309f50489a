Run top-20: the 1.25 GHz grade's top
====================================

The 1.25 GHz grade's tile came from its own flow at 800 ps with no other
change: synthesis gave 12,876 cells, against 12,872 at 888.89 ps, and the
flow's repair raised SLVT to 1,132 of the tile's 14,700 cells. Its sign-off
with ``--record`` read +55.1 ps of setup at SS and +8.5 ps of hold at FF,
with 218 delay cells, and passed every check. Its pins are release 1.3's,
placed from a table of exact boxes, and its LEF pins equal release 1.3's.

The top took nine layouts to reach its flow. Every layout below is the
same netlist of the grade's top, routed on the same tile, and each row
names the flow it was built with. Seeds 2 and 3 are other placements
(``GLOBAL_PLACEMENT_ARGS=-random_seed N``); the rest are the flow's own
placement, which moves with every change of the netlist or of the flow.

Attempts
--------

a. The tile's pins first came from ``place_pin`` at their centres, which
   rounds the 37 nm M3 pins and grew them 1 nm past the die. The top's
   router then found no access point to the tiles' outputs (DRT-0073). The
   pins are now made in the database with their exact boxes.

b. With the gather's copy feeding stage G, the first routed top read setup
   +61.8 ps and hold +6.7 ps in sign-off, flat +50.8 and +7.0 ps, port skew
   28.1 ps and skew 58.4 ps. The tile's first sign-off then failed mutants
   (10 of 20 control mutants caught), because the tiles' ``out_valid`` was
   unread. Stage G's valid register takes the AND again, and the copy
   enables only the data gate (design review R18).

c. On the next netlist the gather's data registers came 105 ps late, and
   skew spread to 131.7 ps in the top's report. The data gate now stood at
   the east end beside the copy, its new enable's driver, 62 um of gated net
   from its registers. Taking away its two delay buffers (g0) left them
   34 ps late and hold at +0.7 ps flat.

d. Each gate that the grade needs at its registers is moved to their centre
   before the tree (``TOP_GATES_AT_SINKS``). With the gather's gate alone
   (c2), its registers met their target, but a scan chain's end on the quad
   hold's gated registers read port skew 41.9 ps against the bar of 40, and
   ``scan_out[3]`` was driven straight from a flop, which the electrical
   check fails. No chain ends on the quad hold any more, and the routed ECO
   buffers an output driven from logic.

e. c3 and c4 found two more gates away from their registers: the quad
   hold's at the SRAM row's edge (its registers +34 ps) and the fill
   parser's (its port registers -23.5 ps, flat setup from ``fill_data``
   +24.7 ps). Every gate of the top is now placed at its registers.

Layouts
-------

Flat and clock figures are the own checks' (``make GRADE=1250
own-flat-timing own-clock-insertion``); sign-off's port skew and top setup
and hold come from ``signoff run ... --only slack,clocks,electrical`` where
it was run. Delay cells are the top's; each tile adds 218.

======  =============================  =======  ==========  ===========  =========  ======  =====
layout  flow                           top      flat        port skew    skew, SS   delay   sign-
                                       setup /  setup /     (sign-off)   both       cells   off
                                       hold     hold                     levels     (top)   items
======  =============================  =======  ==========  ===========  =========  ======  =====
b       copy feeds stage G             +61.8 /  +50.8 /     28.1         58.4       5,312   pass
                                       +6.7     +7.0
c       AND to stage G again           +83.3 /  not run     not run      131.7      5,629   -
                                       +7.4                              (report)
g0      c, no gather delay buffers     +91.8 /  +50.9 /     26.3         97.7       5,620   pass
                                       +1.2     +0.7
c2      gather's gate at its regs      +85.3 /  +50.8 /     41.9         86.1       5,565   fail
                                       +5.7     +7.0
c3      c2, no chain end on quad hold  +85.3 /  +50.8 /     23.7         88.6       5,612   fail
                                       +5.8     +7.4
s2      c2, seed 2                     +74.3 /  +49.0 /     32.1         -          5,814   pass
                                       +0.8     -0.7
s3      c2, seed 3                     +80.4 /  +50.8 /     21.5         49.4       5,280   pass
                                       +6.9     +7.2
c4      c3, quad hold's gate too,      +27.2 /  +24.7 /     not run      92.7       5,793   -
        output buffers (flow report)   +1.7     +1.7
s2b     c4, seed 2 (flow report)       +62.1 /  +50.8 /     not run      82.8       6,462   -
                                       +6.3     +6.3
s3b     c4, seed 3 (flow report)       +78.9 /  +50.8 /     not run      48.2       5,575   -
                                       +7.5     +7.5
======  =============================  =======  ==========  ===========  =========  ======  =====

The flat setup of +50.8 ps on most layouts is inside the tiles, the same
path as the tile alone reads at SS less the derate of the longer clock path.
Flat hold fell to +0.7 ps (g0) and -0.7 ps (s2) where the top's clock had
spread: the worst hold paths were the broadcast into the tiles and the fill
parser's scan hops, both padded on the tree stage's estimated clock.

Three placements
----------------

With every gate at its registers (``TOP_GATES_AT_SINKS = *u_icg``), the
flow's own placement (c5) and seeds 2 and 3 (s2c, s3c) gave, from the flow's
routed report and the own checks:

======  ============  ============  ==============  =========  ============  ===========
layout  top setup /   flat setup /  port offset,    skew, SS   delay cells,  aims missed
        hold          hold          flow report     both       block
======  ============  ============  ==============  =========  ============  ===========
c5      +80.8 / +7.0  +50.8 / +7.0  +17.8           50.1       7,722         delay cells
s2c     +77.2 / +7.1  +50.9 / +7.1  +22.9           57.0       7,045         none
s3c     +81.7 / +9.0  +41.0 / +8.8  +20.9           39.6       7,366         none
======  ============  ============  ==============  =========  ============  ===========

The tile's setup is +55.1 ps alone in all three (one tile layout). c5 is the
release layout. It holds 5,978 delay cells in the top and 1,744 in the
tiles, 222 over the aim of 7,500. The hold repair pads on the tree stage's
estimated clock, which routing then moves, and the count follows the
placement by some 700 cells over these three layouts; the three attempts at
that cause in run top-19 (estimates that foretell extraction, hold repair on
the routed wires alone, taking out over-padded cells) did not remove the
swing, and no new attempt was made for this grade. Seeds 2 and 3 meet every
aim of the grade.

Sign-off of the grade (runs tile-07 and top-21)
-----------------------------------------------

``signoff run signoff/nzt_tile_1250.toml --record`` (tile-07, commit
ede1957's tile) gave SIGNOFF PASS, 27 checks. ``signoff run
signoff/nzt_top_1250.toml --record`` on layout c5 (top-21, commit 57a6241)
passed 25 checks, DRC, LVS, drop and levels among them, and failed four::

    FAIL  bench        15 of 16 items passed
            fail run/test=reset_both: BENCH FAIL, after: scoreboard matches the model on 300 quads of tests/cases/random.hex
    ERROR coverage     1 of 2 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR mutants      0 of 1 items passed
    figures: ... power_mw=158.97 period_ns=0.8 setup_slack_ns=0.082155 hold_slack_ns=0.007027

All four stop on one run of the locked testbench. Its ``reset_both`` test
drops ``rst_n`` at 1228.4 ns, on the ``clk`` edge of cycle 1535 itself
at 800 ps, and counts that edge as the first after the fall. In the
zero-delay run the reset synchronizer's asynchronous stage takes the fall
after that edge, so ``fill_ready`` falls one edge after the testbench's
third, and the check "while the clk domain is in reset" fails at cycle
1538. Release 1.3's RTL (``design.json``) fails the same run at 800 ps, and
both grades' RTL pass it at 888.89 ps and at 799 ps; at 801 ps it fails at
another coincidence. The four items stand in ``signoff/pending``, so the
grade's top reads SIGNOFF OPEN, and release 2.0 is not made.

The own checks all passed on layout c5 (``make GRADE=1250 own-checks``):
flat setup +50.8 ps and hold +7.0 ps, skew 50.1 ps (352.8 to 402.9 ps),
SLVT 6.97% of the block, summed drop 2.63% (VDD), tile input minimum
38.5 ps, every spare free. ``make GRADE=1250 handoff`` built the grade's
views, and the top's LEF pins (1,352) equal release 1.3's. Port skew of
``clk`` read 18.4, 14.1 and 11.4 ps at SS, TT and FF.

Both grades from clean checkouts (runs full-16 and full-17)
-----------------------------------------------------------

At commit 782828d, each from a clean checkout with an empty home:

=======  ==========================================  ============================================
run      command                                     result
=======  ==========================================  ============================================
full-16  ``make signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS of ``nzt_tile`` (28 checks) and
                                                     ``nzt_top`` (30) with the release bars, every
                                                     own check and the hand-off, in 41 minutes;
                                                     tile GDS 7674c1b4, top GDS 553a9598, top DEF
                                                     ed2e5803 and tile LEF b8a07f4e, release 1.3's
full-17  ``make GRADE=1250 signoff``                 SIGNOFF PASS of ``nzt_tile_1250`` (28 checks,
                                                     its record compared), SIGNOFF OPEN of
                                                     ``nzt_top_1250`` (26 passed; bench, coverage,
                                                     mutants and gatesim open as pending), every
                                                     own check and the hand-off, in 48 minutes;
                                                     top DEF ae2ec1da, as layout c5
=======  ==========================================  ============================================

The two ran side by side with CI on fifteen cores.
