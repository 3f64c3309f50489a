Top run 06: whole sign-off passed
=================================

The top was routed again with the changed ECO (commit f9664a2) by ``make
route-top report-routed-top``, from the placed database of run top-04, and
judged with ``signoff run signoff/nzt_top.toml -j 8 --record`` at commit
048ca59, with ``signoff/pending`` empty. The tile's whole sign-off of run
tile-05 stands for the same tile GDS and RTL, and the levels check accepted
it.

::

    PASS  electrical   13 of 13 items passed, 183 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  drc          3 of 3 items passed, 1366 s
            note: the deck ran on 180 of the die's 899 windows; --seed draws others
            note: 81224 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nzt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the items:

::

    setup/func/SS        0.049036 ns, fill_valid to u_fill_parser.header_expected_q$_DFFE_PP_/D
    hold/func/FF         0.009679 ns, apb_pwdata[10] to u_apb_regs.u_port.req_wdata[10]$_DFFE_PP_/D
    hold/func/SS         0.031286 ns, u_broadcast.prim_depths[660]$_DFF_P_/QN to u_quad_hold.hold_data[469]$_DFF_P_/SI
    slew/func/SS         0 pins over; worst u_tile7/in_planes[198] 0.2624 ns (at most 0.319)
    port_skew/func/SS    0.043354 ns (at most 0.044444), 0 of 1239 port registers over
    drop/VDD             2.2816 % (at most 2.5), 16 mV at u_tile6 (195.048, 38.454)
    drop/VSS             2.2899 % (at most 2.5), 16 mV at u_tile7 (265.032, 38.07)
    power/total          151.8 mW on the run test=workload, mode func, corner TT

==============================  =============  =============
figure                          top-05         top-06
==============================  =============  =============
setup WNS, SS (sign-off)        +49.0 ps       +49.0 ps
hold WNS, FF (sign-off)         +9.7 ps        +9.7 ps
worst slew, SS                  342.5 ps       262.4 ps
nets mended by the ECO          31             28, then 0
global route overflow           420 tracks     390 tracks
router violations               0              0
cell area                       4,621.7 um2    4,621.7 um2
==============================  =============  =============

The flow's own routed report (``make report-routed-top``) read setup
+46.4 ps at SS, hold +10.5 ps at FF and no pin over its slew limit. The
picture is ``top-06-routed.png``, the palette copy written by ``make
top-picture TOP_PICTURE_DEF=build/top/final/nzt_top.def TOP_PICTURE_UM=0.5``.

What failed or went unchecked
-----------------------------

* The deck ran on a sample of 180 of the die's 899 windows, as on every
  run of a die this size; the other windows are unchecked.
* The port skew of ``clk`` is 43.4 ps against a limit of 44.4 ps, the
  closest margin of the run.
* Hold at FF is +9.7 ps, on an APB input; the flat timing of both levels
  is in the own-check record of the same layout.
* The global route after the tree overflowed 390 tracks, which the detailed
  router cleared with no violation.
* The SRAMs have a typical view only, so paths through them are estimates,
  as sign-off notes.
