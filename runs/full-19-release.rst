Release 2.0 (runs full-19 and full-20)
======================================

Release 2.0 is commit 1c0a6b7, tagged ``v2.0``. It was signed off by two
runs of ``make signoff SIGNOFF_ARGS=--release``, one for each grade, each
from its own clean checkout of the release commit with an empty home, side
by side with CI on a third checkout:

=======  ===============================================  ==========================================
run      command                                          result
=======  ===============================================  ==========================================
full-19  ``make signoff SIGNOFF_ARGS=--release``          SIGNOFF PASS of ``nzt_tile`` (28 checks)
                                                          and ``nzt_top`` (30), every own check (11)
                                                          and the hand-off, in 45.8 minutes
full-20  ``make GRADE=1250 signoff                        SIGNOFF PASS of ``nzt_tile_1250`` (28) and
         SIGNOFF_ARGS=--release``                         ``nzt_top_1250`` (30), every own check
                                                          (11) and the hand-off, in 46.2 minutes
CI       ``.ci/run``                                      34 of 34 in 43.7 minutes
=======  ===============================================  ==========================================

::

    SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nzt_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       25 of 25 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s

Both runs built their layouts byte for byte as before (SHA-256, first 16
digits):

=========================  ================  =================================
file                       digest            same as
=========================  ================  =================================
1.125 GHz tile GDS         7674c1b41498c3e6  release 1.3 (full-14, full-16)
1.125 GHz top GDS          553a9598015dab54  release 1.3
1.125 GHz top DEF          ed2e5803dd5923ce  release 1.3
1.125 GHz tile LEF         b8a07f4eb533b7a5  release 1.3
1.25 GHz tile GDS          fa8d46e35f6a9b80  tile-07, full-18
1.25 GHz top GDS           fdf4c976c81e2ffc  layout c6 (top-22, full-18)
1.25 GHz top DEF           b3f67d536320c84b  layout c6
=========================  ================  =================================

The top figures are those recorded: 1.125 GHz setup +92.0 ps, hold
+7.3 ps, 145.46 mW; 1.25 GHz setup +82.3 ps, hold +6.6 ps, 158.82 mW. The
default DRC draw found no judged marker on either top (82,167 and 77,328
stock markers). ``signoff/pending`` was empty.

A first attempt of the three runs at the same commit stopped when the build
disk filled, 18 minutes in. ``nzt_tile`` had passed with the release bars,
and the top's timing, power and DRC checks failed to write their files. Old
experiment folders were removed and the three runs were started again from
fresh checkouts. The runs above are the second attempt.

CI took 43.7 minutes with both release runs beside it, over the 20 minutes
aimed at.
