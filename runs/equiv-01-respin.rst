equiv-01: release 1.3 against release 1.2.1
============================================

Release 1.3 carries revision 0x02 in ``rtl/``, where release 1.2.1 made it
in the metal of release 1.2's routed top with spare cells and the revision
ties (Notornis-ZT specification, Revision 0x02). ``make
equivalence-respin`` at commit 3a0073f proved the two the same function
with the equivalence checker, register by register:

==========  ===================================================  ================
design      netlist                                              sha256
==========  ===================================================  ================
reference   release 1.2.1's changed top, routed, from the        bbbc454c3e1e33b6
            release run full-11 (``build/eco/final/nzt_top.v``
            of a clean checkout of v1.2.1)
compared    release 1.3's synthesized top before scan            6c8a47bcd0cdee26
            (``make synth-top``, ``build/top/synth/nzt_top.v``)
==========  ===================================================  ================

The reference was given as ``RESPIN_OLD_NETLIST`` for this run. Both
designs are read with the slow-corner libraries of the top's synthesis, the
tile's abstract Liberty and the two SRAM views. The eight
tiles and seven SRAMs are compared at their pins, ``scan_en`` is held at 0
and the 21 ``scan_out`` ports are taken off both netlists. No register may
be paired by its behaviour alone and no cell may be dropped by the checker,
so every difference between the two netlists' register sets has to be
stated before the run. The checker's verdict was equivalence from the first
cycle, register by register, under those two assumptions. Its line is kept
in the tools' README (Tools, section Equivalence job). The job's summary:

.. code-block:: text

   registers    5157 paired, unpaired [0, 0], renamed 0, complemented 0
   outputs      77 compared, box pins 6781
   dropped      [0, 0]
   differences  0
   wall         1.2 s

The make target took 11.4 s: synthesis 2.5 s, preparing the old netlist
about 6 s and the proof 1.2 s, on 4 threads.

The default reference was then built too, at commit 7960372, by ``make
equivalence-respin RESPIN_TAG_ARGS="THREADS=4 TOP_THREADS=4
TOP_ROUTE_THREADS=4"`` with no ``RESPIN_OLD_NETLIST``. It extracted tag
v1.2.1 into ``build/v1.2.1/src`` and ran the tag's tile, top and ``make
eco`` there, at 4 threads where the release run routed at 8, and the whole
target took 509.6 s. The changed top came out the same to the byte as that
of run full-11, and the proof gave the same verdict and counts:

=====================  ==================  ==================
file                   full-11             tag build here
=====================  ==================  ==================
changed top netlist    bbbc454c3e1e33b6    bbbc454c3e1e33b6
changed top DEF        82729d121623ecac    82729d121623ecac
changed top GDS        08dafd44241d075b    08dafd44241d075b
=====================  ==================  ==================

Register mapping
----------------

=======================================  ===================  ===================  =========
registers                                release 1.2.1        release 1.3          paired by
=======================================  ===================  ===================  =========
scan flip-flops of the layout            5,137 SDFHx1         5,137 DFFHQNx1       name
reset synchronizers, off the chains      4 DFFHQNx1,          4 DFFHQNx1,          name
                                         4 DFFASRHQNx1        4 DFFASRHQNx1
``FILL_OVERRUN``                         1 SDFHx1, a spare    1 DFFHQNx1           mapping
clock gates                              11 ICGx1             11 ICGx1             name
total                                    5,157                5,157
=======================================  ===================  ===================  =========

``scripts/respin_netlist.py`` renames the spare flip-flop
``spare_gather_2_sdfh_1`` in a copy of the old netlist to
``u_apb_regs.u_reg_file.fill_overrun_status_q`` with the suffix that
synthesis gave it, found in the new netlist. Its NAND and
inverter for the reset, and the other gates of the change, are compared as
logic in the cone of its ``D`` and of ``apb_pslverr`` and ``ack_rdata[1]``.

An SDFHx1 and a DFFHQNx1 both store the complement of ``D`` and drive it on
``QN``. With ``SE`` at 0 the scan flop's next state is that of the plain
one, so every pair has the same polarity and none was complemented. The
chains' inverting ``QN`` to ``SI`` links act only with ``SE`` high and lie
outside the comparison.

What was left out
-----------------

=========================================  =====  ================================================
left out                                   count  reason
=========================================  =====  ================================================
unused spare gates (AO22, AOI21, INV,      555    inputs on their group's TIELO, output pin
NAND2, NOR2, OAI21, XOR2)                         unconnected
unused spare flip-flops (SDFHx1)           56     ``D``, ``SE`` and ``SI`` on the group's TIELO,
                                                  ``QN`` unconnected
spare TIEHIs                               57     output unconnected
spare TIELOs                               56     load only the spares above
``scan_out[20:0]``                         21     outputs of chains that exist in the layout
                                                  alone (the RTL ties the top's chains low)
=========================================  =====  ================================================

The 724 spare cells are taken out of the copy to a fixed point and listed
with their reasons in ``build/respin/spares.txt``. Kept are the 16 spares
in use and the TIELO of group ``gather_2``, which ties the used flip-flop's
``SE`` and ``SI``. Synthesis removed or merged no register, since it keeps
every register under its RTL name: the 5,146 flip-flops of release 1.3
carry the same names as the 5,145 design flip-flops of release 1.2.1 and
the mapped spare. The routed netlist holds no tap or fill cell. Clock tree,
hold and repair buffers stay in and are compared through.

Faulty copies
-------------

``make equivalence-respin-faults``, also at commit 3a0073f, changes one
cell in a copy of the prepared old netlist and passes only if the checker
reports a difference (exit code 1). All three were reported, in 14.0 s:

===================================================  ======  ================================
copy of the old netlist                              exit    point that differs
===================================================  ======  ================================
revision ties of bits 0 and 1 back to 0x01           1       ``apb_prdata[0]``,
                                                             ``apb_prdata[1]``
``spare_gather_2_oai21_1`` (FILL_OVERRUN's next      1       ``fill_overrun_status_q``
state) as an AOI21
``spare_apb_1_nor2_1`` (the ID write) as an OR2      1       ``apb_pslverr``
===================================================  ======  ================================

With ``RESPIN_REGISTERS`` empty, so that the unused spares were taken out
but the flip-flop kept its spare's name, the run stopped with exit code 2 on
that flip-flop, which the checker would only have paired by behaviour, and
the target failed. A job of the same settings written by hand for the
netlist as routed, with neither step, stopped on 57 such cases, the mapped
flip-flop and the 56 unused ones.

What went unchecked
-------------------

* The tag was built once, at 4 threads. Its build at the release run's own
  thread counts, which the target uses when ``RESPIN_TAG_ARGS`` is empty,
  was not run here.
* The two clocks make the checker's guard on clock and reset pulses a
  best-effort one, and crossings between ``clk`` and ``apb_pclk`` are not
  judged here.
* Release 1.3's netlist is compared before scan insertion, so its own scan
  chains and layout are not part of this check.
