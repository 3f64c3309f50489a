top-17: a revision byte that metal can change
=============================================

The ID register reads 0x4E5A5401, whose low byte is the revision. In
release 1.1 the value was a constant of ``nzt_apb_port``, and synthesis
folded it into the read multiplexer: the eight bits had no cell of their
own, so a metal-only revision of the layout could not raise the number.

Fix
---

``rtl/nzt_revision.sv`` is a wrapper of one tie cell a bit, a TIEHI for
bit 0 and TIELOs for bits 7:1, and ``nzt_apb_port`` reads bits 7:0 of the ID
from it (commit a460823, design review R15, the one change to the RTL after
its freeze). Synthesis keeps the eight cells under dont_touch like the clock
gates (``SYNTH_DONT_TOUCH``). The floorplan puts them under dont_touch before
the tie repair, which would otherwise replace them with copies beside their
loads, and the spare script places them abutted beside the southmost spare
group of the APB region. A later change moves a bit's load from its tie to
the TIEHI or TIELO of that group.

Synthesis report lines (``build/top/synth/nzt_top.v``):

.. code-block:: text

   TIEHIx1_ASAP7_75t_L \u_apb_regs.u_port.u_revision.u_bit0  (
   TIELOx1_ASAP7_75t_L \u_apb_regs.u_port.u_revision.u_bit1  (
   ...
   TIELOx1_ASAP7_75t_L \u_apb_regs.u_port.u_revision.u_bit7  (

Each tie's net has exactly one load, a gate of the read multiplexer. The
placed-design check reads ``PASS  revision  8 revision ties, 8 FIXED,
farthest 3.8 um from a group``.

=====================================  ===============  ===============
figure                                 release 1.1      release 1.2
=====================================  ===============  ===============
cells of the revision byte             0 (folded)       8 ties, kept
top cells after synthesis              12,176           12,211
ID register read by the testbench      0x4E5A5401       0x4E5A5401
=====================================  ===============  ===============

The locked testbench reads the ID in the ``apb`` and reset tests and passed
unchanged at both levels (``make signoff-function-top`` and
``signoff-function-tile``, and the bench of run full-09).

What went unchecked
-------------------

* No revision was changed in metal, so the rewiring that the integration
  notes describe was not tried on the layout.
* The tile has no revision byte.
