Release 2.0 layout and sign-off
===============================

Release 2.0 was synthesised and laid out again from the gated RTL in the
frozen outline, with the macros, pins, floorplan and flow of release 1.0.
Synthesis gave 88,954 cells with 20,174 registers (release 1.0: 88,914), and
placement met the clock with ideal clocks (worst slack 0, 88,741 logic
cells). Each layout pass ran ``make final gds views`` on cores 0 to 3 with
four threads, about ten minutes from the placed design.

route-20-1
----------

The first pass stopped at global route, below the flow's gate of -20 ps:

.. code-block:: text

   grt max worst slack max -83.33 tns max -12646.09
   u_apb.u_clk_side.record_timing[15]$_DFFE_PP_/D   920.74  1004.07  -83.33 (VIOLATED)
   u_apb.u_clk_side.u_status_gate.u_icg/ENA         897.11   979.27  -82.16 (VIOLATED)

The path group was the crossing bound, and the paths started at
``presetn``. The flow leaves ``test_mode`` free so that shift paths get hold
repair, and with it ``presetn`` reaches the clk side's logic through the
reset bypass, a path that sign-off's functional mode (``test_mode`` held at
0) does not have and that the tester holds still in test mode. The status
gate's enable had added logic behind ``restore_take``, which put that path
over the bound. The flow already declared the same for ``rst_n`` into
``pclk``, so ``flow/cts_repair.tcl`` got the matching false path for
``presetn`` into ``clk``. Global route then read +24.2 ps.

route-20-2 and signoff-20-1
---------------------------

The layout of the five input gates (RTL of commit 91e1254) reached the end:
setup +42.2 ps and hold +6.7 ps in the flow's final report. Every own check
passed (lane sites, M7 bands, pin sides, 4.56% SLVT, scan shift of 16
chains, LEF bands, models, hand-off SDC, equivalence of the placed
netlist), and the power run power-4 met the idle bound. The whole sign-off
run (``signoff run signoff/pgd.toml -j 8 --record``, 31 minutes) then
failed on slack alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
   SIGNOFF FAIL pgd (not signed off): 27 passed; failed: slack
   input to register (max)
     -88.8 ps  presetn -> u_apb.u_preset_clk.u_sync.meta$_DFF_P_/D

The false path of route-20-1 named every ``clk`` register, the first stage
of ``presetn``'s own synchroniser among them, which sign-off times in the
functional mode. Unrepaired, that path had picked up small buffers and
missed the crossing bound. The rest of that run passed: mutants 96.7% and
95% (the control survivor is the restore's reload term of the clk side's
status gate, now a planted fault of the lockstep benches), coverage 99.5%
of lines and 98.2% of branches, gate-level runs, DRC, LVS, IR drop 1.01%
and 43.5 mW on the workload. This is the first routed pass of release 2.0
that sign-off judged, and the RTL freeze of release 2.0 is its RTL,
commit 91e1254.

route-20-3 and signoff-20-2
---------------------------

The false path now names the other ``clk`` registers only, and, once global
route showed the status gate's enable at -52 ps in the same way, the
enables of the ``clk`` clock gates too (commit 82e15ed). Global route read
+29.4 ps and the final report setup +33.3 ps and hold +6.6 ps. The own
checks passed again, the power run power-5 gave 1.466 mW idle and
6.58 nJ an SSB, and the whole sign-off run with ``--record`` passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS pgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.044406 hold_slack_ns=0.006591 power_mw=43.487 ir_drop_pct=1.014
   clock_skew_ns=0.044938 port_skew_ns=0.034111 clock_slew_ps=42.724
   lines_percent=99.478 branches_percent=98.241 mutants_percent=96.667 control_mutants_percent=95

Its figures are in ``runs/signoff.csv``. The port registers of ``clk`` now
lie within 34.1 ps of their mean arrival at SS (release 1.2: 10.9 ps),
against sign-off's bar of 47.05 ps (5% of the period). The latest is
``fe_corr_valid``, a free flop that the tree balances against the gated
correction words beside it. The one control mutant that survived is the restore's
reload term of the clk side's status gate, as in signoff-20-1.

release-20
----------

``make signoff SIGNOFF_ARGS="--release -v"`` ran in a clean clone of commit
ba8117c beside the lock, with the layout on cores 0 to 3 (``BACK_CPUS``) and
sign-off on cores 0 to 7, in 40 minutes. It rebuilt release 2.0 from the RTL
to GDS and views, passed every own check and failed each faulty copy as it
must, found the build equal to ``releases/2.0.sums``, and passed the whole
sign-off command with the release bars:

.. code-block:: text

   check_release PASSED: build/back equals releases/2.0.sums, 11 files
   power_scenarios: OPEN ssb_track: one SSB takes 6.5797 nJ above idle, over 6.47 nJ (pending row power_ssb_energy)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-20-2's: setup +44.4 ps, hold +6.6 ps, 43.487 mW,
IR drop 1.014%, port skew 34.1 ps, clock slew 42.7 ps, mutants 96.7% and
95%.

Clock slew along the trees
--------------------------

``make check_clock_slew`` (``signoff/check_clock_slew.tcl``) walks each
clock from its port through the tree's buffers and gates, in each mode and
corner on the routed DEF with the views' SPEF, and reads the slew at every
pin it passes: 21,445 pins, the clock pins of all 20,174 registers and seven
SRAMs among them. Sign-off holds only the register clock pins, at TT (42.7 ps
against 60 ps). On the layout of route-20-3:

