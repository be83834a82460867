Power of an idle block and of SSB tracking
==========================================

The top's power budget needs two figures that sign-off does not give: the
block at rest, with both engines configured and their clock gates closed, and
the block tracking the serving cell's SSBs with no paging job. Both come from
gate-level simulation of the routed netlist, so the clock tree, the clock
gates and the flops' clock pins carry the activity that the layout really
has.

power-1
-------

The netlist is ``build/back/final/pgd_top.v`` with the SPEF of the same
build (MD5 ``d8005c554f632e31`` and ``41df84d1a1a1d93b``). It is the working
tree's build of commit a5c182a plus the spare cells and flow changes that
were then uncommitted (501 spare cells, inputs tied low). They were committed
after the run as 1f9b283, cde4314 and 31329bb. Whether a clean checkout of
31329bb rebuilds the same netlist was not checked. The netlist holds 99,361
cells and the seven SRAMs.

The command, from the repository root on cores 0 to 3::

    taskset -c 0-3 make -f Makefile power_scenarios POWER_BUILD=build/pw

It runs the bench tests ``idle`` and ``ssb_track`` on the netlist in the
simulator (``tools/power_sim.sh``, zero delay, the LVT and SLVT cells on the
kit's RVT models), each dumping the cell pins over its window alone. In
power-1 the bench itself wrote the dump; sign-off's design check rejects a
bench that writes files, so the dump moved into ``tests/power/pgd_power_dump.sv``,
which the power runs compile beside the bench, before power-2. Then
the layout tool reads both dumps with ``flow/power_scenarios.tcl`` at the
typical corner (TT, 0.7 V, 25 C, NLDM) with the routed SPEF and the
functional SDC, and reports power by group. The two simulations took 6 s
and 27 s, and the whole target 49 s.

====================== ======================================================
Scenario               Window
====================== ======================================================
idle                   20,000 ``clk`` cycles (18,820 ns), both engines
                       configured, ``fe_corr_ready`` high, no traffic, both
                       clocks running
ssb_track              16 SSBs of the serving index (N_ID 302, index 2), one
                       every 4,000 cycles (60,224 ns), after four SSBs back to
                       back that let the loops settle; each record is checked
                       against the drifting true offset
====================== ======================================================

Both runs ended with ``BENCH PASS``. The dump gave an activity to each of
the 423,493 pins that the analysis counts, and it took 422,148 of the
423,542 cell pins from the dumps (99.67%). The other 1,394 are pins of the ungated clock tree,
which it takes at the clock's own rate, as the dump has them. The clock gates
in the windows, in output edges a ``clk`` cycle:

.. code-block:: text

   == idle
   gate u_pager.*  (7 gates)                0.0000 edges a cycle (vcd)
   gate u_ssb.u_estimator_gate.u_icg        0.0000 edges a cycle (vcd)
   gate u_ssb.u_loop.u_gate.u_icg           0.0000 edges a cycle (vcd)
   gate u_ssb.u_re0.u_gate.u_icg            0.0000 edges a cycle (vcd)
   gate u_ssb.u_re1.u_gate.u_icg            0.0000 edges a cycle (vcd)
   == ssb_track
   gate u_pager.*  (7 gates)                0.0000 edges a cycle (vcd)
   gate u_ssb.u_estimator_gate.u_icg        0.2625 edges a cycle (vcd)
   gate u_ssb.u_loop.u_gate.u_icg           0.0050 edges a cycle (vcd)
   gate u_ssb.u_re0.u_gate.u_icg            0.1205 edges a cycle (vcd)
   gate u_ssb.u_re1.u_gate.u_icg            0.1205 edges a cycle (vcd)

Results
-------

Power in mW by group. "SSB tracking, window" is the simulated rate of one SSB
every 3.764 us. For one SSB every 20 ms we take the energy of one SSB above
the idle power (6.53 nJ, from the window) and spread it over 20 ms on top of
the idle power. The SRAM figures come from the kit's typical-only views of
the macros, so the macro group and every total are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Idle
     - SSB tracking, window
     - SSB tracking, one SSB every 20 ms
   * - Clock
     - 0.642
     - 0.891
     - 0.642
   * - Sequential
     - 1.215
     - 2.046
     - 1.215
   * - Combinational
     - 0.098
     - 0.397
     - 0.098
   * - Macro (SRAMs, estimate)
     - 0.902
     - 1.259
     - 0.902
   * - Total
     - 2.858
     - 4.592
     - 2.858

At 20 ms an SSB adds 0.33 uW, so SSB tracking costs no more than the idle
block to three places. The idle figure is 1.087 mW of leakage, of which
0.902 mW is the SRAM views' flat 0.129 mW a macro, 1.344 mW of internal power
and 0.427 mW of clock net switching. Most of the internal power (1.150 mW) is
in the clock pins of the registers that no gate stops: 861 on ``clk`` (563 in
the SSB engine, of which 305 in its input, 175 on the APB's ``clk`` side and
123 job and check registers of the pager) and 420 on ``pclk``. Of the 6.53 nJ
of one SSB, 3.13 nJ is in the registers, 1.34 nJ in the SRAMs, 1.12 nJ in the
logic and 0.93 nJ in the clock tree.

The figures hold the SRAMs' own Liberty power only. The 1.5 mW a large SRAM
and 0.3 mW for the 64x28 that the IR-drop limit assumes (9.3 mW for the
seven) are not in them.

power-2
-------

power-2 is the same target in the release run's checkout (commit f7feb22,
run release-3), as a prerequisite of ``make signoff``, with two changes: the
dump module outside the bench, and the views' SPEF in place of the router's
own extraction, since the views' SPEF equals sign-off's (``runs/views.rst``).
Both simulations passed, 99.67% of the cell pins took their activity from the
dumps again, every clock gate was closed in ``idle`` and only the four SSB
gates opened in ``ssb_track``, and both bad inputs failed as intended.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Idle
     - SSB tracking, window
     - SSB tracking, one SSB every 20 ms
   * - Clock
     - 0.631
     - 0.872
     - 0.631
   * - Sequential
     - 1.213
     - 2.042
     - 1.214
   * - Combinational
     - 0.098
     - 0.392
     - 0.098
   * - Macro (SRAMs, estimate)
     - 0.902
     - 1.259
     - 0.902
   * - Total
     - 2.845
     - 4.565
     - 2.845

