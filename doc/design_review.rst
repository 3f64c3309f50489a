Design review
=============

The plan was read against the requirements for ordinary operation, for
limits, errors and mode changes, and for its area, timing and power budgets.
Each finding below was worked through as a concrete case, and the plan was
changed as stated. The last column names the test or run that covers the
case. Bench runs are named by their plusargs.

First round
-----------

=====  ========  ==================================================  =================================================  ========================================
id     severity  failing case                                        fix                                                covered by
=====  ========  ==================================================  =================================================  ========================================
R1     high      A raw fill wrote only the raw macros, so the        The format bit is written from the header kind,    ``+test=fill_order`` (slot turned from
                 format bit never changed, and a plane row with the  each raw beat also writes the plane-store word     planes to raw and back; raw header for
                 bit set for slot 200 read slot 72's raw depths.     that holds it, and slots above 127 always read as  slot 200), ``+test=directed`` (slots
                                                                     plane format.                                      127 and 128)
R2     high      A plane-enable bit disabled the identity pass, so   The bit was removed; the identity pass applies to  ``+test=directed`` (identical plane with
                 a covered pixel with an identical plane and a       every covered pixel of a plane-format half-tile.   ``z`` one above the evaluated depth)
                 shader-written depth failed.
R3     high      With quads and fills ordered beat by beat, a quad   One registered arbiter, never both readies,        ``+test=fill_order``
                 could read macros 0-1 new and 2-3 old.              packets granted whole, each beat written as it
                                                                     leaves stage I.
R4     high      922 quad pins did not fit on the west edge beside   The SRAM row starts about 25 um from the west      top placement run and the floorplan
                 the strip.                                          edge and the pins spread over about 110 um on M4.  check of pin sides
R5     high      ``stall_q`` loaded from ``!pm_ready`` deadlocked a  ``stall_q`` and the arbiter are loaded with        ``+test=late_ready``
                 receiver that waits for ``pm_valid``.               ``pm_valid && !pm_ready``.
R6     high      Without framing, the data beats of a dropped        One-bit kind with a fixed length; a bad header     ``+test=bad_header``, ``+test=reset_core``
                 header were parsed as headers and wrote a live      consumes its data beats and sets the error bit;
                 slot.                                               the next beat after a reset is a header.
R7     high      Registered readies and a scan-flop reset            Reset synchronizer of asynchronous-reset flops;    ``+test=reset_core``, ``+test=reset_both``
                 synchronizer took quads in reset, and a held stall  readies from registers cleared in reset;
                 kept clock gates closed so valid bits missed the    ``stall_q`` held low in reset.
                 reset.
R8     medium    A fill write timed from a withheld ``quad_ready``   The write follows the beat through stage I, and a  ``+test=fill_order`` (``pm_ready``
                 could hit an edge at which a frozen quad needed     frozen quad in S reads its row again.              dropped at every phase of a packet)
                 its row read again.
R9     high      One IR source point per bump gave about 3% drop at  Sources along each M9 strap under each 16 um pad;  sign-off ir at both levels and the sum
                 the top alone.                                      3% split as 2.5% top and 0.5% tile.                of the two drops
R10    medium    The top's pipeline flops and SRAM hold buffers      Hold repair on the 256 fill data bits before       first synthesis and placement cell
                 nearly filled the 13,000-cell estimate.             their fan-out; pin channels sized for buffers.     counts; hold at the fast corner
R11    low       The identity and evaluated-pixel counters had no    Tiles also return their identity bits.             ``+test=apb`` (counters against the
                 source.                                                                                                scoreboard)
=====  ========  ==================================================  =================================================  ========================================

Second round
------------

