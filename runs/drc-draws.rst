DRC draws on the released layout
================================

Sign-off's deck checks a sample of the top's 10 um windows in each run,
180 of the die's 899. ``--seed`` draws another sample. ``make drc-draws
DRC_SEEDS="..."`` runs the drc check alone for each seed on the routed top
in ``build/``, each in its own folder, and fails on a draw whose check
fails. Every draw below ran on the layout of run full-02 (the working
folder's build of the same commit, whose DEF and GDS are byte for byte
those of full-02).

The report names neither the windows that a draw checked nor their
places: each window is a cut of the whole layout under one name, and the
markers are listed by place only where there are some. The share of the
die covered is therefore the expected one, for draws of 180 windows in 899
taken at random and apart, 1 - (1 - 180/899)^n. The stock markers, which
sign-off does not judge, differ from draw to draw, so the draws did check
other windows.

=======  ========================  =======  =============  =========  =========
draw     run                       markers  stock markers  time, s    expected
=======  ========================  =======  =============  =========  =========
default  full-02, release-01       0        82,258         1,405      20.0%
seed 2   ``drc-draws``             0        82,624         1,654      36.0%
seed 3   ``drc-draws``             0        81,905         1,649      48.8%
seed 4   ``drc-draws``             0        84,647         1,921      59.1%
seed 5   ``drc-draws``             0        84,073         1,991      67.3%
seed 6   ``drc-draws``             0        85,560         2,005      73.8%
seed 7   ``drc-draws``             0        83,566         1,484      79.1%
seed 8   ``drc-draws``             0        86,772         1,517      83.3%
seed 9   ``drc-draws``             0        83,114         2,089      86.6%
seed 10  ``drc-draws``             0        82,845         2,109      89.3%
seed 11  ``drc-draws``             0        84,391         1,907      91.4%
=======  ========================  =======  =============  =========  =========

The eleven draws together are expected to have covered 91.4% of the
windows, over the 90% aimed at. No draw found a marker that sign-off
judges, so nothing was fixed in the flow. The default draw is the same in
every whole run of this layout (full-02, release-01 and full-03 each
reported 82,258 stock markers), so those runs add no coverage. The draws
ran five cores each, two or three side by side with the whole runs, which
set their times.

Release 1.2
-----------

Three further draws ran on the layout of run full-09 (``signoff run
signoff/nzt_top.toml --only drc --seed N``, two cores each, three side by
side with the release run, which set their times). The release run full-10
built the same GDS byte for byte, and its default draw is that of full-09.

=======  ========================  =======  =============  =========  =========
draw     run                       markers  stock markers  time, s    expected
=======  ========================  =======  =============  =========  =========
default  full-09, full-10          0        81,471         1,336      20.0%
seed 2   full-09's build           0        81,940         3,705      36.0%
seed 3   full-09's build           0        80,739         3,657      48.8%
seed 4   full-09's build           0        83,070         3,750      59.1%
=======  ========================  =======  =============  =========  =========

The four draws together are expected to have covered 59.1% of the windows.
None found a marker that sign-off judges.

Release 1.2.1
-------------

Release 1.2.1 changes shapes in 24 of the die's 899 windows, all in the
APB region and round the register file. ``make drc-cover-eco`` places the
cut of each window that a draw checked on the die's grid, by its gate
shapes, confirms that a placed window holds its changed shapes, and lists
for each window with changed shapes the draws that checked it. The default
draw and seeds 2, 3 and 4 left four windows unchecked: (1,1) and (1,5) at the
revision ties and the APB spare group, (22,17) and (24,18) by the register
file. A window's chance of being drawn grows with its wiring, and (1,5)
holds the least of them, about 4% a draw. Seeds 5 to 46, 49 to 52, 62 to 65,
71 to 73, 75 to 78 and 88 to 91 were therefore drawn by starting the drc
check, reading its cuts and stopping it before the deck ran; seeds 6 and 17
hold (1,1) and (22,17), seed 27 (24,18) and seed 45 (1,5). Seeds 6, 27 and 45
then ran in full. All draws ran on the layout of the working folder's build,
whose GDS the release run built byte for byte.

