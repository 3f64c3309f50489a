Releases
========

Release 1.0
-----------

Release 1.0 is commit cfcde6a, tagged ``v1.0``. It delivers the hard block
``nzt_top`` with eight copies of the tile ``nzt_tile``, as
``doc/integration.rst`` describes. Its layout is that of run full-02, the
``make signoff`` of a clean checkout of commit f66ecc9. Commits after
f66ecc9 up to the release changed records and documents only, and the
drawing of further DRC samples, but no input of the build.

======================  =====================================================
item                    release 1.0
======================  =====================================================
RTL                     frozen at commit 9e40e10, unchanged since
tile layout             60.048 x 60.21 um, M1 to M6, flow of the release
top layout              307.152 x 282.96 um, M1 to M7 and the mesh on M8 and
                        M9, flow of the release (the layout of run top-11)
hand-off views          ``make handoff``: GDS, LEF, Liberty at SS, TT and FF,
                        netlists, SPEF, SDC of both modes, the clock
                        insertion, stress and flat timing reports, with a
                        manifest
======================  =====================================================

Sign-off runs
~~~~~~~~~~~~~

========== =========  ====================================================
run        commit     result
========== =========  ====================================================
full-02    f66ecc9    ``make signoff`` from a clean checkout with
                      ``--record``: SIGNOFF PASS of both levels (tile 27
                      checks, top 29), own checks and hand-off passed
release-01 6e74539    ``--release`` on full-02's layout: SIGNOFF PASS of
                      both levels (tile 28 checks, top 30)
full-03    cfcde6a    ``make signoff`` with ``--release`` from a clean
                      checkout of the release commit: SIGNOFF PASS of
                      both levels, own checks and hand-off passed, the
                      layout that of full-02
========== =========  ====================================================

The main figures are in the README's status table. Top setup is +59.7 ps
at SS and hold +8.4 ps at FF with the tiles as models, and flat timing of
both levels reads +64.4 ps and +9.5 ps (run own-10).

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's sign-off cannot see the joint-input delay at the gather's AND
  tree of the tiles' ``out_valid``, which flat timing puts at 38.6 ps on
  three endpoints (run top-07).
* Hold at FF is +8.4 ps at the top, the thinnest margin; the port skew of
  ``clk`` has 10.6 ps to spare.
* The block holds 29,881 hold buffers and delay cells; the aim of halving
  them was not met (run top-12).
* Global routing after the tree overflows 422 tracks, which the detailed
  router clears (run top-12).
* The DRC deck checks a sample of windows in each run. Eleven draws on the
  released layout found no marker and are expected to have covered 91.4%
  of the windows; the report does not name its windows, so the share is
  not measured (``runs/drc-draws.rst``).
* The SRAM views are typical only.
* One fill-parser mutant survives, argued equivalent
  (``doc/verification.rst``).
