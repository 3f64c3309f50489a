eco-01: revision 0x02 in the metal layers of release 1.2's top
==============================================================

Revision 0x02 (``doc/plan.rst``, Revision 0x02) was made on release 1.2's
routed top as ``make`` rebuilds it, byte for byte that of run full-09, with
the top's spare groups and the revision ties alone. The work ran in the
working folder's build from commit 2490c27 on; the layout below is that of
``make eco`` at commit 9c5afc2 and every later one, which built the same DEF
(sha256 82729d12) each time.

Netlist difference
------------------

The patched RTL was synthesized as the top is (``make synth-top-eco``), and
``flow/eco/plan.py`` compared it with release 1.2's synthesis endpoint by
endpoint: every register's ``D``, output port and macro input, each cone
simulated over every assignment of its variables (registers, ports, macro
outputs) where it has 24 or fewer, and on 4,096 biased random patterns
otherwise. Release 1.2's synthesis against its routed netlist gave no
difference but the scan outputs, which the scan stitching adds.

.. code-block:: text

   changed  reg:u_apb_regs.u_port.apb_prdata[0]$_DFF_P_  cone of 20 variables
   changed  reg:u_apb_regs.u_port.apb_prdata[1]$_DFF_P_  cone of 20 variables
   changed  reg:u_apb_regs.u_port.apb_pslverr$_DFF_P_  cone of 19 variables
   changed  reg:u_apb_regs.u_reg_file.ack_rdata[1]$_DFFE_PP_  cone of 14 variables
   added    reg:u_apb_regs.u_reg_file.fill_overrun_status_q$_DFFE_PP_  cone of 11 variables
   5 endpoints differ of 12025

The two read-data bits change only through the revision byte, so the ties
of bits 0 and 1 trade nets and nothing else is needed there. The error term
gains an ID write, ``ack_rdata[1]`` gains ``FILL_OVERRUN`` for the ``STATUS``
index, and the new register takes the sticky set, clear and reset. No tool
computes the patch. It is written by hand in ``plan.py`` as gates of the
spares' kinds, over existing nets that the script finds by the function they
compute of the registers and ports. Where a signal exists in another form
(``pwrite`` as its complement, the ``STATUS`` decode from the index bits,
``pending_q`` with ``write_q`` from both complements), the form wired on M2
to M4 was taken, since the only nets of the first form ran up to M5 or M6:

.. code-block:: text

   access             u_apb_regs.u_port._008_  (1 nets compute it; wired up to M3)
   id_hit             u_apb_regs.u_port._014_  (1 nets compute it; wired up to M3)
   pwrite_n           u_apb_regs.u_port._006_  (1 nets compute it; wired up to M2)
   index0_n           u_apb_regs.u_reg_file._0379_  (1 nets compute it; wired up to M4)
   index1             u_apb_regs.u_reg_file._0394_  (1 nets compute it; wired up to M3)
   index2_n           u_apb_regs.u_reg_file._0381_  (1 nets compute it; wired up to M3)
   index3_n           u_apb_regs.u_reg_file._0382_  (1 nets compute it; wired up to M3)
   pending_n          net970  (4 nets compute it; wired up to M4)
   write_n            u_apb_regs.u_reg_file._0386_  (1 nets compute it; wired up to M4)
   wdata1_n           u_apb_regs.u_reg_file._0226_  (1 nets compute it; wired up to M3)
   event              u_apb_regs.u_reg_file._1115_  (1 nets compute it; wired up to M3)
   error              u_apb_regs.u_reg_file._1871_  (1 nets compute it; wired up to M2)
   rst_core           _07844_  (13 nets compute it; wired up to M3)
   old:slverr         u_apb_regs.u_port._107_  (the D net of apb_pslverr, cut from it)
   old:rdata1         u_apb_regs.u_reg_file._0429_  (the D net of ack_rdata[1], cut from it)

Before writing any edit, the script applies the patch to the routed netlist
and compares it with the patched synthesis: 590 endpoints of the APB block
and the register file, 448 over every assignment of their cones and 142
(the counters) on random patterns, 0 differ. Sign-off's equivalence and RTL
checks then proved the changed layout against the resynthesized netlist and
the patched RTL.

Mapping onto spares
-------------------

Each cell is taken from the group nearest the nets that it joins that still
has one of its kind; the flip-flop from the ``gather`` area, which holds the
register file, and only if its clock comes from the ``clk`` port through
buffers alone. Distances are Manhattan, from the cell to the nearest other
pin of each net:

===============  ==========================  ==========  ====================================
function         spare cell                  area        nets joined, um
===============  ==========================  ==========  ====================================
id_access_n      spare_apb_1_nand2_1         apb         access 19.4, id_hit 20.0
id_write         spare_apb_1_nor2_1          apb         id_access_n 0.6, pwrite_n 19.2
slverr_d         spare_apb_1_ao22_1          apb         id_write 2.1, old D 18.8, D pin 21.7
overrun_n        spare_gather_2_sdfh_1       gather      D 33.2, QN 1.5
index_low_n      spare_gather_0_nand2_1      gather      index0_n 5.8, index1 7.1
index_high_n     spare_gather_0_nand2_2      gather      index2_n 4.8, index3_n 4.3
index_status     spare_gather_0_nor2_1       gather      0.6, 0.3, output 2.1
overrun_pending  spare_gather_2_nor2_1       gather      pending_n 25.3, QN 1.1
rdata1_d         spare_gather_0_ao22_1       gather      28.8, 2.1, old D 24.8, D pin 26.1
pending_write    spare_gather_0_nor2_2       gather      pending_n 13.7, write_n 14.1
status_write_n   spare_gather_2_nand2_1      gather      27.7, 27.4
overrun_clear    spare_gather_2_nor2_2       gather      1.0, wdata1_n 47.4
overrun_set_n    spare_gather_2_nand2_2      gather      event 16.3, error 16.1
overrun_next     spare_gather_2_oai21_1      gather      QN 1.1, 0.8, 1.4, output 31.3
overrun_d_n      spare_strip_east_7_nand2_1  strip_east  rst_core 39.5, 31.3
overrun_d        spare_strip_east_7_inv_1    strip_east  0.3, D 33.2
===============  ==========================  ==========  ====================================

Sixteen cells of four groups are in use, besides the two revision ties. The
reset reaches ``D`` through a NAND and an inverter, since the flip-flop has
none. The flip-flop stays off the scan chains, with ``SI`` and ``SE`` on the
group's tie, so that the chains of release 1.2 and a tester's description of
them still hold; the scan shift of every chain passes on the changed netlist
(``own-scan-flush``). Its thirteen gates are covered only by patterns of two
captures, and the three APB gates by single-capture patterns
(``doc/integration.rst``, Revision 0x02). Left free by area (cells other than
ties): apb 52, arbiter 44, fill 44, gather 99, stage_i 55, strip_east 86,
strip_west 66, and 33 in each SRAM channel.

Nets cut and joined, and their wiring
-------------------------------------

``flow/eco/route.tcl`` makes the connections on the routed database, lifting
dont_touch around each, and routes the touched nets with an incremental
global route and the detailed router, which keeps every wire already in the
design and may move one to make way. The 37 touched nets are 16 new, the
two ``D`` nets cut (``_107_``, ``_0429_``), the two revision nets
(``_005_``, ``_017_``), the four groups' tie nets and 13 existing nets that
gained a load. ``scripts/def_compare.py`` on the two DEFs:

.. code-block:: text

   PINS         unchanged
   SPECIALNETS  unchanged
   cells added    0
   cells removed  0
   cells moved    0
   cells resized  0
   nets new       16
   nets removed   0
   nets repinned  21
   nets rewired   37 of 34233
   nets rewired beyond the patch's 37: 0
   PASS

No other net's wiring changed. Of the 37, the existing nets keep most of
their wire (``_005_`` 17 of its 19 segments, ``net970`` 54 of 57), and the
new ones lie on M1 to M4.

Masks
-----

``scripts/gds_layer_compare.py`` compares the two GDS files: every cell
under the top by a checksum of its shapes (the tiles, SRAMs and kit cells,
211 in all, none differs), the placements of cells in the top (157,930, none
differs), and the top's own shapes and vias layer by layer:

.. code-block:: text

   via placements in the top: 508888 before, 509054 after, 356 differ
   layer       shapes before  shapes after  area changed um2
   M2                  98776         98809            1.0592
   M3                 122494        122573            4.7398
   M4                  79414         79454            4.7173
   M1         142 via placements differ
   V1         142 via placements differ
   V2         131 via placements differ
   V3         83 via placements differ
   layers changed: M2 M3 M4 M1 V1 V2 V3
   PASS

M1 changes only by the landing pads of new V1 vias onto the spares' pins. No
layer above M4 changes, and the script fails on a copy with one shape added
on M8 (``make eco-compare``). The tiles' GDS is release 1.2's file, unchanged.

Three attempts set how the routes are made:

=======================================  ======================  ==============================
routes                                   nets rewired            layers changed
=======================================  ======================  ==============================
every touched net's wires destroyed,     32, no other            M1 to M6, V1 to V5
no layer range
the same, new and rerouted nets held to  32, no other            M1 to M6, V1 to V5; M5 by
M2-M4, nets wired above M4 left free                             1.0 um2 (``_005_``'s trunk)
no wire destroyed, nets wired within     37, no other            M1 to M4, V1 to V3
M2-M4 held there, the others free; the
patch reads the forms of its signals
wired within M2-M4
=======================================  ======================  ==============================

Destroying a net's wires had it routed anew: the revision net ``_005_``,
which ran on M5 from the ties to the read multiplexer, came back on M3 and
changed the M5 mask, and nets that only gained a load (``_0414_``,
``_0568_``) were rerouted over M5 and M6. With no wire destroyed the router
trimmed the stub at the old tie pin and kept the trunk.

Timing, power and checks
------------------------

Sign-off of the changed top, ``signoff run signoff/nzt_top_eco.toml -j 6
--record`` in the working folder, failed only on its levels check, because
the working folder's build held no whole run of the tile. Without one the
tiles' power is only what their Liberty states, so the run also read 76.2 mW
for the block and recorded it. After the tile's whole run on the same build
(SIGNOFF PASS), power, drop and levels ran again with ``--record`` and
renewed the power figure. The release run full-11 judges all of it again
from a clean checkout:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 109 (control): ... nzt_fill_parser.sv:102: u_fill_parser.stage_valid_q stuck at 1 ...
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  levels       0 of 1 items passed
           fail nzt_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.051655 hold_slack_ns=0.00661 ... power_mw=76.237 ...
   SIGNOFF FAIL nzt_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

   (after make signoff-tile in the same build: SIGNOFF PASS nzt_tile, 28 passed)
   signoff run signoff/nzt_top_eco.toml --only power,ir,levels --record
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: power_mw=145.94

=========================================  ================  ================
figure                                     release 1.2       revision 0x02
=========================================  ================  ================
top setup at SS / hold at FF, ps           +51.7 / +6.6      +51.7 / +6.6
flat setup at SS / hold at FF, ps          +47.6 / +7.2      +47.6 / +7.2
clock insertion at SS, ps, both levels     379.7 to 452.6    379.8 to 452.6
skew through both levels, ps               72.9              72.8
port skew of ``clk`` at SS, ps             40.8              40.7
the change's paths, setup at SS, ps        --                +201.0 worst
the change's paths, hold at FF, ps         --                +34.7 worst
power at TT, workload, mW                  145.9             145.9
summed drop, %                             2.37              2.37
cells, added / removed / moved / resized   --                0 / 0 / 0 / 0
=========================================  ================  ================

The change's own paths were timed through every new net (``make
eco-paths``): the worst setup, +201.0 ps, is ``index_q[3]`` through
``rdata1_d`` into ``ack_rdata[1]``, and the worst hold, +34.7 ps, is
``apb_pwrite`` through ``id_write`` into ``apb_pslverr``. Flat timing, the
boundary comparison and the tile input minimum, the summed drop (2.33% on
VDD, 2.37% on VSS), the clock insertion, the four-state reset run, the
random-start bench runs, the scan flush and the spares' check (16 cells in use, the others tied and open,
every spare where placement put it) passed on the changed layout with the
patched RTL and testbench (``make own-checks-eco``); the spares' check fails
with one used cell left off its list.

What failed or went unchecked
-----------------------------

* Sign-off allows the bench twelve runs, and release 1.2 has twelve. Both
  testbench helpers added runs and found the design check failing on the
  count, so the new tests end the ``apb``, ``reset_both`` and ``collide``
  runs instead (``doc/verification.rst``, Revision 0x02).
* The helpers found the specification silent on the wait state and read
  data of an ID write, on ``COUNT_EN`` = 0 and on a ``FILL_ERRORS`` write in
  the event's cycle, and loose on "taken" against "counted". The interface
  now states all four; ``COUNT_EN`` = 0 is not tested.
* The brief of the first testbench helper carried a placeholder; the helper
  read the full brief from the notes folder. A second helper, started with
  the brief in full, wrote an independent patch of one run, which was not
  taken. Its findings are among those above.
* ``[frozen] layers`` in sign-off lists the layers that must not change, so
  ``signoff/nzt_top_eco.toml`` names the unaltered M5 to M9 and V4 to V8;
  the altered layers are those of the mask comparison above.
* The mutant draw on the patched RTL left one survivor, the fill parser's
  mutant of release 1.2, argued equivalent in ``doc/verification.rst``. The
  draw holds no mutant of the new logic; the testbench helper's nine
  changed copies of the new logic each failed a new test.
* DRC: the default draw and seeds 2, 3 and 4 left four of the 24 windows
  with changed shapes unchecked, so further seeds were drawn for them, and
  seeds 6, 27 and 45 ran in full. All 24 windows were then checked at least
  once, and no draw found a marker that sign-off judges
  (``runs/drc-draws.rst``, Release 1.2.1). The other windows hold release
  1.2's shapes.
* The record figures come from the working folder's build; the release run
  full-11 builds the change again from a clean checkout.