One SSB costs 6.47 nJ above idle. The smaller capacitance of sign-off's
extraction took 0.013 mW off the idle clock power and 0.027 mW off the
tracking window. The integration notes give these figures.


release12-power
---------------

Release 2.0's bound was first run on release 1.2's routed netlist and SPEF,
as rebuilt from commit 022c9ae by run release-rebuild-1
(``make power_bound_fails``), with release 1.2's testbench, which adds the
``reset_corr`` run and the release 1.1 and 1.2 register checks. It failed as
it must:

.. code-block:: text

   idle power 2.8567 mW, bound 1.60 mW
   Total          burst energy 6.4294 nJ, average 2.8570 mW
   power_scenarios: FAIL idle: 2.8567 mW is over the bound of 1.60 mW

Under this bench release 1.2 draws 2.857 mW idle (power-2 gave 2.845 mW for
release 1.0 under release 1.0's bench) and 6.43 nJ an SSB.

power-3
-------

The first routed pass of release 2.0 (commit 408c10d's RTL before the SSB
input was split, with one gate for all 305 input registers), on cores 0 to 3:

.. code-block:: text

   clocked: u_apb        69 of    595 register clock pins
   clocked: u_pager       0 of  15032 register clock pins
   clocked: u_ssb         5 of   4554 register clock pins
   Total          burst energy 6.6734 nJ, average 1.4751 mW
   idle power 1.4747 mW, bound 1.60 mW
   power_scenarios: FAIL ssb_track: one SSB takes 6.6734 nJ above idle, over 6.47 nJ

Every gate was closed in ``idle``. The idle bound was met, but each SSB cost
0.24 nJ more than in release 1.2. Power by instance group showed why: the
input's gate stayed open from the first beat until the writer was still, 909
cycles an SSB, and its 305 registers took 0.27 nJ there, which release 1.2
had paid in its idle figure. The input was then split into five gates
(doc/plan_clocking.rst, "Clock gating").

power-4
-------

The layout of commit 91e1254 (the five input gates), the candidate for
release 2.0:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2 idle
     - Release 2.0 idle
     - Release 2.0, one SSB every 20 ms
   * - Clock
     - 0.631
     - 0.353
     - 0.353
   * - Sequential
     - 1.225
     - 0.125
     - 0.125
   * - Combinational
     - 0.098
     - 0.088
     - 0.089
   * - Macro (SRAMs, estimate)
     - 0.902
     - 0.902
     - 0.902
   * - Total
     - 2.857
     - 1.468
     - 1.468

.. code-block:: text

   Clock          burst energy 1.0225 nJ, average 0.3527 mW
   Sequential     burst energy 3.1315 nJ, average 0.1246 mW
   Combinational  burst energy 1.0813 nJ, average 0.0885 mW
   Macro          burst energy 1.3430 nJ, average 0.9024 mW
   Total          burst energy 6.5782 nJ, average 1.4682 mW
   idle power 1.4679 mW, bound 1.60 mW
   power_scenarios: FAIL ssb_track: one SSB takes 6.5782 nJ above idle, over 6.47 nJ

Idle power fell by 49%, and 74 registers stay clocked (37 on each clock).
What remains is the SRAM views' leakage (0.902 mW), the tree from the root to
the 25 gates and the free registers' leaves (0.35 mW, 45 ``clk`` and 19
``pclk`` buffers above the gates), the leakage of the cells (0.185 mW) and the
free registers' clock pins (0.056 mW). One SSB still costs 0.11 nJ more above idle than
release 1.2's 6.47 nJ. Of the clock tree's 1.02 nJ an SSB, 0.93 nJ is the
estimator's subtree (94 buffers under ``u_ssb.u_estimator_gate``), which
release 1.2 had too, and 0.09 nJ the subtrees and gates of the input. The
input's registers add about 0.06 nJ, because release 1.2 clocked them in
every cycle and so counted them in its idle figure rather than in the SSB.

