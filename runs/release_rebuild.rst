Past releases rebuilt from history
==================================

Main became release 2.0 at commit 619ee21, which folded the patches of
releases 1.1 and 1.2 into the RTL and benches and took the ECO stages out of
the head. Past releases are rebuilt from their own commits with
``make release_rebuild RELEASE=N`` (``flow/release_rebuild.sh``). The
script exports the release's commit into ``build/release-N/src``, runs there
every target that the commit's ``make signoff`` runs before the sign-off
command, and compares each release that the commit builds with the head's
``releases/N.sums`` by ``flow/check_release.py``.

release-rebuild-1
-----------------

``make release_rebuild RELEASE=1.2`` ran in a clean clone of commit 2213b68,
in ``/var/cache`` beside the working tree, with the default thread count. It
exported commit 022c9ae and ran its targets from ``place`` to
``eco2_drc_clip`` (the layout of release 1.0 from RTL to GDS and views, the
project's checks with their faulty copies, the two ECOs with their views,
unit benches, planted faults and DRC clips). The commit's make took 37
minutes, and every file of the three tables came out equal:

.. code-block:: text

   check_release PASSED: build/release-1.2/src/build/back equals releases/1.0.sums, 12 files
   check_release PASSED: build/release-1.2/src/build/eco1 equals releases/1.1.sums, 11 files
   check_release PASSED: build/release-1.2/src/build/eco2 equals releases/1.2.sums, 11 files
   release_rebuild PASSED: release 1.2 rebuilt from 022c9ae equals its table

The GDS and SPEF were compared by their digests without dates, as the tables
give them.

release-rebuild-2
-----------------

``make release_rebuild RELEASE=2.0`` ran in a clean clone of commit 9b33143
(``/work/rr20``, its ``build`` a link into ``/var/cache``), with an empty
home folder and the default thread count. It exported commit f7ec49f, the
commit of release 2.0's second release run, and ran its targets from
``place`` to ``check_release_fails``: release 2.0 from RTL to GDS and views,
the project's checks with their faulty copies, the power scenarios and the
clock slew along both trees, as the commit's pending rows had them then. The
commit's make took 22 minutes, and the eleven files of the table came out
equal:

.. code-block:: text

   same     gds    b506fab575ed021d  final/pgd_top.gds
   same     spef   7d37ea4009ab0dcc  views/pgd_top_rc_nominal.spef
   same     sha256 61c2262ee1b348fc  views/pgd_top.v
   check_release PASSED: build/release-2.0/src/build/back equals releases/2.0.sums, 11 files
   release_rebuild PASSED: release 2.0 rebuilt from f7ec49f equals its table

The sign-off command was not run on this rebuild either. The release runs of
release 2.0 (release-20 and release-20b in the release notes) ran it with the
release bars on the same files.

release-rebuild-3
-----------------

``make release_rebuild RELEASE=2.1`` ran in a clean clone of commit b0966d6
(``/work/rr21``, its ``build`` a plain folder), with the default thread
count. It exported commit 4f2baf2, the commit of release 2.1's release run
release-21, and ran its targets from ``place`` to ``check_release_fails``.
The commit's make took 21 minutes, 22 with the export and the model's
packages, and the eleven files of the table came out equal:

.. code-block:: text

   same     gds    90dcb6c1656101de  final/pgd_top.gds
   same     spef   f0ebfbf3bf15361f  views/pgd_top_rc_nominal.spef
   same     sha256 b32149e1fdc5d88d  views/pgd_top.v
   check_release PASSED: build/release-2.1/src/build/back equals releases/2.1.sums, 11 files
   release_rebuild PASSED: release 2.1 rebuilt from 4f2baf2 equals its table

Release 2.1 remains the released layout of level ``pgd``, whose
configuration reads this rebuild's folder. The whole sign-off run of level
``pgd`` (``signoff run signoff/pgd.toml -j 8``, run signoff-21-rebuild) was
made on an earlier rebuild of release 2.1 in the main build tree, from the
working tree of commit 30cd66a, whose eleven files were equal to the table
as well. It passed, with the figures of signoff-21-1:

.. code-block:: text

   figures: ... die_area_um2=47953 core_area_um2=46986 cell_area_um2=15119 wire_length_um=6.9242e+05 power_mw=43.429 ...
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.0 and the released levels
-----------------------------------

Release 4.0 changes the RTL, the bench period and the constraints of the
main build, so each released level now reads its own release. ``make
release_rebuild`` (and ``make release_sources``, which exports the commit
without a build) writes ``build/release-N/level``: the release commit's
design file and mode constraints with every path moved into the export, by
``flow/release_level.py``. Level ``pgd`` reads release 2.1's and level
``pgd_compact`` release 3.0's. ``make release_rebuild RELEASE=3.0`` exports
commit a995a07, the commit of release run release-30.

Run release-rebuild-4, ``make release_rebuild RELEASE=3.0`` in a clean
checkout of commit 516657a, took 20 minutes:

.. code-block:: text

   release_rebuild: the commit's make took 19 minutes
   check_release PASSED: build/release-3.0/src/build/back equals releases/3.0.sums, 11 files
   release_rebuild PASSED: release 3.0 rebuilt from a995a07 equals its table

Both released levels were then run whole on their rebuilds in the main
build tree, reading their own design files and constraints with the
level configuration of commit f181652 (runs signoff-30-rebuild, on a
rebuild of release 3.0 equal to its table, and signoff-21-rebuild-2, on the
rebuild of release 2.1 of release-rebuild-3). Both passed with their releases'
figures, each in about 51 minutes with ``-j 4``:

.. code-block:: text

   figures: ... power_mw=43.528 period_ns=0.941 setup_slack_ns=0.04667 hold_slack_ns=0.004599 ...
   SIGNOFF PASS pgd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: ... power_mw=43.429 period_ns=0.941 setup_slack_ns=0.059887 hold_slack_ns=0.004121 ...
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The sign-off command was not run on the rebuilt releases. Its lock check
compares the bench with the lock of today, which holds release 1.2's bench,
while the main bench of commit 022c9ae is release 1.0's, so the lock check
would fail there whatever the layout. The sign-off runs of the three releases
are those of the clean checkout of 022c9ae (release-5, eco1-release-2 and
eco2-release in the release notes).
