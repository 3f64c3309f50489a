CI side by side (run ci-01)
===========================

The cause
---------

``make ci`` ran its 34 targets one after another, and the RTL sign-off
checks of both tops took half of the time alone. A serial run on a shallow
clone of d5ed8d1 without tags, with an empty home, took 2,393 s (39.9
minutes) against the aim of 20 minutes:

::

    PASS signoff-function-top (591 s)
    PASS signoff-function-tile (273 s)
    PASS speed-signoff-function-top (581 s)
    34 passed, 0 failed
    exit 0 after 2393 s

Most targets are independent of each other. Only the steps of each grade's
flow build on one another, and every step on the tile's placement also
rewrites the content stamps ``build/tile/synth/inputs.sha`` and
``build/tile/place/inputs.sha``. Six own tests write the bench's run list
``build/own/tests/bench_runs.txt`` when it is missing.

The fix
-------

``scripts/ci.py`` now starts each target as soon as those before it in its
chain have passed and its declared cores fit within ``CI_CORES``, which is
what ``nproc`` gives (15 here). Targets are taken in the order of
``CI_TARGETS``, longest first. Each grade's flow is one chain, ``bench-runs``
writes the run list once before the six targets that read it, and
``TALL_CI_TARGETS`` is a further chain after ``synth-top``, empty until the
derivative's flow lands. Every other target writes a folder of its own under
``build/``. The verification document gives the rules, in its section
Continuous integration.

Three kinds of target took whatever cores were free, so their counts are now
set: the early sign-offs run with ``-j $(SIGNOFF_CORES)`` (4), where they had
started up to six timing sessions at once, the tile's scan flush runs on
``THREADS`` (6) and ``bench-random-start`` on ``BENCH_THREADS`` (3). The
runner also adds ``check-shared-design`` and ``bench-runs``, so CI counts 36
targets.

A target fails when it exits non-zero, ends on a signal or outlasts
``CI_TIMEOUT`` (2,400 s), and the targets after it in its chain then fail
without running. With ``CI_TIMEOUT=20`` the placement of the tile was
stopped, and a copy of the derivative's description failed the design check:

::

    FAIL place-tile (21 s)
    place-tile: stopped by its time-out of 20 s
    FAIL check-tile (0 s)
    check-tile: not run, since place-tile failed
    failed: check-shared-design place-tile check-tile
    1 passed, 3 failed

Before and after
----------------

Both runs were made as CI makes them, on a shallow clone without tags and
with an empty home, beside layout and sign-off runs of ``nzt_top_tall`` on
the same machine. Before is the serial run at d5ed8d1, with a load average
of 0.35 at its start and 3.14 at its end (median 5.2 and peak 13.7 by the
minute). After is commit ed2985d, with a load average of 4.79 at its start
and 8.78 at its end (median 14.1 and peak 24.8). The after column gives each
target's start, its declared cores and the CPU time of its processes, from
``build/ci/times.tsv``.

============================  ======  ======  =====  =====  =====
target                        before  after   start  cores  CPU
                              s       s       s             s
============================  ======  ======  =====  =====  =====
signoff-function-top          591     745     0      4      1,810
speed-signoff-function-top    581     755     0      4      1,806
signoff-function-tile         273     418     329    4      730
bench-runs                    -       1       0      1      0
test-vectors                  3       2       1      1      1
check-shared-design           -       1       2      1      0
synth-tile                    4       3       0      6      4
place-tile                    28      26      3      6      32
check-tile                    10      9       29     6      9
flush-tile                    1       1       38     6      2
equivalence-tile              5       4       39     6      9
tile-abstract                 3       4       42     6      5
early-tile                    38      45      46     4      105
synth-top                     3       3       90     4      3
place-top                     63      56      93     4      78
check-top                     4       3       149    1      3
early-top                     66      100     229    4      189
test-gather-valid-mutant      112     104     46     3      275
test-reset-edges-mutant       101     81      149    3      231
test-sram-writes-verilator    146     151     149    3      172
test-gather-valid             27      46      300    3      99
test-release-counts           24      39      346    3      72
test-sram-writes              12      22      385    3      29
bench-random-start            30      95      407    3      116
test-registers-verilator      56      105     501    3      133
test-registers                10      16      606    3      26
test-fill-valid-mutant        5       6       622    3      10
speed-synth-tile              5       3       745    6      4
speed-place-tile              26      26      748    6      31
speed-check-tile              10      9       774    6      9
speed-tile-abstract           4       4       782    6      7
speed-early-tile              35      44      786    4      105
speed-synth-top               4       3       830    4      3
speed-place-top               53      59      832    4      93
speed-check-top               4       4       891    1      3
speed-early-top               55      55      895    4      134
whole CI                      2,393   950
============================  ======  ======  =====  =====  =====

CI passed 36 of 36 in 950 s (15.8 minutes). Its processes used 6,338 s of
CPU, 6.7 cores on average.

CI was run again at 36d2db2, whose code is that of ed2985d, with a load
average of 16.0 at its start and 13.7 at its end (median 17.0 and peak 24.0).
It passed 36 of 36 in 875 s (14.6 minutes). The RTL sign-offs of both tops
took 659 and 667 s and ``signoff-function-tile`` 317 s, and the 1.25 GHz
grade's flow started at 641 s and ended the run.

With the derivative
-------------------

At 34b1022 CI holds the derivative's chain after ``synth-top``
(``tall-place-top`` 41 s, ``tall-check-top`` 3 s, ``tall-early-top`` 53 s).
On a shallow clone without tags and with an empty home it passed 39 of 39
targets in 694 s, beside a sign-off run of the derivative's top on 8 jobs.

Weaknesses
----------

* The 1.25 GHz grade's flow waited until 745 s (641 s in the second run).
  Its first steps declare six cores, which were never free while both RTL
  sign-offs and the 1.125 GHz flow or ``signoff-function-tile`` ran, and it
  then ended the run. The
  declared counts are thread counts, and most steps use far fewer on average
  (the tile's placement 32 s of CPU in 26 s).
* The RTL sign-offs of both tops took 745 and 755 s side by side against 591
  and 581 s alone, on a machine whose load reached 24. They set the run's
  length, and a busier machine will lengthen it.
* ``CI_CORES`` bounds CI's own targets and knows nothing of other work on the
  machine.
* The sign-off's tools append to one history file under the home folder
  (``.local/state/yosys/history``) from every run at once, as the sign-off's
  own jobs did before.
* No two targets that run together write the same file under ``build/``, by
  the folders that each names. This was read from the make files and
  checked by a passing run, not by a trace of every file opened.
