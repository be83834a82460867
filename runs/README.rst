Runs
=====

One row a run that decided something. WNS and TNS are setup slack at SS in
mode ``func``, in ps. Placement rows have ideal clocks and placement
parasitics; the back-end rows are the flow's own figures after the final
extraction, and the sign-off rows are the ``signoff`` command's. Area is the
flow's design area (cells and macros). The record of each run is in the file
named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-64-48
     - 9b56a6c
     - synthesis
     - -131, -128
     - -24,863, -20,108
     -
     -
     -
     - 23,376, 20,829
     - ``first_synthesis.rst``
   * - place-1
     - 2b3fef0
     - placement
     - -91.7
     - -778
     -
     -
     -
     -
     - ``placement.rst``
   * - place-2
     - 29df397
     - placement
     - -47.5
     - -255
     -
     -
     -
     -
     - ``placement.rst``
   * - place-3
     - 940766c
     - placement
     - -127.8
     - -18,666
     -
     -
     -
     -
     - ``placement.rst``
   * - place-4
     - dbaa09f
     - placement
     - -105.5
     - -749
     -
     -
     -
     -
     - ``placement.rst``
   * - place-5
     - ca024b4
     - placement
     - -40.0
     - -204
     -
     -
     -
     - 21,613 (46.0%)
     - ``placement.rst``
   * - route-1
     - 90e96c6
     - GDS
     - +22.9
     - 0
     - +3.7
     - 16 (global), 0 after detailed
     - 0
     - 24,205
     - ``route_signoff.rst``
   * - signoff-1
     - 90e96c6
     - whole sign-off on route-1
     - +33.6
     - 0
     - +2.1
     -
     - 0 (deck)
     -
     - ``route_signoff.rst``
   * - route-2
     - 7c70959
     - GDS
     - +23.1
     - 0
     - +4.4
     - 18 (global), 0 after detailed
     - 0
     - 24,130
     - ``route_signoff.rst``
   * - signoff-2
     - 7c70959
     - whole sign-off on route-2
     - +28.6
     - 0
     - +4.3
     -
     - 0 (deck)
     -
     - ``route_signoff.rst``
   * - route-3
     - c96e252
     - GDS
     - +16.8
     - 0
     - +6.6
     - 33 (global), 0 after detailed
     - 0
     - 24,137
     - ``route_signoff.rst``
   * - signoff-3
     - c96e252
     - whole sign-off on route-3: SIGNOFF PASS
     - +26.6
     - 0
     - +6.1
     -
     - 0 (deck)
     -
     - ``route_signoff.rst``
   * - release-1
     - 2fb746f
     - clean checkout, ``make signoff`` prerequisites, placement
     - -61.7
     - -441
     -
     -
     -
     - 21,408 (46.0%)
     - ``route_signoff.rst``
   * - release-1
     - 2fb746f
     - GDS and views
     - +48.0
     - 0
     - +0.5
     - 13 (global), 0 after detailed
     - 0
     - 24,093
     - ``route_signoff.rst``
   * - release-2
     - 5992c75
     - clean checkout, GDS and views
     - +18.4
     - 0
     - +7.1
     -
     - 0
     -
     - ``route_signoff.rst``
   * - release-2
     - 5992c75
     - whole sign-off: SIGNOFF PASS
     - +30.7
     - 0
     - +6.4
     -
     - 0 (deck)
     -
     - ``route_signoff.rst``
   * - unit-sizes
     - 2929820
     - synthesis with every module kept, cells by unit
     - -
     - -
     - -
     - -
     - -
     - 21,680
     - ``unit_sizes.rst``
   * - rebuild-1
     - 2929820
     - two clean builds to the routed DEF, compared: all equal
     - -
     - -
     - -
     - -
     - -
     - -
     - ``rebuild.rst``
   * - views-1
     - 31329bb
     - working tree: spare cells, views of both modes, LEF and model checks
     - +34.5 (flow)
     - 0
     - +6.4 (flow)
     - -
     - 0
     - -
     - ``views.rst``
   * - power-1
     - 31329bb
     - working tree: idle and SSB-tracking power
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_scenarios.rst``
   * - wt1
     - 31329bb
     - working tree: whole sign-off, design and record failed
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``release.rst``
   * - rebuild-2
     - f7feb22
     - two clean builds with the views, compared: all equal
     - -
     - -
     - -
     - -
     - -
     - -
     - ``rebuild.rst``
   * - power-2
     - f7feb22
     - clean checkout: idle and SSB-tracking power
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_scenarios.rst``
   * - record-3
     - f7feb22
     - clean checkout: whole sign-off with ``--record``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``release.rst``
   * - release-3
     - 58b7b35
     - clean checkout: release 1.0, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``release.rst``
   * - mutants-4
     - 3825693
     - bench, coverage and mutants after a new reset check
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release.rst``
   * - views-sdc-1
     - c5c9567
     - hand-off SDC that stands alone, checked and compared on the release 1.0 layout
     - +44.5
     - -
     - +6.1
     - -
     - -
     - -
     - ``views_sdc.rst``
   * - eco1-stage
     - 7d23f30
     - release 1.1 ECO stage: six spares rewired, incremental route, 0 router violations
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - ``eco1.rst``
   * - eco1-record
     - 7d23f30
     - working tree: release 1.1, whole sign-off with ``--record``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco1.rst``
   * - eco1-drc-15, -38, -41
     - 7d23f30
     - working tree: release 1.1 DRC on further samples: PASS each
     - -
     - -
     - -
     - -
     - 0 (deck)
     - -
     - ``eco1.rst``
   * - release-4
     - 7d23f30
     - clean checkout: release 1.0 rebuilt, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco1.rst``
   * - eco1-release
     - 7d23f30
     - clean checkout: release 1.1, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco1.rst``
   * - eco2-record
     - 9af89ff
     - checkout with the release 1.2 build copied in: whole sign-off of ``pgd_eco2`` with ``--record``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco2.rst``
   * - eco2-drc-13, -15, -16, -19
     - 9af89ff
     - working tree: release 1.2 DRC on further samples: PASS each
     - -
     - -
     - -
     - -
     - 0 (deck)
     - -
     - ``eco2.rst``
   * - release-5
     - 022c9ae
     - clean checkout: release 1.0 rebuilt, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco2.rst``
   * - eco1-release-2
     - 022c9ae
     - clean checkout: release 1.1 made by its ECO, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco2.rst``
   * - eco2-release
     - 022c9ae
     - clean checkout: release 1.2 made by the ECO, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.5
     - 0
     - +6.1
     - -
     - 0 (deck)
     - -
     - ``eco2.rst``
   * - release-rebuild-1
     - 2213b68
     - clean clone: releases 1.0, 1.1 and 1.2 rebuilt from commit 022c9ae, each equal to its table
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_rebuild.rst``
   * - route-20-1
     - 408c10d
     - global route, stopped at the flow's gate (presetn through the test bypass)
     - -83.3
     - -12,646
     - +8.0
     - 0
     - -
     - -
     - ``release20.rst``
   * - power-3
     - 408c10d
     - routed, one gate for the SSB input: 1.475 mW idle, 6.67 nJ an SSB
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_scenarios.rst``
   * - signoff-20-1
     - 91e1254
     - routed, five input gates; whole sign-off: SIGNOFF FAIL on slack (presetn to its clk synchroniser); power-4: 1.468 mW idle, 6.58 nJ an SSB
     - -88.8
     - -88.8
     - +6.8
     - 0
     - 0
     - 24,005 (sign-off)
     - ``release20.rst``
   * - cts-3, cts-4
     - 91e1254
     - routed with other clusterings of the tree; power only
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_scenarios.rst``
   * - signoff-20-2
     - 82e15ed
     - routed; whole sign-off with ``--record``: SIGNOFF PASS; power-5: 1.466 mW idle, 6.58 nJ an SSB
     - +44.4
     - 0
     - +6.6
     - 0
     - 0
     - 23,978 (sign-off)
     - ``release20.rst``
   * - release-20
     - ba8117c
     - clean checkout: release 2.0 rebuilt from RTL, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.4
     - 0
     - +6.6
     - 0
     - 0
     - 23,978 (sign-off)
     - ``release20.rst``
   * - slew-1, slew-2, slew-3
     - f7ec49f
     - routed with other trees, clock slew along the trees only: 180, 101 and 65 pins over 60 ps at SS
     - +51.7, +47.0, +45.3
     - 0
     - +6.9, +6.7, +7.4
     - -
     - -
     - -
     - ``release20.rst``
   * - release-20b
     - f7ec49f
     - clean checkout with the clock slew check: release 2.0 equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +44.4
     - 0
     - +6.6
     - 0
     - 0
     - 23,978 (sign-off)
     - ``release20.rst``
   * - release-rebuild-2
     - 9b33143
     - clean checkout: release 2.0 rebuilt from commit f7ec49f, equal to ``releases/2.0.sums``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_rebuild.rst``
   * - power-6
     - 82e15ed
     - release 2.0's layout under the SSB period bound: 12.10 nJ a period, 1.466 mW idle and average
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_scenarios.rst``
   * - tree-21-1 to tree-21-4
     - 17502de (flow before it)
     - other driver steps after the tree, judged at global route: up to 73 ps on inner nets, then 80 to 112 ps on the nets above them
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release21.rst``
   * - tree-21-5
     - 17502de (flow before it)
     - routed: 0 clock tree pins over 60 ps at SS (56.0 ps), FF 48.5 ps; flow's final report
     - +49.6
     - 0
     - +4.7
     - 0
     - 0
     - -
     - ``release21.rst``
   * - signoff-21-1, power-7
     - 17502de
     - routed; whole sign-off with ``--record``: SIGNOFF PASS; 1.409 mW idle, 11.85 nJ a period
     - +59.9
     - 0
     - +4.1
     - 0
     - 0
     - 23,937 (sign-off)
     - ``release21.rst``
   * - paths-21-1
     - 17502de
     - worst paths of release 2.1's layout, clock gate enables among them
     - +59.9
     - 0
     - +4.1
     - -
     - -
     - -
     - ``worst_paths.rst``
   * - release-21
     - 4f2baf2
     - clean checkout: release 2.1 rebuilt from RTL, equal to its table, whole sign-off with ``--release``: SIGNOFF PASS
     - +59.9
     - 0
     - +4.1
     - 0
     - 0
     - 23,937 (sign-off)
     - ``release21.rst``
   * - compact-A
     - 9e3f403 (outline changed)
     - global route: release 2.1's floorplan on the compact outline; 4 tree pins at 62 ps
     - +30.5
     - 0
     - +8.0
     - 18 edges
     - -
     - 24,132
     - ``release30_floorplan.rst``
   * - compact-B
     - 9e3f403 (outline, tree sizing)
     - global route: A with the APP read fan-out held to 50% density
     - +27.9
     - 0
     - +8.0
     - 24 edges
     - -
     - 24,177
     - ``release30_floorplan.rst``
   * - compact-C
     - 9e3f403 (outline, tree sizing)
     - global route: B with the decoder column at 29%; routed as compact-C-route
     - +34.8
     - 0
     - +8.0
     - 39 edges
     - 0 (routed)
     - 24,122
     - ``release30_floorplan.rst``
   * - compact-D
     - 9e3f403 (outline, tree sizing)
     - global route: column at 29% without the fan-out density
     - +25.4
     - 0
     - +8.0
     - 37 edges
     - -
     - 24,112
     - ``release30_floorplan.rst``
   * - compact-E
     - 9e3f403 (outline, tree sizing)
     - routed: stacks on the core's bottom edge; flow's final report
     - +49.3
     - 0
     - +7.1
     - 22 edges
     - 24 (M5 power spacing)
     - 24,153
     - ``release30_floorplan.rst``
   * - compact-A2
     - 9e3f403 (outline, tree sizing)
     - routed: release 2.1's floorplan with the tree sized after repair, chosen for release 3.0; flow's final report
     - +54.1
     - 0
     - +5.0
     - 18 edges
     - 0
     - 24,129
     - ``release30_floorplan.rst``
   * - release-rebuild-3
     - b0966d6
     - clean checkout: release 2.1 rebuilt from commit 4f2baf2, equal to ``releases/2.1.sums``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_rebuild.rst``
   * - signoff-30-1
     - 693f5ad
     - routed compact-A2; whole sign-off with ``--record``: SIGNOFF PASS; idle 1.678 mW fails the power scenarios
     - +60.8
     - 0
     - +7.3
     - -
     - 0
     - 23,978 (sign-off)
     - ``release30.rst``
   * - compact-G, power-8
     - 1588996
     - routed: compact-A2's placement, tree built without the constraints' clock-path limit; flow's final report; 1.398 mW idle, 11.84 nJ a period
     - +41.3
     - 0
     - +5.0
     - 19 edges
     - 0
     - 24,218
     - ``release30.rst``
   * - signoff-30-2
     - 1588996
     - routed; whole sign-off of ``pgd_compact`` with ``--record``: SIGNOFF PASS
     - +46.7
     - 0
     - +4.6
     - -
     - 0
     - 24,068 (sign-off)
     - ``release30.rst``
   * - slack-30
     - 1588996
     - layout timer on both extractions beside sign-off, by mode and corner, releases 3.0 and 2.1
     - +46.4 (views RC)
     - 0
     - +4.6 (views RC)
     - -
     - -
     - -
     - ``release30.rst``
   * - paths-30-1
     - 1588996
     - worst paths of release 3.0's layout, clock gate enables among them
     - +46.7
     - 0
     - +4.6
     - -
     - -
     - -
     - ``worst_paths.rst``
   * - release-30
     - a995a07
     - clean checkout: release 3.0 rebuilt from RTL, equal to its table, whole sign-off of ``pgd_compact`` with ``--release``: SIGNOFF PASS
     - +46.7
     - 0
     - +4.6
     - 0
     - 0
     - 24,068 (sign-off)
     - ``release30.rst``
   * - tree-30-limit
     - 9b6df11 (pre-tree hook without its 320 ps line)
     - clock tree only, on release 3.0's placement with the clock-path limit loaded: 660 buffers, 53.8 ps largest slew at a register
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release30.rst``
   * - signoff-21-rebuild
     - 9b6df11 (configuration), release 2.1's rebuild
     - whole sign-off of level ``pgd`` on release 2.1 as ``make release_rebuild RELEASE=2.1`` builds it: SIGNOFF PASS
     - +59.9
     - 0
     - +4.1
     - 0
     - 0
     - 23,937 (sign-off)
     - ``release_rebuild.rst``
   * - period-30-941
     - 1588996 (layout), f7352da (study)
     - release 3.0 routed, timed at its own 941 ps by ``make period_study``
     - +46.7
     - 0
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - period-30-800
     - the same
     - release 3.0 routed, timed at 800 ps: 1,246 failing endpoints
     - -94.3
     - -39,422
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - fast-A
     - 6314348
     - release 3.0's RTL synthesized and laid out at 800 ps, to the views
     - -105.9 placed, +10.3 routed
     - 0 routed
     - +6.9 (flow)
     - 54 edges over at global route, free tracks
     - 0
     - -
     - ``release40.rst``
   * - power-30-800, power-fastA
     - 6314348
     - ``make power_scenarios`` at 800 ps on release 3.0 and fast-A: idle 1.452 and 1.508 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - fast-B
     - 27b971b
     - decoder cut alone: placement -19.6 ps, stopped at global route by the flow's guard (-38.5 ps on the test-mode bypass)
     - -38.5 (global route)
     - -72.7
     - +8.0
     - -
     - -
     - -
     - ``release40.rst``
   * - fast-C
     - f0c703c
     - all three cuts, to the views: 7 failing endpoints placed, +14.3 ps routed
     - -70.2 placed, +14.3 routed
     - 0 routed
     - +5.8 (flow)
     - -
     - 0
     - -
     - ``release40.rst``
   * - fast-function
     - f0c703c
     - sign-off's function checks on ``pgd_fast``: coverage 99.28/98.05, mutants 93.3/95.0
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - signoff-40-1
     - 516657a
     - whole sign-off of ``pgd_fast`` with ``--record``: SIGNOFF PASS
     - +18.1
     - 0
     - +6.3
     - 0
     - 0
     - 24,704 (sign-off)
     - ``release40.rst``
   * - paths-40, slack-40, power-40, apb-40, models-opensta-40
     - 516657a
     - worst paths by class, flow against sign-off, power at 800 ps (idle 1.513 mW), APB placement, the models in OpenSTA
     - +18.1
     - 0
     - +6.3
     - -
     - -
     - -
     - ``release40.rst``
   * - release-rebuild-4
     - 516657a (clean checkout)
     - release 3.0 rebuilt from a995a07, equal to ``releases/3.0.sums``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_rebuild.rst``
   * - signoff-30-rebuild, signoff-21-rebuild-2
     - f181652 (level configuration)
     - whole sign-off of ``pgd_compact`` and ``pgd`` on their rebuilds, each with its own design file and constraints: SIGNOFF PASS
     - +46.7, +59.9
     - 0
     - +4.6, +4.1
     - 0
     - 0
     - -
     - ``release_rebuild.rst``
   * - release-40
     - fa396b0
     - clean checkout: release 4.0 rebuilt from RTL, equal to its table, whole sign-off of ``pgd_fast`` with ``--release``: SIGNOFF PASS (29 checks)
     - +18.1
     - 0
     - +6.3
     - 0
     - 0
     - 24,704 (sign-off)
     - ``release40.rst``
   * - release-40a
     - f84f29d
     - the same in a clean checkout without the locked files beside it: SIGNOFF PASS (28 checks, lock not applicable)
     - +18.1
     - 0
     - +6.3
     - 0
     - 0
     - 24,704 (sign-off)
     - ``release40.rst``
   * - ci-40
     - fa396b0
     - ``.ci/run`` on a clean clone, empty home: 24 of 24 steps, 24 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - ci-40b
     - f73c38f
     - ``.ci/run`` on a clean clone, empty home: 24 of 24 steps, 24 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release40.rst``
   * - base-40
     - 7a69099
     - release 4.0 rebuilt, equal to ``releases/4.0.sums``; the ``rst_n`` synchroniser path timed with the narrowed exception: +64.7 ps
     - +23.8 (flow)
     - 0
     - +7.0 (flow)
     - -
     - 0
     - -
     - ``release41.rst``
   * - layout-41a
     - 6d7c469
     - the SSB correction mend and the narrowed exception, to the views; idle 1.727 mW over the 1.60 mW bound
     - +17.4 (flow)
     - 0
     - +6.7 (flow)
     - -
     - -
     - -
     - ``release41.rst``
   * - tree-41
     - 6d7c469
     - the back end again with 64 registers a leaf given to the tree builder: 533 tree buffers, idle 1.496 mW
     - +17.2 (flow)
     - 0
     - +3.9 (flow)
     - -
     - 0
     - -
     - ``release41.rst``
   * - signoff-41-1, power-41
     - ae95e1a
     - whole sign-off of ``pgd_fast`` with ``--record``: SIGNOFF PASS; power at 800 ps (idle 1.496 mW)
     - +15.7
     - 0
     - +3.8
     - 0
     - 0
     - 24,720 (sign-off)
     - ``release41.rst``
   * - release-41
     - 8652a79 (clean checkout)
     - ``make signoff SIGNOFF_ARGS="--release -v"``: build equal to ``releases/4.1.sums``, SIGNOFF PASS (29 checks), 55 minutes
     - +15.7
     - 0
     - +3.8
     - 0
     - 0
     - 24,720 (sign-off)
     - ``release41.rst``
   * - ci-41a
     - 8652a79
     - ``.ci/run`` on a clean clone, empty home: 24 of 25 steps, the SSB input's gating bench failed (accepted words changed while a first beat waited)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release41.rst``
   * - ci-41
     - e9eaa61
     - ``.ci/run`` on a clean clone, empty home: 25 of 25 steps, 27 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release41.rst``