.. code-block:: text

   check_clock_slew OPEN: func SS, 151 pins over the 60 ps limit, worst 82.0 ps (pending row clock_slew_tree)
   check_clock_slew passed: func FF, 21445 pins, 25 clock gates, worst 57.0 ps at u_ssb.u_re1.u_gate.u_icg/CLK, limit 60 ps
   check_clock_slew OPEN: shift SS, 151 pins over the 60 ps limit, worst 82.0 ps (pending row clock_slew_tree)
   check_clock_slew passed: shift FF, 21445 pins, 25 clock gates, worst 57.0 ps at u_ssb.u_re1.u_gate.u_icg/CLK, limit 60 ps

The pins over the limit at SS lie on three kinds of net: the long net
(about 165 um) from a BUFx4 to the clock pins of the gates of the RE
buffers and the loop state, up to 82.0 ps; the outputs of the seven SRAM
gates, 72.9 to 74.2 ps, whose 25 fF clock pins rejoin the tree only after it
is built; and seven inner nets of the decoder's gated tree, 60.7 to 77.1 ps.
The tree builder aims its slew at the register clock pins alone, with its
own wire estimates. The same check on release 1.2's layout
(``build/eco2``) found the same 151 pins over the limit, worst 73.5 ps, so
this is not new with the gates; it had not been checked before.

Three trees were tried on the same placement, each in a build folder of
its own and routed to the end, and none met 60 ps at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Pins over 60 ps at SS
     - Worst at SS
     - Worst at FF
     - Setup, hold (flow)
   * - route-20-3
     - the release layout
     - 151
     - 82.0 ps
     - 57.0 ps
     - +33.3, +6.6 ps
   * - slew-1
     - tree aimed at 45 ps at the register pins
     - 180
     - 88.8 ps
     - -
     - +51.7, +6.9 ps
   * - slew-2
     - after the SRAM gates join, each tree driver whose loads exceed 42 ps
       (placement estimate) takes the next size, three rounds (412, 50 and
       4 cells); the SRAM gates up to ICGx8DC
     - 101
     - 74.9 ps
     - -
     - +47.0, +6.7 ps
   * - slew-3
     - tree cells at most 45 um apart in place of 90 um
     - 65
     - 76.9 ps
     - 57.5 ps
     - +45.3, +7.4 ps

slew-1's aim acts on the register pins, and the builder then used longer
inner nets. slew-2 sped the inner nets up, but each larger leaf buffer
loaded the net above it more, so three rounds did not converge. slew-3's
shorter spans took most of the inner nets under the limit, and what is left
is the clock pins of the SRAM gates, fed from a net above the nearest leaf
buffer that can lie far from the macro's pin, and the SRAM gates' outputs.
Combining shorter spans with a buffer of its own near each SRAM gate is the
next step; it was not run, and every tree change costs clock power that
the SSB target can ill afford. The miss stands in ``signoff/pending`` (key
``clock_slew_tree``), which the check reads: a case over the limit is
printed as open while the row is there, and the row must go once every case
passes. ``make check_clock_slew_fails`` runs func at SS with a limit of
30 ps and passes only if the check fails there, and without the row the
check fails at 60 ps too.

release-20b
-----------

The clock slew check joined ``make signoff`` after release-20, so the
release run was repeated in a clean clone of commit f7ec49f, in the same way
(52 minutes, with the tree experiments running beside it on other cores).
It rebuilt the same files, again equal to ``releases/2.0.sums``, printed the
two open items as open, and passed:

.. code-block:: text

   power_scenarios: OPEN ssb_track: one SSB takes 6.5797 nJ above idle, over 6.47 nJ (pending row power_ssb_energy)
   check_clock_slew OPEN: func SS, 151 pins over the 60 ps limit, worst 82.0 ps (pending row clock_slew_tree)
   check_clock_slew passed: func FF, 21445 pins, 25 clock gates, worst 57.0 ps at u_ssb.u_re1.u_gate.u_icg/CLK, limit 60 ps
   check_clock_slew FAILED: func SS, 19846 pins over the 30 ps limit, worst 82.0 ps
   check_release PASSED: build/back equals releases/2.0.sums, 11 files
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The line with the 30 ps limit is ``make check_clock_slew_fails``, which must
fail. CI's ``.ci/run`` passed its 15 steps on clean clones of ba8117c (16
minutes) and f7ec49f (17 minutes).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eco2-release)
     - route-20-2 (signoff-20-1)
     - route-20-3 (signoff-20-2)
   * - Setup at SS
     - +44.5 ps
     - -88.8 ps
     - +44.4 ps
   * - Hold at FF
     - +6.1 ps
     - +6.8 ps
     - +6.6 ps
   * - Workload power
     - 44.4 mW
     - 43.5 mW
     - 43.5 mW
   * - Idle power (TT, typical SRAM views)
     - 2.857 mW
     - 1.468 mW
     - 1.466 mW
   * - One SSB above idle
     - 6.43 nJ (6.47 nJ in power-2)
     - 6.58 nJ
     - 6.58 nJ

Not run
-------

The tree experiments cts-3 and cts-4 (``runs/power_scenarios.rst``) were not
routed through sign-off. The layout of route-20-1 was not finished.
