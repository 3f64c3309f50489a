build-01: builds without fixed CPU sets, repeated byte for byte
===============================================================

Cause
-----

Release 1.0's makefiles pinned their steps to fixed CPU lists (``0-5`` for
the tile, ``0-7`` for its route, ``11-14`` and ``7-14`` for the top, ``6-9``
for the own checks). On a host with fewer than 15 cores such a list names
cores that do not exist, and the step fails or shares a few cores with the
rest. The final GDS of each level also carried the date of its run in its
header records, so two builds of one layout differed in their bytes
(full-02 and full-03 matched only through a comparison that skipped dates).

Fix
---

No step is tied to a set of cores. The thread counts stay pinned, which is
what makes runs repeat: ``THREADS`` (6) for synthesis, placement and reports,
8 for the tile's route and the top's stages from the tree on
(``TOP_ROUTE_THREADS``), 4 for the top's synthesis and placement
(``TOP_THREADS``) and the own checks (``OWN_THREADS``). ``TILE_PIN``,
``TOP_PIN`` and ``OWN_PIN`` may give a command prefix such as a CPU set on a
shared host, and are empty by default. ``scripts/gds_clear_dates.py`` sets
the dates of the BGNLIB and BGNSTR records of each level's final GDS to zero
and copies every other record unchanged; it fails on a file that does not
parse, and was seen to fail on a truncated copy.

Check
-----

The tile's GDS of full-02 and full-03, two builds of release 1.0 in different
checkouts, gave the same SHA-256 once their dates were cleared
(``11cc5651...``). The layout of release 1.1 was then built twice, in the
development checkout and in the clean checkout of run full-04, with the same
route thread counts (the development build ran synthesis and placement on 8
threads, full-04 on 6):

==================  ====================  ====================
file                development build     full-04
==================  ====================  ====================
``nzt_tile.def``    ``123ed5e998c61c86``  ``123ed5e998c61c86``
``nzt_tile.gds``    ``b2b342dde58a10b0``  ``b2b342dde58a10b0``
``nzt_top.def``     ``fa743332c9e437a4``  ``fa743332c9e437a4``
``nzt_top.gds``     ``0884e19d8fb28579``  ``0884e19d8fb28579``
==================  ====================  ====================

The first 16 hex digits of each SHA-256 are shown. The release layout was
built twice more: by run full-07 on all fifteen cores, and by the release run
full-08 held to ten of them (``taskset -c 0-9``). Their tile and top DEF and
GDS and the tile's fast view gave the same SHA-256, and their hand-off
manifests the same digests for every file (``full-08-release.rst``). A host
that has fewer cores in all, or less memory, was not tried.