Tree experiments
----------------

Two runs rebuilt the tree of the power-4 placement with other clustering of
the registers, to take energy out of the estimator's subtree, in their own
build folders (``build/back_cts3``, ``build/back_cts4``), on cores 8 to 11.

.. list-table::
   :header-rows: 1

   * - Run
     - Clustering
     - Idle (mW)
     - One SSB (nJ)
     - Clock tree in an SSB (nJ)
   * - power-4
     - the tree builder's own
     - 1.468
     - 6.578
     - 1.023
   * - cts-3
     - up to 64 registers in 60 um a leaf buffer
     - 1.501
     - 6.630
     - 1.086
   * - cts-4
     - up to 24 registers in 30 um a leaf buffer
     - 1.463
     - 6.625
     - 1.078

Larger clusters lengthened the leaf wires, and smaller ones added buffers
and levels, so both cost more in an SSB than the tree builder's own
clustering. The power-4 layout stays. With the single input gate, the
finer gates and these two trees, four layouts have missed 6.47 nJ an SSB,
and the best is power-4's 6.58 nJ. The miss was listed in ``signoff/pending``
(key ``power_ssb_energy``), which the power check reads: a listed miss is
printed as open, and a listed bound that is met fails the check. The bound
was later replaced by the energy of the whole period (power-6).

power-5
-------

The layout of commit 82e15ed, which differs from power-4's only in the
flow's false path from ``presetn`` (``runs/release20.rst``), is the one that
signoff-20-2 signed off and ``releases/2.0.sums`` holds. Its power run gave
1.466 mW idle and 6.58 nJ an SSB:

.. code-block:: text

   Total          burst energy 6.5797 nJ, average 1.4664 mW
   idle power 1.4660 mW, bound 1.60 mW
   power_scenarios: OPEN ssb_track: one SSB takes 6.5797 nJ above idle, over 6.47 nJ (pending row power_ssb_energy)

Registers clocked in ``idle``, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Release 1.2 (power-2)
     - Release 2.0 (power-5)
   * - ``u_apb``
     - 595
     - 595
     - 69
   * - ``u_pager``
     - 15,032
     - 123
     - 0
   * - ``u_ssb``
     - 4,554
     - 563
     - 5

The 69 of ``u_apb`` are the 32 free flops of the clk side and the 37 of the
register file; the five of ``u_ssb`` are the engine's single control flops.

power-6
-------

The bound of 6.47 nJ above idle charged release 2.0 for the SSB input's 305
registers, which release 1.2 clocked in every cycle and so counted in its idle
power, while release 2.0 clocks them only during an SSB. The specification
now bounds the energy of one SSB period of ``ssb_track`` (4,000 ``clk``
cycles, idle power included) at release 1.2's 17.182 nJ and the average at one
SSB every 20 ms at 1.60 mW, and keeps the idle bound of 1.60 mW. The period
energy is the tracking window's total power times the bench's SSB spacing,
and the check fails when the bench reports a spacing other than 4,000 cycles.
The energy above idle is still printed, without a bound. The pending key
``power_ssb_energy`` now stands for the period energy, and ``power_average``
is a new key.

