Notornis-ZT interface
=====================

This document gives what is seen at the ports of ``nzt_top`` and in its
registers. The data formats and the per-pixel function are in the
specification (``doc/plan.rst``).

Ports
-----

==================  ====  =====  =========  ======================================
port                dir   width  clock      meaning
==================  ====  =====  =========  ======================================
clk                 in    1                 core clock, 1.125 GHz
rst_n               in    1      async      core reset, active low
quad_valid          in    1      clk        quad offered
quad_ready          out   1      clk        quad taken at the edge if valid
quad_data           in    920    clk        half-tile for one primitive
fill_valid          in    1      clk        fill beat offered
fill_ready          out   1      clk        fill beat taken at the edge if valid
fill_data           in    256    clk        header or data beat
pm_valid            out   1      clk        pass mask offered
pm_ready            in    1      clk        receiver takes the mask
pm_data             out   40     clk        ``pass[31:0]``, ``slot[7:0]``
apb_pclk            in    1                 APB clock, 200 MHz
apb_presetn         in    1      async      APB reset, active low
apb_psel            in    1      apb_pclk   APB select
apb_penable         in    1      apb_pclk   APB enable
apb_pwrite          in    1      apb_pclk   APB write
apb_paddr           in    12     apb_pclk   byte address
apb_pwdata          in    32     apb_pclk   write data
apb_prdata          out   32     apb_pclk   read data
apb_pready          out   1      apb_pclk   access complete
apb_pslverr         out   1      apb_pclk   access failed
scan_en             in    1                 scan shift enable, 0 in use
scan_in             in    21                scan chain inputs
scan_out            out   21                scan chain outputs
==================  ====  =====  =========  ======================================

