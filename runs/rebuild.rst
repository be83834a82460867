Repeatable rebuild
==================

Three builds of the same RTL had given 89,089, 88,921 and 88,914 synthesized
cells, and the placement of one commit had reached -40.0 ps in one build and
-61.7 ps in another. After release, ECOs are scripts on the database that
``make`` rebuilds, so every build of a commit must give the same database.

rebuild-1
---------

Two clean checkouts of commit 2929820 were built side by side (``make place
final``, four threads each, the back end held to cores 3-6 and 7-10), and
their results compared with ``flow/compare_builds.sh``. Every result is
identical, byte for byte, from the first synthesis pass to the routed DEF,
netlist and SPEF:

.. code-block:: text

   same     bb209092d39c4afb  flow/first_pass/synth/pgd_top.v
   same     87f57cb691b975bb  flow/synth_floorplan.def
   same     6648b1321a7400c2  flow/synth/pgd_top.v
   same     eaa2e6e0ec6fda9a  flow/orfs/results/asap7/pgd/base/3_5_place_dp.def
   same     f0aa2234cae0c900  flow/orfs/results/asap7/pgd/base/3_place.odb
   same     d05460dc07d64437  back/orfs/results/asap7/pgd/back/4_cts.def
   same     ca54a0313160eaaa  back/orfs/results/asap7/pgd/back/5_route.def
   same     f39aa2236ad4dade  back/final/pgd_top.def
   same     25706e2216f011db  back/final/pgd_top.v
   same     cdaa563d752e6e1c  back/orfs/results/asap7/pgd/back/6_final.spef

Synthesis and the layout tool are repeatable at a fixed thread count (four,
set in ``tools/tools.mk`` and ``flow/config.mk``, with ``OR_SEED = 1``), and
no stage reads a result left by an earlier build. The GDS was not built in
this run. 88,921 is the same netlist as 88,914 with its seven macros counted,
so the two clean builds of the earlier record agree as well.

The odd count is the working tree's. Its first-pass synthesis equals the
clean one, but its floorplan DEF (``build/flow/synth_floorplan.def``) has a
die 276.480 um wide, the outline before it was frozen at 276.642 um. The
outline is set in ``flow/config.mk``. The make rule that copies the first
pass's floorplan depended on that file, but the flow's own floorplan stage,
which the rule calls, did not, so the rule copied a floorplan of the old
outline. The second synthesis read it, sized the lanes' wires to it and gave
89,089 cells, and every stage after it followed.

Fix
---

Each stage now depends on a content stamp of its own inputs
(``flow/stamps.mk``): the RTL, constraints and synthesis script for
synthesis, ``flow/config.mk`` and every floorplan script for the floorplan,
and the scripts after global placement for placement. A stamp is rewritten
only when the content changes, so a stage is redone after a change of
content and not after a checkout or a restored build folder has only moved
file dates. The back-end stages have stamps of their scripts and settings in
the same way.

rebuild-2
---------

Two clean checkouts of the release commit f7feb22, which has the content stamps,
the spare cells and the four models, were built side by side: one by
``make signoff`` as the release run (release-3), the other by ``make place
final gds views`` with its back end on other cores. ``flow/compare_builds.sh``
now compares the hand-off views as well, the GDS with the dates of its
records set to zero (``flow/gds_digest.py``) and the SPEF without its date
line, since both files carry the time they were written. Every result is the
same:

.. code-block:: text

   same     bb209092d39c4afb  flow/first_pass/synth/pgd_top.v
   same     87f57cb691b975bb  flow/synth_floorplan.def
   same     6648b1321a7400c2  flow/synth/pgd_top.v
   same     72c90e4ed782d411  flow/orfs/results/asap7/pgd/base/3_5_place_dp.def
   same     7dec22e9cd5b77ff  flow/orfs/results/asap7/pgd/base/3_place.odb
   same     55e3990ef32fc544  back/orfs/results/asap7/pgd/back/4_cts.def
   same     8dd7a836401804ce  back/orfs/results/asap7/pgd/back/5_route.def
   same     f1ccf1de82a52e3d  back/final/pgd_top.def
   same     188813032eb200ff  back/final/pgd_top.v
   same     45cb8b8547c67291  back/orfs/results/asap7/pgd/back/6_final.spef
   same     05f8f09b72caab84  back/final/pgd_top.gds
   same     0bfdc3cfe8fa546b  back/views/pgd_top.lef
   same     bd9ed9e23f4cacdc  back/views/pgd_top_func_ss.lib
   same     4e3198ddd7317df2  back/views/pgd_top_func_ff.lib
   same     5c26ea01c34c5e52  back/views/pgd_top_shift_ss.lib
   same     e95fd667b4c4da44  back/views/pgd_top_shift_ff.lib
   same     11102538332eb940  back/views/pgd_top_rc_nominal.spef

The working tree's build of the same content, made before the commit, gives
the same digests as well. The script was seen to fail once: on a copy of the
second build with one cell of the routed netlist resized and the LEF removed
it reports ``differ`` and ``missing`` for those two files and exits 1.

Two checks of the stamps on the second checkout: after ``touch`` on every
tracked file, as a fresh checkout over a restored build folder would leave
them, synthesis was not redone, but the flow's own make file redid the
floorplan and everything after it, because its floorplan rules depend on
``flow/pins.tcl`` and ``flow/macros.tcl`` by date. That took under three
minutes and gave the same results, and it never leaves a stale result,
because the stamps catch every change of content. After a one-line change
to ``flow/droute_post.tcl`` alone, ``make final`` redid only detailed
routing and the stages after it.

Synthesis and the layout tool are repeatable at a fixed thread count (four),
and no difference between builds of one commit is left to explain.
