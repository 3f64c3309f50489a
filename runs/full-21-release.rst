Release 2.0 again, at a59f5c2 (runs full-21 and full-22)
========================================================

The first release commit of release 2.0, 1c0a6b7 (runs full-19 and
full-20), passed CI in a clone that carried the project's tags, but CI in a
clone without tags failed one target of 34 after 37.8 minutes:

::

    FAIL test-release-counts (1 s)
    git show v1.3:tb/nzt_tb.sv > .../release-counts/nzt_tb_v1.3.sv
    fatal: invalid object name 'v1.3'.
    33 passed, 1 failed

``test-release-counts`` read release 1.3's testbench from the tag. Commit
a59f5c2 commits that testbench as a generated copy,
``tb/release-1.3/nzt_tb.sv``, written by ``make release-bench-copy`` from
the tag, and checks before every run, with no tag, that the copy below its
header is the Git blob of ``tb/nzt_tb.sv`` at ``v1.3``
(``make release-bench-check``). ``make test-bad-inputs`` saw that check fail
on an edited copy (``release_bench_edited``) and the count comparison fail
on a longer peak run (``release_peak_longer``), as before. a59f5c2 changes
no RTL, constraint, flow or sign-off file: ``git diff --stat 1c0a6b7
a59f5c2`` lists ``tb/own_tests.mk``, ``tb/release-1.3/nzt_tb.sv`` and
``doc/verification.rst`` beside the run records and the README.

Release 2.0 is therefore commit a59f5c2, and the tag ``v2.0`` was moved to
it. The three runs below started side by side from clones of a59f5c2 made
with ``git clone --no-tags`` (CI's with ``--depth 1`` as well), each with an
empty home:

=======  ===============================================  ==========================================
run      command                                          result
=======  ===============================================  ==========================================
full-21  ``make signoff SIGNOFF_ARGS=--release``          SIGNOFF PASS of ``nzt_tile`` (28 checks)
                                                          and ``nzt_top`` (30), every own check (11)
                                                          and the hand-off, in 45.2 minutes
full-22  ``make GRADE=1250 signoff                        SIGNOFF PASS of ``nzt_tile_1250`` (28) and
         SIGNOFF_ARGS=--release``                         ``nzt_top_1250`` (30), every own check
                                                          (11) and the hand-off, in 45.4 minutes
CI       ``.ci/run``                                      34 of 34 in 42.5 minutes
=======  ===============================================  ==========================================

::

    SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nzt_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nzt_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       25 of 25 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1788 s     (nzt_top)
    PASS  drc          3 of 3 items passed, 1775 s     (nzt_top_1250)

Both runs built their layouts byte for byte as full-19 and full-20 did
(SHA-256, first 16 digits):

=========================  ================  =================================
file                       digest            same as
=========================  ================  =================================
1.125 GHz tile GDS         7674c1b41498c3e6  release 1.3 (full-14, full-19)
1.125 GHz top GDS          553a9598015dab54  release 1.3
1.125 GHz top DEF          ed2e5803dd5923ce  release 1.3
1.125 GHz tile LEF         b8a07f4eb533b7a5  release 1.3
1.25 GHz tile GDS          fa8d46e35f6a9b80  tile-07, full-18, full-20
1.25 GHz top GDS           fdf4c976c81e2ffc  layout c6 (top-22, full-18)
1.25 GHz top DEF           b3f67d536320c84b  layout c6
=========================  ================  =================================

The tops' figures in the reports are those recorded: 1.125 GHz setup
+92.0 ps at SS, hold +7.3 ps at FF, 145.46 mW; 1.25 GHz setup +82.3 ps,
hold +6.6 ps, 158.82 mW. The default DRC draw judged no marker on either
top (82,167 and 77,328 stock markers). ``signoff/pending`` was empty.

CI took 42.5 minutes beside both release runs, over the 20 minutes aimed
at.