=====  ========  ==================================================  =================================================  ========================================
id     severity  failing case                                        fix                                                covered by
=====  ========  ==================================================  =================================================  ========================================
R12    high      A reset synchronizer that asserts at once and       Two plain flops follow the asynchronous pair, and  ``+test=reset_core`` (readies fall by the
                 drives the readies and ``pm_valid`` directly lets   their output is the domain's synchronous reset,    third edge, no transfer in reset)
                 them fall just before a ``clk`` edge, inside the    so the handshake outputs change only at edges.
                 neighbours' setup window, so one neighbour flop
                 can see a transfer that another does not.
R13    high      The last beat of a plane packet is held in stage I  The specification requires the fill source to      ``+test=reset_core`` (last beat frozen
                 by a stall when ``rst_n`` falls. It is discarded    send again, after a ``clk``-domain reset, the      in stage I, packet sent again)
                 unwritten, so the row holds new data in macros 0-1  last packet of which any beat was taken, even if
                 and old data in 2-3, with no error.                 it was complete.
R14    high      ``apb_pready`` was not held low while the APB       ``apb_pready`` is low in reset, and the APB state  ``+test=reset_apb`` (access in the first
                 domain was still in its internal reset, so an       machine starts an access from its access phase,    cycle after the reset)
                 access in the first cycle after ``apb_presetn``     so one already waiting when the domain leaves
                 rose was lost or hung the bus.                      reset is served.
R15    medium    The ID register's revision byte was a constant      Bits 7:0 come from ``nzt_revision``, one tie cell  ``+test=apb`` (``ID`` reads 0x4E5A5401)
                 that synthesis folded into the read logic, so a     a bit, kept through synthesis and placed beside
                 metal-only revision of the layout could not         a spare group, so metal alone can change it.
                 raise it.
R16    medium    Integration found that a write to the read-only     Revision 0x02 (``eco/rtl.patch``, made in metal    ``+test=apb`` (``id_write``),
                 ``ID`` completed without an error, and that a       on release 1.2's top): an ``ID`` write fails with  ``+test=reset_both``
                 second bad fill header left no trace while          ``apb_pslverr`` = 1, and ``STATUS`` bit 1          (``fill_overrun``) and
                 ``FILL_ERROR`` was still set.                       ``FILL_OVERRUN`` is set by a bad header counted    ``+test=collide``
                                                                     while ``FILL_ERROR`` is 1.                         (``status_collide``), patched bench
R17    medium    Revision 0x02 lived only in a patch and in the      Release 1.3 folds revision 0x02 into ``rtl/``:     the locked bench (``apb``,
                 metal of release 1.2.1, and the ``FILL_OVERRUN``    the ties read 0x02, the ``ID`` write error and     ``reset_both``, ``collide``), the
                 flip-flop was a spare off the scan chains.          ``FILL_OVERRUN`` as an ordinary scan flip-flop.    re-spin equivalence check
R18    medium    In flat timing the gather's joint valid, the AND    The 1.25 GHz grade's gather keeps its own copy of  ``test-gather-valid`` (both grades' mask
                 of the eight tiles' ``out_valid`` into stage G's    the tiles' four valid bits, with their reset and   streams under stall, the copy against
                 clock-gate enable, read +36.5 ps at 888.89 ps on    enable, and enables stage G's data gate from the   the tiles' ``out_valid``), the locked
                 one placement (run top-19), so it fails at 800 ps.  copy's last bit (``GATHER_VALID_COPY`` of the      bench on the 1.25 GHz grade
                 The top's timing with the tiles' models does not    grade's package). Stage G's valid register still
                 see it.                                             takes the AND, so the tiles' valid bits stay
                                                                     observable: with the AND unread, 10 of 20 control
                                                                     mutants of ``nzt_tile_1250`` survived. The 1.125
                                                                     GHz grade is unchanged.
=====  ========  ==================================================  =================================================  ========================================

Tall outline
------------

The first cut of the tall outline (a central band with the SRAM row, a strip
on each side, two tile rows below as placed and two above mirrored) was read
for faults before any flow change. The plan's Tall outline section answers
each finding. The plan's departures from the first cut were then reviewed
apart from its drafting, and rows R21 to R30 are those findings.

=====  ========  ==================================================  =================================================  ========================================
id     severity  failing case                                        fix                                                covered by
=====  ========  ==================================================  =================================================  ========================================
R19    medium    The 440 broadcast bits reach tiles on both sides    Both strips were judged at trial global routes     runs tall-01, tall-02, tall-04 and
                 of the SRAM row, so each strip of the tall outline  with the tile abstracts before the outline was     tall-08 (trial routes and their cut
                 carries about 1,436 nets, 59% of release 2.0's      fixed. Across the busiest cut line 24 um strips    lines), ``make check-top OUTLINE=tall``
                 strip, and the upper about 70% with the fill        carry 64% and 62% of their horizontal tracks,      (strips of at least 24 um)
                 wires. Strips of 25 um would sit near the 48% at    against 60% in release 2.0's strip. The overflow
                 which release 2.0's trial route overflowed by       lay in the row channels, and in the upper strip
                 23,904 tracks.                                      only on a trial that shut the gap beside the
                                                                     tiles. The strips are 24 um, the tile channels
                                                                     within 12 um (run tall-08), and the fill wires
                                                                     stay out of the strips (R20).
R20    medium    Fill data routed across the upper tile rows would   The fill pins stand on the north edge over the     run tall-04 (cut lines over the near
                 raise M7 over the upper near row from about 68% to  upper side region, and the fill data runs down     rows), ``make report-budgets-top
                 81% of its tracks, and no signal layer lies above   beside the tile rows to the fill parser at the     OUTLINE=tall`` (fill port to the parser)
                 M7.                                                 east end of the upper strip, 106 um from pin to
                                                                     register at most. M7 over the upper near row
                                                                     carries 43% of its tracks at the trial route, no
                                                                     more than over the lower near row (44%).
R21    high      The 24 um strips run hotter than release 2.0's      The outline was judged after the tree too, on      runs tall-06 and tall-07 (overflow by
                 strip (64% and 62% of the horizontal tracks at the  three draws of each committed flow. At 34b1022     draw), ``make route-trial-top
                 busiest cut against 59%), and they were judged at   the routes overflowed by 46 to 66 tracks after     OUTLINE=tall``, sign-off's drc
                 the trial route alone, where some placements        the tree and by 22 to 36 before it, and detailed
                 overflowed by 774 to 1,081 tracks after the tree.   routing left no violation on any. The strips stay
                                                                     24 um.
R22    high      With ``clk`` under the gap between the tile         Insertion through both levels at SS reads 396 to   runs tall-07, tall-08 and full-24,
                 columns the trunk has no rows for 142 um, and the   496 ps on the three draws of 34b1022, and its      ``make own-clock-insertion
                 quad input's branch (281 um), the far tiles' clock  spread 59.7 to 94.7 ps; on release 2.2's layout    OUTLINE=tall`` on the release layout,
                 pins (385 um) and the fill parser (457 um) do not   it reads 401.6 to 473.4 ps, 71.8 ps. A late gated  sign-off's clocks
                 stand equally far, so insertion and skew were not   branch takes its gate's clock nearer the root
                 shown to meet 595 ps and 85 ps.                     (``TOP_GATES_UP``). The plan gives the distances.
R23    medium    The routed clock step moves single registers        A late gated branch of port registers takes its    runs tall-05, tall-07 and tall-08,
                 within 25 um and delays only early ones, so a       gate's clock one or two buffers nearer the root    sign-off's clocks (port skew against
                 whole gated branch that comes late stays, and port  where no leaf within reach brings it back. On      44.4 ps)
                 skew read 80.6, 35.1 and 80.8 ps on three           release 2.2's layout the port registers read
                 placements.                                         32.8, 34.7 and 37.4 ps apart at SS, TT and FF in
                                                                     the flow's report, over the aim of 34.4 ps at TT
                                                                     and FF, and the swing between draws stays
                                                                     (README, open items).
R24    medium    274 flops stood outside every spare area, the       Rows are cut under and over the tile rows and in   ``make check-top OUTLINE=tall`` (reach),
                 reset synchronizer 84 um from the nearest group,    the lower side region between the APB region and   ``make own-spares OUTLINE=tall``
                 and cutting their rows would leave no room for the  the lower strip. The upper side region keeps its
                 clock trunk and the fill wires.                     rows and has spare groups of its own, and the
                                                                     fill wires run there. The clock trunk rises
                                                                     through the gap between the tile columns. Every
                                                                     register stands within 16.4 um of a group on
                                                                     release 2.2's layout (68 groups).
R25    medium    The scan paths to the upper tiles cross two tile    After the repairs the scan ports to and from the   ``make report-budgets-top OUTLINE=tall``
                 rows and read +8.8 ps at placement, and the APB     farthest tiles read +83.7 and +93.2 ps of setup    (scan budgets), ``make check-top
                 chain's ``scan_in`` wrapped to the far end of the   on run tall-06's routed top, and a stitched scan   OUTLINE=tall`` (chains)
                 scan ports' stretch, about 170 um from its first    port takes the nearest free place on its stretch
                 flop.                                               either way.
R26    medium    The arbiter at the lower strip's east end puts the  ``make report-budgets-top`` gives the three        ``make report-budgets-top OUTLINE=tall``
                 fill handshake across the band, and the plan's      handshakes. On run tall-06's routed top they read  on every routed top
                 budgets left out ``fill_valid`` to the arbiter,     +62.2, +95.7 and +136.1 ps.
                 ``fill_ready`` and ``quad_ready``.
R27    medium    The upper tiles' ``out_valid`` runs 310 um to       The own flat timing of the release layout reports  ``make own-flat-timing OUTLINE=tall``
                 stage G's gate enable, a path that only flat        it, and the hand-off's flat timing summary.
                 timing sees (R18).
R28    low       The trial layouts of the outline each missed some   Three draws of each committed flow are reported    runs tall-04, tall-06 and tall-07
                 aim, and no layout was shown to meet them all.      with the cause of each miss; the release layout
                                                                     is the draw that misses least, and what it misses
                                                                     is listed.
R29    low       With no pin table, the derivative's pins move with  Each release layout fixes the derivative's pins    README, open items
                 every placement.                                    for its release. A later layout of the derivative
                                                                     that must keep them needs a pin table written
                                                                     from it, as release 1.3 keeps release 1.2's; none
                                                                     is made yet.
R30    low       A tall die with the mesh of ``nzt_top`` and         Sign-off judges the drop with the bump field of    sign-off's ir, drc and lvs on the
                 mirrored tiles was not shown to meet the drop       the plan, and DRC and LVS on the merged GDS with   release layout
                 limit, DRC or LVS.                                  the mirrored tiles.
=====  ========  ==================================================  =================================================  ========================================

Open
----

The routing of about 680 inputs into each row-1 tile over row 0 on M7 is
tight (about 67% of M7 tracks) and has not been shown to fail. It is judged
at the top's global route.