The layout is release 2.0's, commit 82e15ed, as in power-5. The netlist and
the SPEF equal ``releases/2.0.sums``. The command, on cores 8 to 10::

    taskset -c 8-10 make power_scenarios power_scenarios_fails POWER_BUILD=build/pw_period TOOL_THREADS=3

Its first call ran both simulations (both ``BENCH PASS``) and failed because
``signoff/pending`` still listed ``power_ssb_energy`` while the new bound was
met. With the row removed the same command passed, with the dumps of the
first call:

.. code-block:: text

   annotated: 425174 of 425397 cell pins used from the dump (99.95%), 223 at the clock's rate, 0 without activity
   period energy 12.0978 nJ over 4000 cycles, bound 17.182 nJ
   Total          burst energy 6.5797 nJ, average 1.4664 mW
   average 1.4664 mW at one SSB every 20 ms, bound 1.60 mW
   idle power 1.4660 mW, bound 1.60 mW
   power_scenarios: done

Release 1.2's figures over the same period come from release12-power. Its
period energy is computed from the idle power and the energy above idle
(2.8567 mW x 3.764 us + 6.4294 nJ), since that run predates the period line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release12-power)
     - Release 2.0 (power-6)
     - Bound
   * - Idle power (mW)
     - 2.8567
     - 1.4660
     - 1.60
   * - One SSB period of 4,000 cycles (nJ)
     - 17.1820
     - 12.0978
     - 17.182
   * - Average at one SSB every 20 ms (mW)
     - 2.8570
     - 1.4664
     - 1.60
   * - One SSB above idle (nJ)
     - 6.4294
     - 6.5797
     - none

Release 2.0 takes 30% less energy a period than release 1.2, because its idle
power is about half. The bound is release 1.2's own figure to the picojoule.
A first run of this section used a bound rounded down to 17.18 nJ,
which release 1.2 itself would have missed by 0.002 nJ. The bound was set to
17.182 nJ and the command run again, which gave the lines here. The register
dumps were reused, and the open copy below was simulated again.

``power_scenarios_fails`` has two new cases. A copy of the bench log that
reports a spacing of 2,000 cycles fails:

.. code-block:: text

   power_scenarios: FAIL ssb_track: SSBs came every 2000 cycles, but the period bound holds for 4000

The other is a copy of the routed netlist with the enable of every register
clock gate tied high (``tests/power/open_clock_gates.py``), simulated in both
runs under the same bench and read with the real SPEF. The seven gates that
clock the SRAMs keep their enables, because the bench counts every macro clock
edge without an access as an error. A first copy with all 25 gates tied ended
with ``BENCH FAIL: 20498 errors`` in ``idle`` (``7 macro clock edges with
ce_in low``, once a cycle). With the 18 register gates tied both runs passed,
and the check failed on all three bounds, beside the open-gate lines for each
of the 18 gates:

.. code-block:: text

   clocked: u_pager   15028 of  15032 register clock pins
   power_scenarios: FAIL idle: 33.3609 mW is over the bound of 1.60 mW
   power_scenarios: FAIL ssb_track: one SSB period takes 130.8011 nJ, over the bound of 17.182 nJ
   power_scenarios: FAIL ssb_track: 33.3611 mW at one SSB every 20 ms is over the bound of 1.60 mW

Its energy above idle is 5.23 nJ an SSB, under the old 6.47 nJ, so the old
SSB bound alone would not have caught a netlist that gates no register. With the real
windows (20,000 idle cycles, 16 SSBs) the copy gave 130.6840 nJ a period, but
its tracking dump reached 0.5 GB and ``power_scenarios_fails`` took 4 min 43 s
and, on a repeat, 5 min 17 s. The copy now runs 4,000 idle cycles and 4 SSBs
at the same spacing, and the whole command took 3 min 4 s, of which 2 min 42 s
was ``power_scenarios_fails`` (by the files' times, 56 s for the two
simulations of the copy and 35 s for its check).

``power_bound_fails`` was not run, because release 1.2's rebuild
(``build/release-1.2/src/build/eco2``) is not in this build tree.

power-7
-------

Release 2.1's layout (the build of commit 17502de, signed off in
signoff-21-1, ``releases/2.1.sums``), by the default ``make power_scenarios``
in the main build, with the bounds of power-6:

.. code-block:: text

   period energy 11.8503 nJ over 4000 cycles, bound 17.182 nJ
   Total          burst energy 6.5458 nJ, average 1.4096 mW
   average 1.4096 mW at one SSB every 20 ms, bound 1.60 mW
   idle power 1.4093 mW, bound 1.60 mW
   power_scenarios: done

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (power-6)
     - Release 2.1 (power-7)
   * - Idle power (mW)
     - 1.4660
     - 1.4093
   * - Clock group in idle (mW)
     - 0.3521
     - 0.2958
   * - One SSB period of 4,000 cycles (nJ)
     - 12.0978
     - 11.8503
   * - Average at one SSB every 20 ms (mW)
     - 1.4664
     - 1.4096
   * - One SSB above idle (nJ)
     - 6.5797
     - 6.5458

The new clock tree has fewer buffers above the gates (38 on ``clk`` and 13
on ``pclk``, against 45 and 19), which took 0.056 mW off the clock in idle
(``runs/release21.rst``). ``power_scenarios_fails`` passed on the same
build, with the open copy of this netlist failing all three bounds.

power-8
-------

Release 3.0's layout (the build of commit 1588996, signed off in
signoff-30-2, ``releases/3.0.sums``), by the default ``make power_scenarios``
in the main build, with the same bounds:

.. code-block:: text

   period energy 11.8365 nJ over 4000 cycles, bound 17.182 nJ
   average 1.3983 mW at one SSB every 20 ms, bound 1.60 mW
   idle power 1.3980 mW, bound 1.60 mW
   power_scenarios: done

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (power-7)
     - Release 3.0 (power-8)
   * - Idle power (mW)
     - 1.4093
     - 1.3980
   * - Clock group in idle (mW)
     - 0.2958
     - 0.2998
   * - One SSB period of 4,000 cycles (nJ)
     - 11.8503
     - 11.8365
   * - Average at one SSB every 20 ms (mW)
     - 1.4096
     - 1.3983
   * - One SSB above idle (nJ)
     - 6.5458
     - 6.5746

The same target on compact-A2, whose tree builder read the constraints'
clock-path limit, gave 1.6779 mW idle and 13.0125 nJ a period and failed the
idle and average bounds; its clock group drew 0.5596 mW in idle (run record
"Release 3.0 layout and sign-off"). ``power_scenarios_fails`` passed on the
build of release 3.0.

The check
---------

``flow/power_scenarios.tcl`` fails when less than 95% of the cell pins take
their activity from the dump, when a clock gate's output has no activity of
its own from the dump, when a pager gate opens in either scenario or any gate
opens in ``idle``, and when an SSB gate never opens in ``ssb_track``.
The bounds are those of power-6. ``make power_scenarios_fails`` gives it bad
inputs and passes only if each fails for the right reason. The first two were:

.. code-block:: text

   idle=ssb_track.vcd   power_scenarios: FAIL idle: clock gate u_ssb.u_estimator_gate.u_icg is open
                        (and the loop, re0 and re1 gates)
   idle=ports.vcd       annotated: 0 of 423542 cell pins used from the dump (0.00%), ...
                        power_scenarios: FAIL idle: only 0.00% of the pins annotated

``ports.vcd`` is the idle dump with its cell scopes renamed, so that only the
367 ports of ``pgd_top`` match. Both failed as intended, in 26 s. The
target now also gives it a pending list with a row for the idle bound, which
is met, and the two cases of power-6.

On dumps of the same runs OpenSTA 3.1.0 gave totals within 0.1% of these, but it
carries no activity through the SRAM macros, which left their read data and
2,397 pins without activity. A count of the read-data toggles in the
tracking dump (186,700 on 220 nets of 2.6 fF on average) gives 0.0016 mW of
switching, which is what the layout tool reports for the macros.

Not run or not checked
----------------------

- Only the typical corner. Leakage at a hot corner will be many times the
  25 C figure.
- The simulation has zero delay, so glitches in the logic are not counted
  and the combinational figures are low.
- No paging job ran, so the decoder's power is not measured here.
- The scaling to 20 ms assumes that the block between SSBs draws the idle
  power and that an SSB costs the same at any spacing. A run at a realistic
  spacing was not made.
- The static IR drop was not recomputed with these activities.
- The new tests are not in sign-off's list of bench runs. On the RTL both
  passed in the simulator and in Verilator (``+power_cycles=2000
  +power_bursts=2`` and the defaults), and the ten existing tests still pass
  in both (run power-1; after the dump moved out of the bench, sign-off's
  design check passed on the bench and the two tests ran again in power-2).
