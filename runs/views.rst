Hand-off views
==============

The views of the routed block had three faults that would have reached the
top. The LEF kept the ten M7 bands as obstructions, so a top could not route
in them. The fast model was written from the same single SPEF as the slow one
under a name that suggested a fast extraction. And only mode ``func`` had
models, with no scan arcs. views-1 is ``make views`` and the new checks on the
working tree's build of commit 31329bb (the spare cells, the view scripts and
the content stamps, all committed), which a clean checkout of the release
commit rebuilds byte for byte (rebuild-2 in ``runs/rebuild.rst``).

M7 bands in the LEF
-------------------

The bands are routing blockages in the database, and the abstract writer
copies every blockage into OBS. ``flow/views_lef.tcl`` now removes the ten
band blockages in the view session, after checking that it found exactly one
for each band of ``m7_bands.txt``, and then writes the abstract. The
database is not written back.

``signoff/check_lef_bands.py`` counts the M7 tracks that the LEF leaves free.
On the LEF of views-1, and on one written the old way from the same database
(``write_abstract_lef`` straight after ``read_db``):

.. code-block:: text

   views-1 LEF
   band  1    9.136 to   18.416 um: 145 of 145 tracks free
   ...
   band 10  258.160 to  267.440 um: 145 of 145 tracks free
   m7: 1537 of 4323 M7 tracks (35.55%) free over the die height, 1450 of them in the bands (limit 33.33%)
   check_lef_bands passed on build/back/views/pgd_top.lef

   LEF written the old way
   band  1    9.136 to   18.416 um:   0 of 145 tracks free
   ...
   m7: 67 of 4323 M7 tracks (1.55%) free over the die height, 0 of them in the bands (limit 33.33%)
   check_lef_bands FAILED on old_style.lef: fewer than a third of the M7 tracks are free; bands 1, 2, 3, 4, 5, 6, 7, 8, 9, 10 have blocked tracks

``make check_lef_bands_fails`` puts the first band's blockage back into a copy
of the LEF and must see the check fail, which it does (0 of 145 tracks free in
band 1, 32.18% in all).

Parasitics
----------

The kit has one set of extraction rules. Sign-off extracts SS, FF and TT with
it, and in its run wt1 on this layout the three SPEF files are identical;
its report says that one set of RC rules serves the slow and the fast corner.
There is no minimum-RC corner to extract, so the block ships one SPEF under
the name ``pgd_top_rc_nominal.spef`` and both models rest on it.

``flow/views_rcx.tcl`` extracts the final DEF in OpenROAD with the kit's
rules and the platform's via resistances, as sign-off does. Its SPEF equals
sign-off's line for line apart from the header (105.21 pF on 101,736 nets).
The router's own extraction of the same layout (``6_final.spef``) gives
115.25 pF, 9.5% more, so it stays inside the flow.

Models of both modes
--------------------

``flow/views.tcl`` now writes four models, ``func`` and ``shift`` at SS and
FF, each in a session with one corner's libraries and one mode's constraints.
The ``shift`` models have the scan ports' arcs and ``scan_en`` as a timed
input. ``signoff/check_models.tcl`` times each model alone in a wrapper with
the block's ports, and the routed netlist flat, with the same mode's
constraints and the views' SPEF, and writes the worst slack of every port,
check and clock. ``signoff/check_models.py`` compares the two. Both sides
keep the constraints' derates and uncertainty, so the slack difference is
the difference of the arcs.

With the flat side in OpenSTA (``sta``), the first try failed on 151 arcs.
Every difference had the model pessimistic, and they sat on inputs with
deep logic behind them:

.. code-block:: text

   func_ss: apb_paddr[0] input_hold to pclk differs by -25.39 ps (limit 2.00 ps, flat arc -185.19 ps ...)
   func_ss: apb_paddr[0] input_setup to pclk differs by -21.47 ps (limit 5.75 ps, flat arc 575.04 ps ...)
   func_ss: fe_re_first input_hold worst -9.77 ps, dec_ready input_hold -5.38 ps
   func_ff: apb_paddr[0] input_hold -14.59 ps, fe_re_first -5.93 ps, dec_ready -2.60 ps
   outputs: within 0.8 ps in every model

The router's timer, which writes the models, gives the model's figure exactly
when it times the flat block (hold slack 151.80 ps on ``apb_paddr[0]``
against 177.19 ps in OpenSTA). The path is the same cell for cell, and the
gap is in cells with state-dependent arcs: an ``AO331x1`` on it takes
24.0 ps (min) and 68.5 ps (max) in the router's timer against 36.0 and
55.3 ps in OpenSTA, because the router's timer bounds such a cell over all
its ``when`` conditions. A model written and compared without the derates
still failed on 44 arcs at SS, and OpenSTA's own model writer gave 726
faults, most of them optimistic, so neither is the cause or a remedy.

The check therefore times the flat block in the router's timer, the same
engine that writes the models, and the gap to OpenSTA is stated in the
integration notes as a known pessimism of the models. With that:

.. code-block:: text

   func_ss: 728 port checks matched, 0 unmatched
   func_ff: 728 port checks matched, 0 unmatched
   shift_ss: 731 port checks matched, 0 unmatched
   shift_ff: 731 port checks matched, 0 unmatched
   check_models passed: every model within 1% or 2 ps of flat timing

The largest difference is 0.70 ps (``dec_last``, clock to output at SS).
Three paths per mode are listed and not compared, because flat timing bounds
them by a crossing's ``set_max_delay -ignore_clock_latency``, which a check
arc can't express: ``presetn`` to the ``clk`` synchronisers, ``rst_n`` to the
``pclk`` ones and, in ``shift``, ``scan_en`` to the ``pclk`` synchronisers.

``make check_models_fails`` compares the FF model of ``func`` with flat
timing at SS and must fail, which it does on 714 arcs (for example
``apb_paddr[0]`` input setup differs by +297.28 ps).

What was not done
-----------------

No model was read into a top design here. The LEF check reads M7 only and
trusts the LEF's rectangles, with the technology's spacing taken as 32 nm to a
minimum-width shape and 72 nm to a wider one.
