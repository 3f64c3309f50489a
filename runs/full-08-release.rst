full-08: the release run of release 1.1
=======================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of the
release commit 331e973 (tag ``v1.1``), with an empty environment apart from
the tools' paths, and with every step held to ten of the host's fifteen cores
(``taskset -c 0-9 make ...``). It took 31 minutes.

Result
------

Both levels passed with the release bars:

::

   SIGNOFF PASS nzt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nzt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check of each level compared the run's figures with
``runs/signoff.csv``, as recorded by run full-07, and passed:

::

   PASS  record       22 of 22 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s

All ten own checks passed, the input minimum check among them, and the
hand-off package was written:

::

   PASS  own-flat-timing
   PASS  own-boundary
   ...
   PASS  own-bad-inputs
   input minimum: PASS, 5352 of 5352 pins, earliest 41.4 ps at u_tile0/in_raw_depths[20] rise against 30 ps, margin 11.4 ps
   hold             func  FF           7.1  PASS     u_apb_regs.u_apb_reset_sync.u_first/QN -> u_apb_regs.u_apb_reset_sync.u_second/D

Same layout as full-07
----------------------

Full-07 ran at commit fad6c61 on all fifteen cores, full-08 at the release
commit on ten, with the same thread counts. The commits between them changed
the own input minimum check and records and documents only. The results are
the same bytes (first 16 hex digits of each SHA-256):

===================================  ====================  ====================
file                                 full-07               full-08
===================================  ====================  ====================
``tile/final/nzt_tile.def``          ``f2de2b75cdf6f82e``  ``f2de2b75cdf6f82e``
``tile/final/nzt_tile.gds``          ``52e242b6a93b200d``  ``52e242b6a93b200d``
``tile/abstract/nzt_tile_fast.lib``  ``7efc2c3313187dee``  ``7efc2c3313187dee``
``top/final/nzt_top.def``            ``3044356255939786``  ``3044356255939786``
``top/final/nzt_top.gds``            ``da8d636e7ccfc0e0``  ``da8d636e7ccfc0e0``
===================================  ====================  ====================

The hand-off manifests (``build/handoff/MANIFEST.sha256``) of the two builds
list the same digests for every file. The figures of full-07 in the README,
the release notes and the records are therefore those of the released
layout.

What went unchecked
-------------------

- No further DRC draws were made on this layout; each sign-off run checks
  its own sample of the top's windows.
- A host with fewer than fifteen cores was stood in for by holding the run to
  ten cores of this one; a host with less memory was not tried.