``quad_ready``, ``fill_ready``, ``pm_valid``, ``pm_data``, ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` are driven from registers.

APB registers
-------------

Accesses follow the APB protocol: a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with both high until ``apb_pready``
is high. Every access has at least one wait state. Decoding uses
``apb_paddr[11:2]``; bits 1:0 are ignored. Registers marked ``clk`` live in
the ``clk`` domain and are reached through a request and acknowledge
handshake, so their accesses take several ``apb_pclk`` cycles.

=======  ===============  ======  ======  ===========================================
offset   name             access  domain  meaning
=======  ===============  ======  ======  ===========================================
0x000    ID               RO      pclk    0x4E5A5402: bits 31:8 the part
                                          (0x4E5A54), bits 7:0 the revision (0x02)
0x004    CTRL             RW      clk     bit 0 ``COUNT_EN``, reset 1: the event
                                          counters count while it is 1
0x008    STATUS           W1C     clk     bit 0 ``FILL_ERROR``, sticky, set by a bad
                                          fill header; bit 1 ``FILL_OVERRUN``, sticky,
                                          set by a bad fill header counted while
                                          ``FILL_ERROR`` is already 1
0x010    HALF_TILES       RW      clk     masks delivered on the pass-mask port
0x014    PIXELS_PASSED    RW      clk     pass bits set in delivered masks
0x018    IDENTITY_PASSES  RW      clk     pixels passed by the identity rule
0x01C    EVALUATED        RW      clk     covered pixels of plane-format half-tiles
                                          that were not identity passes
0x020    STALL_CYCLES     RW      clk     cycles with ``stall_q`` high
0x024    FILL_BEATS       RW      clk     fill beats taken
0x028    FILL_ERRORS      RW      clk     bad fill headers taken
=======  ===============  ======  ======  ===========================================

The revision byte of ``ID`` comes from one tie cell a bit, placed beside a
spare group in the APB region, so a metal-only revision of the layout can set
a new value by moving a bit from its TIELO to a TIEHI of that group, or back.
A software driver should take the part from bits 31:8 and the revision from
bits 7:0. ``ID`` is read-only: a write to it completes after one wait state
with ``apb_pslverr`` = 1 and ``apb_prdata`` zero, and changes nothing.

Both ``STATUS`` bits are read through the same request and acknowledge
handshake and are set by the same event: a bad header, in the cycle in which
``FILL_ERRORS`` counts it. The event sets them whether ``COUNT_EN`` lets the
counter count or not, and also when a write to ``FILL_ERRORS`` wins in that
cycle. ``FILL_OVERRUN`` is set by the event when ``FILL_ERROR`` already holds
1 in that cycle, so the first bad header after a clear sets bit 0 alone and
the next one sets bit 1 too. Writing 1 to a bit clears that bit
alone, and writing 0 leaves it. A reset of the ``clk`` domain held for at
least the minimum of 20 ns clears both bits. An APB reset alone leaves them.

Revision 0x01 (release 1.2 and earlier) reads 0x4E5A5401, completes a write
to ``ID`` with ``apb_pslverr`` = 0 and no effect, and has no ``FILL_OVERRUN``
(``STATUS`` bit 1 reads 0). Revision 0x02 is the function of release 1.2.1,
release 1.2's layout changed in the metal layers alone, and of release 1.3,
a new layout. The revision byte names the function that software sees, so a
new layout of the same function reads 0x4E5A5402 as well.

Unused bits read as zero and ignore writes. The counters are 32 bits and
wrap, and a ``clk``-domain reset sets them to 0. A write loads a counter with the written value, which is how software
clears it. ``IDENTITY_PASSES`` and ``EVALUATED`` count at stage G, when the
tiles' results of a half-tile are gathered; ``HALF_TILES`` and
``PIXELS_PASSED`` count when a mask is taken on the pass-mask port. While
``COUNT_EN`` is 0 the counters count no events, and writes still load them.

An access to any other offset completes with ``apb_pslverr`` = 1 after one
wait state, reads zero and writes nothing. An access to a ``clk``-domain register while that
domain is in reset completes with ``apb_pslverr`` = 1, reads zero and writes
nothing. Once the ``clk`` domain has been in reset for three ``apb_pclk``
cycles, such an access completes after exactly one wait state, without a
request to the ``clk`` domain.

Where requests meet
-------------------

===============================================  ==================================================
case                                             outcome
===============================================  ==================================================
a fill and a quad on one slot                    the order in which they are taken decides: a quad
                                                 sees every beat taken before it and none after it
the beats of one plane packet                    a quad never sees half a packet, since packets are
                                                 granted whole and no quad is taken in between
a fill beat taken while ``pm_ready`` is low      it waits in stage I with the pipeline and writes
                                                 when stage I advances
a counter written by APB in a cycle in which     the write wins; that cycle's event is not counted
it counts an event
``STATUS`` write 1 to clear in the cycle in      the new error wins and the bit stays set
which a bad header sets it
``STATUS`` write 1 to bit 1 in the cycle in      the set wins and ``FILL_OVERRUN`` stays set
which a bad header sets it
``STATUS`` write 1 to bit 0 in the cycle of a    both bits are set: ``FILL_ERROR`` by the set
bad header while ``FILL_ERROR`` is 1             winning, ``FILL_OVERRUN`` because
                                                 ``FILL_ERROR`` was 1 before the event
write to ``ID`` while the ``clk`` domain is in   completes with ``apb_pslverr`` = 1 after one
reset                                            wait state, since ``ID`` is in the
                                                 ``apb_pclk`` domain
``clk``-domain reset alone, or APB reset alone   the first clears both ``STATUS`` bits; the
                                                 second leaves them
APB access to a ``clk`` register during a        completes with ``apb_pslverr`` = 1, no effect
``clk``-domain reset
APB access when ``apb_presetn`` falls            abandoned; ``apb_pready`` stays low until reset
                                                 ends; a write in flight that the master drops
                                                 takes effect once or not at all, and the next
                                                 access is unaffected
APB access whose access phase starts in the      it waits with ``apb_pready`` low and is taken at
first cycles after ``apb_presetn`` rises         the fifth ``apb_pclk`` edge after the rise, the
                                                 first out of reset, so an ``ID`` access completes
                                                 at the sixth
APB access in the first three ``apb_pclk``       may complete with ``apb_pslverr`` = 1 and no
cycles after the ``clk`` domain leaves reset     effect, because the APB block sees the ``clk``
                                                 domain's reset through a synchronizer
APB access that ends at the first, second or     completes normally, with correct data, because
third ``apb_pclk`` edge after ``apb_presetn``    ``apb_pready`` seen at the third edge was loaded
falls                                            at the second, before the domain entered reset
APB access held by the master through an         served again as a new access once the domain
``apb_presetn`` pulse                            leaves reset; a write may then act twice, before
                                                 the reset and when served again
``rst_n`` or ``apb_presetn`` changes at the      that edge may take the change or not: counting it
instant of an edge of its domain's clock         as the first edge after the change, the domain
                                                 enters reset at the third or the fourth edge and
                                                 leaves it at the fourth or the fifth, and every
                                                 count above that follows from them may come out
                                                 one edge later; a change between edges, even 1 ps
                                                 from one, is counted exactly (``doc/plan.rst``,
                                                 Resets)
===============================================  ==================================================
