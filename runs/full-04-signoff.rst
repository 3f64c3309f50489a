full-04 to full-07: whole sign-offs of the release 1.1 flow
============================================================

Both ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, with
an empty environment apart from the tools' paths.

full-04, commit 484fb0b
-----------------------

The tile passed (27 checks). The top failed its equivalence check and the
gate-level bench runs of the routed netlist, and the run was stopped there:

::

   FAIL  equiv        4 of 6 items passed, 161 s
         fail outputs: 1 of 77 outputs differ from the synthesised netlist: apb_prdata[22]
         fail macros: 2 of 6781 macro inputs differ from the synthesised netlist: u_tile6/in_prim_depths[24], u_tile4/in_prim_depths[7]
   FAIL  gatesim      12 of 24 items passed, 434 s

Tracing the three points back through the databases showed the fault at the
clock-tree stage: ``rebuffer1248``, which feeds ``u_tile6/in_prim_depths[24]``
through an inverter, read ``u_broadcast.prim_depths[504]`` after placement and
``u_broadcast.prim_depths[520]`` after the tree. The new chain order had moved
the input of a buffer that served both a chain's end and the flop's logic
(run top-14). The order was corrected at commit cac3838, and the equivalence
check alone passed on the rebuilt top before the next run.

full-05, commit cac3838
-----------------------

Both levels passed (SIGNOFF PASS nzt_tile, 27 checks, and nzt_top, 29
checks), the own checks and the hand-off passed, in 31 minutes. Against
release 1.0 the top's setup rose from +59.7 to +73.8 ps and its hold fell
from +8.4 to +7.0 ps, and the tile read +61.2 and +10.1 ps. Flat timing of
the block (own-flat-timing) read +51.1 ps, inside tile 6:

::

   setup            func  SS          51.1  PASS     u_tile6/g_lane[0].u_evaluator.partial1_t1[7]$_DFF_P_/QN -> u_tile6/g_lane[0].u_evaluator.biased_sum_t2[40]$_DFF_P_/D

That is 13.3 ps under release 1.0's +64.4 ps, more than the 10 ps that
release 1.1 may give up. The tile's own setup repair aimed 20 ps past the
clock. With an aim of 40 ps (commit 5d51b57) flat timing of the rebuilt block
read +72.5 ps, with the tile's paths at +79.2 ps, and the top's delay cells
fell from 5,606 to 4,909. Run full-06 signed that flow off.

full-06, commit 5d51b57
-----------------------

The tile passed. The top failed its electrical check at SS on two pins of one
net, the wire from a hold cell that the repair on the routed wires had put in
ahead of ``u_gather.identity_q[23]/D``: 352 ps at the input of the repeater
that the slew repair of the second round had put halfway, and 350 ps at the
hold cell's own output, against 320 ps. A hold cell is a weak driver, and a
repeater halfway along its wire still left it more wire than it can drive.
From commit fad6c61 the slew repair of the routed top gives such a net a
buffer beside the hold cell that takes all its loads (``flow/top/eco.tcl``).
The rest of the run was not looked at again; its layout was that of the
development build, byte for byte.

full-07, commit fad6c61
-----------------------

Both levels passed in 29 minutes:

::

   SIGNOFF PASS nzt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nzt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the two reports (``build/signoff/*/report.json``):

::

   tile  setup/func/SS         0.084557 ns, g_lane[2].u_evaluator.partial1_t1[2]$_DFF_P_/QN to ...biased_sum_t2[40]$_DFF_P_/D
   tile  output_setup/func/SS  0.077447 ns, out_identity[3]$_DFF_P_/QN to scan_out[1]
   tile  hold/func/FF          0.01063 ns, g_lane[3].u_evaluator.biased_sum_t2[2]$_DFF_P_/QN to ...biased_sum_t2[7]$_DFF_P_/SI
   tile  power/total           8.741 mW on the run test=workload, mode func, corner TT
   top   setup/func/SS         0.079219 ns, scan_in[5] to u_tile0/scan_in[1]
   top   hold/func/FF          0.006715 ns, u_apb_regs.u_apb_reset_sync.u_first/QN to u_apb_regs.u_apb_reset_sync.u_second/D
   top   hold/shift/FF         0.006715 ns, the same path
   top   port_skew/func/SS/clk 0.028779 ns (at most 0.044444), u_output_queue.pm_data[38]$_DFFE_PP_/CLK
   top   slew/func/SS          0 pins over; worst u_tile7/in_tile_x[8] 0.2773 ns (at most 0.3191)
   top   drop/VDD              2.1063 % (at most 2.5), 14.7 mV at u_tile2
   top   power/total           145.9 mW on the run test=workload, mode func, corner TT

The own checks passed but one: ``own-boundary`` failed its tile input
minimum at the top's drivers, six pins of ``u_tile2`` under 30 ps, the
earliest ``in_prim_depths[20]`` at 26.4 ps. The driver of that net is a
``BUFx12f`` 27.3 ps of wire before the tile pin, and the pin is reached at
53.9 ps. From commit 3225bbb the check judges the arrival at the pin itself,
from the boundary session with the tiles as models (``doc/own_checks.rst``,
Tile input minimum). ``make own-boundary`` and ``make own-bad-inputs`` at
that commit then passed on full-07's layout, the earliest pin at 41.4 ps
(``u_tile0/in_raw_depths[20]``). The run's hand-off step did not run, since
``make signoff`` stops at the own checks; the release run makes it.

Flat timing of the block (own-flat-timing) read:

::

   setup            func  SS          72.7  PASS     scan_in[5] -> u_tile0/t0_prim_plane[70]$_DFF_P_/SI
   broadcast_setup  func  SS          99.3  PASS     u_broadcast.tile_planes[105]$_DFF_P_/QN -> u_tile7/t0_planes[105]$_DFF_P_/D
   tile_setup       func  SS          79.2  PASS     u_tile0/g_lane[2].u_evaluator.partial1_t1[2]$_DFF_P_/QN -> ...
   stall_setup      func  SS         287.1  PASS     u_arbiter.stall_tile_row[1]$_DFF_P_/QN -> u_tile4/u_gate_t0.u_icg/ENA
   hold             func  FF           7.1  PASS     u_apb_regs.u_apb_reset_sync.u_first/QN -> u_apb_regs.u_apb_reset_sync.u_second/D
   hold             shift FF           7.1  PASS     the same path
   tile_hold        func  FF          10.7  PASS     u_tile1/g_lane[3].u_evaluator.biased_sum_t2[2]$_DFF_P_/QN -> ...

Clock insertion from the top's ``clk`` pin through both levels was 389.8 to
484.9 ps at SS with 95.2 ps of skew (release 1.0: 376.0 to 455.9 ps, 80.0
ps), and the summed drop 2.350% on VDD and 2.336% on VSS. The global route
after the top's tree overflowed 476 tracks (release 1.0: 422), which the
detailed router cleared with no violation.

``full-07-routed.png`` is the routed top, written by ``make top-picture
TOP_PICTURE_DEF=$PWD/build/top/final/nzt_top.def TOP_PICTURE_UM=0.5``, and
``top-floorplan.png`` the floorplan of the same layout, written by ``make
top-floorplan-picture``.

What failed or went unchecked
-----------------------------

- The top's clock skew through both levels rose from 80.0 to 95.2 ps at SS,
  5 ps under the limit. Its cause was not traced.
- In full-07 the rule acted on six nets, all from hold cells of the first
  round into ``u_gather.identity_q`` and ``u_gather.pass_q`` bits, whose slews
  read 372 to 448 ps at their loads in the flow's extraction before it
  (``eco 2: buffer beside hold19145 (HB1xp67_ASAP7_75t_R) for 1 loads``). The
  first round's hold repair still puts weak cells on long wires there; it was
  not changed.