The windows are named by column and row on the grid from the die's lower
left corner. Every draw ran ``signoff run signoff/nzt_top_eco.toml --only drc
--seed N``, seeds 2 to 4 on three cores and seeds 6, 27 and 45 on two, side
by side with the whole runs, which set their times:

=======  ========================  =======  =============  =========  ===============
draw     run                       markers  stock markers  time, s    changed windows
=======  ========================  =======  =============  =========  ===============
default  eco-01, full-11           0        81,473         1,847      11
seed 2   eco-01's build            0        81,944         3,251      12
seed 3   eco-01's build            0        80,743         3,262      8
seed 4   eco-01's build            0        83,074         3,315      12
seed 6   eco-01's build            0        83,797         6,991      14
seed 27  eco-01's build            0        83,037         6,967      11
seed 45  eco-01's build            0        83,129         6,943      12
=======  ========================  =======  =============  =========  ===============

``make drc-cover-eco DRC_SEEDS="2 3 4 6 27 45"`` then reads:

.. code-block:: text

   24 of the die's 899 windows (9.908 x 9.757 um) hold changed shapes
     1,1         9.91-  19.82    9.76-  19.51      11  seed6
     1,5         9.91-  19.82   48.79-  58.54      12  seed45
    22,17      217.98- 227.89  165.87- 175.63       5  seed6
    24,18      237.80- 247.70  175.63- 185.39      15  seed27
   windows with changed shapes checked by no draw: 0
   PASS

Every window that holds a changed shape was checked by at least one draw,
and no draw found a marker that sign-off judges. The seven draws together
are expected to cover 79.0% of the die's windows, taken at random and apart,
though the draws favour windows with more wire. With the default draw and
seeds 2 to 4 alone, the script fails with four windows unchecked.


Release 2.0's 1.25 GHz grade
----------------------------

Two further draws ran on layout c6, the 1.25 GHz grade's release top
(``signoff run signoff/nzt_top_1250.toml --only drc --seed N``, as ``make
drc-draws GRADE=1250`` runs them, three cores each, side by side), on the
build of run top-22 whose GDS run full-18 built again byte for byte. The
same two draws had run on layout c5 before the delay cell change, on run
full-17's build.

=======  ========================  =======  =============  =========  =========
draw     run                       markers  stock markers  time, s    expected
=======  ========================  =======  =============  =========  =========
default  full-18                   0        77,328         1,561      20.0%
seed 2   top-22's build (c6)       0        78,051         2,510      36.0%
seed 3   top-22's build (c6)       0        78,539         2,552      48.8%
seed 2   full-17's build (c5)      0        78,045         2,522
seed 3   full-17's build (c5)      0        78,531         2,576
=======  ========================  =======  =============  =========  =========

No draw found a marker that sign-off judges. The three draws of c6 are
expected to cover 48.8% of its windows.

Release 2.1's derivative
------------------------

The derivative's release top (``nzt_top_tall``, GDS f718333a) had its
sign-off's default draw in run full-23, and two further draws were started
on the same GDS in the working folder (``signoff run
signoff/nzt_top_tall.toml --only drc --seed N``, as ``make drc-draws
OUTLINE=tall`` runs them, four cores each, side by side).

=======  ========================  =======  =============  =========
draw     run                       markers  stock markers  time, s
=======  ========================  =======  =============  =========
default  full-23                   0        80,889         2,114
seed 2   working folder            0        81,569         1,613
seed 3   working folder            0        80,319         1,607
=======  ========================  =======  =============  =========

No draw found a marker that sign-off judges. Each draw checks 202 of the
die's 1,008 windows.
