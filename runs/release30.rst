Release 3.0 layout and sign-off
===============================

Release 3.0 is release 2.1's RTL in the compact outline, with release 2.1's
floorplan scaled to it (run record "Release 3.0 floorplans on the compact
outline", floorplan A2). Its placement is that of compact-A2, byte for byte.
Two trees were built on it and both routed clean. Only the second held the
idle power bound, and it is release 3.0.

The tree builder and idle power
-------------------------------

In compact-A2 the tree builder read the constraints with their clock-path
limit of 60 ps, as every other stage of the flow now does. The builder then made 660 buffers for ``clk`` and 42 for ``pclk``,
where it made 551 and 52 in compact-G with the clock paths at the libraries'
320 ps, and it chose BUFx12 for 137 of its buffers (34 in release 2.1). The
later sizing step had almost nothing left to do, but the tree above the
clock gates, which runs in idle, was larger. Sign-off passed on compact-A2
(signoff-30-1), and ``make power_scenarios`` failed it:

.. code-block:: text

   idle power 1.6779 mW, bound 1.60 mW
   power_scenarios: FAIL idle: 1.6779 mW is over the bound of 1.60 mW
   power_scenarios: FAIL ssb_track: 1.6782 mW at one SSB every 20 ms is over the bound of 1.60 mW

The clock group's internal power in idle was 383 uW against 154 uW in
release 2.1. The builder aims at its own ``-max_slew`` of 60 ps in any case,
so ``flow/cts.tcl`` now sets the clock paths to 320 ps before the tree is
built, and ``flow/cts_repair.tcl`` reads the constraints again once it is
built, ahead of the sizing step and the repair. Every later step, the
repairs after the tree and after the global route among them, holds the
60 ps limit. compact-G is that flow on compact-A2's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree buffers (``clk``, ``pclk``)
     - Drivers made larger, nets split
     - Flow's slack, global route (ps)
     - Flow's slack, final (ps)
     - Idle (mW)
     - SSB period (nJ)
     - Sign-off
   * - compact-A2
     - 660, 42
     - 3, 0
     - +30.0, +8.0
     - +54.1, +4.95
     - 1.678
     - 13.01
     - signoff-30-1: PASS, +60.8 / +7.3 ps, 43.95 mW
   * - compact-G (release 3.0)
     - 551, 52
     - 200, 10
     - +31.1, +5.2
     - +41.3, +4.97
     - 1.398
     - 11.84
     - signoff-30-2: PASS, +46.7 / +4.6 ps, 43.53 mW

Slack is setup at SS and hold at FF in ``func``. The idle and period
figures of compact-G come from ``make power_scenarios`` on its routed
netlist (run power-8).

Sign-off of release 3.0
-----------------------

The build of commit 1588996 ran every own check with its faulty copy (``make
signoff`` without the command), and the whole sign-off run of level
``pgd_compact`` with ``--record`` (signoff-30-2) passed:

.. code-block:: text

   PASS  ir           drop/VDD 1.0376 % (at most 2), 7.26 mV at u_ssb.u_loop.u_macro
   PASS  mutants      96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20
   figures: ... die_area_um2=38229 core_area_um2=37366 cell_area_um2=15250 wire_length_um=7.0607e+05
            power_mw=43.528 setup_slack_ns=0.04667 hold_slack_ns=0.004599 ...
   SIGNOFF PASS pgd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (signoff-21-1)
     - Release 3.0 (signoff-30-2)
   * - Die, core (um2)
     - 47,953, 46,986
     - 38,229, 37,366
   * - Placed cells, cell area (um2)
     - 99,883, 15,119
     - 99,729, 15,250
   * - Wire length (um)
     - 692,421
     - 706,073
   * - Setup at SS, hold at FF (ps)
     - +59.9, +4.1
     - +46.7, +4.6
   * - Shift setup at SS (ns)
     - +3.25
     - +3.88
   * - Clock slew at register pins, TT (ps)
     - 42.1
     - 42.1
   * - Port-register skew (ps)
     - 13.8
     - 18.8
   * - Workload power (mW)
     - 43.43
     - 43.53
   * - Static IR drop, VDD
     - 1.01% (7.09 mV)
     - 1.04% (7.26 mV)

The project's checks on the same build: ``make check_clock_slew`` passed in
both modes with 21,471 pins, worst 56.5 ps at SS and 41.2 ps at FF;
``make power_scenarios`` (power-8) gave 1.398 mW idle, 11.84 nJ a period and
1.398 mW on average at one SSB every 20 ms; ``make check_routed`` found the
lane registers within 0.27 um of their sites, 1,290 of the 3,854 M7 tracks
free in the ten bands and 4.0% SLVT cells; the models, the hand-off SDC, the
LEF's bands, scan shift and the equivalence of the placed netlist passed,
each check also failing on its faulty copy. The wire length grew by 2%
although the die shrank by 20%, because most of it is local wiring between
the lanes, the QSN and the memory slices, which the outline does not change.

Release run
-----------

Run release-30 is ``make signoff SIGNOFF_ARGS="--release -v"`` in a clean
clone of commit a995a07, its ``build`` a link into ``/var/cache``. It rebuilt
release 3.0 from the RTL, ran every own check with its faulty copy, found the
eleven hand-off files equal to ``releases/3.0.sums`` and ran the sign-off
command with the release bars, in 45 minutes (17:27 to 18:12):

.. code-block:: text

   check_release PASSED: build/back equals releases/3.0.sums, 11 files
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-30-2's (setup +46.7 ps, hold +4.6 ps, 43.53 mW).

Flow and sign-off slack
-----------------------

``make slack_compare`` times the routed database in the layout timer at each
mode and corner, once on the router's own extraction (``6_final.spef``) and
once on the views' SPEF, which is extracted as sign-off extracts, and sets
both beside sign-off's figures. The table gives release 3.0 (signoff-30-2)
and, for comparison, release 2.1 (its rebuild release-rebuild-3 beside
signoff-21-1). All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - 3.0 flow RC
     - 3.0 views RC
     - 3.0 sign-off
     - 2.1 flow RC
     - 2.1 views RC
     - 2.1 sign-off
   * - func SS setup
     - +41.25
     - +46.38
     - +46.67
     - +49.57
     - +59.76
     - +59.89
   * - func SS hold
     - +16.29
     - +15.07
     - +14.75
     - +15.12
     - +15.68
     - +15.68
   * - func FF setup
     - +226.74
     - +226.94
     - +226.97
     - +223.05
     - +223.22
     - +223.57
   * - func FF hold
     - +4.97
     - +4.61
     - +4.60
     - +2.94
     - +3.99
     - +4.12
   * - shift SS setup
     - +3,859.30
     - +3,877.31
     - +3,877.62
     - +3,221.69
     - +3,249.72
     - +3,249.38
   * - shift FF hold
     - +4.97
     - +4.61
     - +4.60
     - +2.94
     - +3.99
     - +4.12

Shift hold at SS and shift setup at FF follow func's figures and are left
out. Release 2.1's layout figures come from its rebuild, whose files equal
``releases/2.1.sums``, so they are those of the layout that signoff-21-1
signed off.

On the same parasitics the layout timer and sign-off agree within 0.4 ps
in every mode and corner, so the timers are not where the figures part. The
extraction is. The router's own gives more capacitance than sign-off's, so
on it setup at SS reads 5 ps (3.0) to 10 ps (2.1) worse, and shift setup,
with its long scan-enable wires, 18 to 28 ps worse. Hold at FF reads within
1.2 ps of sign-off either way. The larger difference is between the stage
where hold is repaired and the routed result. The flow repairs hold after the
global route, on that route's estimate, to its margin of 8 ps. In release 2.1
the routed block then read +2.9 ps on the router's extraction and +4.1 ps at
sign-off. In release 3.0 the tree sizing after that repair took hold at the
global route to +5.2 ps, and the routed block read +5.0 ps and +4.6 ps at
sign-off. The +8.0 ps that the flow reported for release 2.1 was this global
route figure, not a routed one.

``flow/slack_table.py`` stops when a case file holds no slack line or
sign-off's report lacks a figure; it was seen to stop on an empty case file
(``slack_table: ... holds no slack line``).

The flow's margins stay as they are. The setup margin of 5 ps covers the
router's pessimism at SS with room, since sign-off reads 5 to 10 ps more
slack than the flow's final report. The hold margin of 8 ps at the global
route left +4.1 ps and +4.6 ps at sign-off in the two releases, so it
absorbs the 3 to 4 ps that detailed routing and the tree sizing cost. A
larger margin would add hold cells, most of them on scan hops, and the hold
target is met with the present one. The shift figures need no margin, since
the shift period is 10 ns.

Why the builder grows the tree
------------------------------

Run tree-30-limit repeated the tree step of compact-A2 on release 3.0's
placement with the clock-path limit loaded (the pre-tree hook without its
320 ps line) and stopped after the tree. The builder's own summary of the
``clk`` tree, against release 3.0's:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Buffers
     - Latency at SS (ps)
     - Largest slew at a register (ps)
   * - limit loaded (tree-30-limit)
     - 660
     - 326.1 to 335.9
     - 53.8
   * - limit at 320 ps (release 3.0)
     - 551
     - 292.1 to 303.8
     - 60.1

With the limit in the constraints, the builder holds the register pins to it
as a limit and keeps a margin of about a tenth under it, so it builds to
54 ps where ``-max_slew`` alone makes it aim at 60 ps. The extra level and
the stronger leaves run in idle above the gates. The sizing step after the
tree then takes the few pins that routing pushes over 58 ps.

Not done
--------

compact-A2 and compact-G share one placement, so the effect of the tree on
placement is not measured.
