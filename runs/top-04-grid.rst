Top run 04: grid changed for the drop and the V6 spacing
========================================================

Run top-03 failed the static drop (3.29% on VDD against the top's 2.5%)
and the V6 cut spacing (2,415 cuts 34 nm apart against 45 nm). The grid was
changed for both: the M5 straps of the top grid are 5.4 um apart in place
of 10.8 (commit e8da924), and the M5 to M8 stacks of the top and SRAM grids
and the tiles' M6 to M9 stacks take explicit cut pitches of 0.078 and
0.114 um (commit df71e49). The top was then placed and routed again from
the same netlist with ``make place-top route-top`` and timed with ``make
report-routed-top``. Only the two failed checks were run again, each with
its own output folder; no whole run has judged this layout.

::

    ir     drop/VDD pass 2.2816 % (at most 2.5), 16 mV at u_tile6 (195.048, 38.454)
    ir     drop/VSS pass 2.2899 % (at most 2.5), 16 mV at u_tile7 (265.032, 38.07)
    drc    3 of 3 rule items pass, 1141 s
           note: the deck ran on 180 of the die's 899 windows; --seed draws others
           note: 81243 markers lie in 16 rules that stock blocks break too, and are not judged

===========================  =============  =============
figure                       top-03         top-04
===========================  =============  =============
setup WNS, SS, func          +24.3 ps       +45.7 ps
hold WNS, FF, func           +9.1 ps        +10.5 ps
insertion spread, SS         82.5 ps        63.1 ps
drop, VDD                    3.29%          2.28%
drop, VSS                    2.54%          2.29%
V6 spacing faults            2,415          0
global route overflow        378 tracks     420 tracks
router violations            0              0
===========================  =============  =============

The worst drop has moved from the strip's bottom row into the lower tile
row, which is fed only from the M9 straps above it. The placement of this
run read -136.9 ps before the tree, against -5.3 ps in run top-00 on a
similar floorplan, which is the run-to-run spread noted in run top-01; the
routed setup slack is +45.7 ps.

What failed or went unchecked
-----------------------------

* No whole sign-off run has judged this layout, so the other 28 checks rest
  on run top-03's layout.
* The deck ran on a sample of 180 of the die's 899 windows, as it does on
  every run of a die this size.
* The global route after the tree still overflowed 420 tracks, which the
  detailed router cleared with no violation.
