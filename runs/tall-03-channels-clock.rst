Run tall-03: row channels, the west sliver and the clock's entry
================================================================

From run tall-02's row b (24 um strips, west column 12 um, margins 8.64 um,
port window 15 ps), each row below changes one thing. Seeds are other draws
of global placement (``GLOBAL_PLACEMENT_ARGS=-random_seed N``). Setup is at
SS and hold at FF in the flow's report; insertion is through both levels at
SS with its spread.

====  ============================================  ==========  ======  =====  ===========  =========  =====
row   flow                                          overflow    setup   hold   insertion    port skew  delay
====  ============================================  ==========  ======  =====  ===========  =========  =====
f     row channels 13.23 um                         10 / 774    -41.0   +2.4   491 to 595,  80.6 ps    6,311
                                                                               104 ps
f2    f, seed 2                                     249 / 184   +68.2   +7.0   427 to 491   35.1 ps    7,021
f3    f, seed 3                                     961 /       +26.6   +7.2   462 to 578   80.8 ps    6,487
                                                    1,081
g     row channels 15.39 um                         436 / 190   +66.2   +6.5   472 to 560   73.4 ps    5,887
h     f, sliver shut below M7, gates at their       19 / 179    +73.0   +7.2   502 to 614,  81.2 ps    7,679
      registers' centre                                                        111 ps
h2    h, seed 2                                     16 / 50     +67.5   +3.0   484 to 589   69.2 ps    8,461
h3    h, seed 3                                     11 / 90     +67.5   +6.2   451 to 560   81.3 ps    7,453
i     h, ``clk`` under the gap between the tile     11 / 74     +64.6   +7.4   472 to 605   109.9 ps   8,679
      columns
j     i, gates left where placement put them        11 / 75     +81.3   +7.3   411 to 469,  28.7 ps    6,365
                                                                               58 ps
====  ============================================  ==========  ======  =====  ===========  =========  =====

Row f3's overflow lay in the sliver between the west edge and the tiles
(x 0 to 2.16 um, y 80 to 140 um): the scan wires of stage I's chains ran up
it from their south-edge ports. With the sliver shut below M7 (h) the
trial routes of three seeds overflowed by 11 to 19 tracks.

The late port registers were the quad input's 919 registers behind one gate.
On row f that gate stood away from its registers, and they came 42 ps late
on average. With every gate at its registers' centre (h) the quad input's
gate stood at band height in the west column, some 390 um of trunk from the
``clk`` pin under the lower side region, and its clock pin was reached at
401 ps against 267 ps for another gate, so its registers came 51 ps late.
With the pin under the gap between the tile columns (i, j) that branch is
about 280 um from the pin, and without moving the gates (j) every aim but
the spare groups' reach was met on this placement. Row j is the flow that
ed3f43d commits. Not run here: sign-off.
