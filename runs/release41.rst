Release 4.1: the correction of a waiting first beat, and the rst_n exception
============================================================================

Release 4.1 is release 4.0 with two changes, laid out again from synthesis in
release 4.0's footprint: the SSB engine takes an SSB's correction at its
first beat's handshake at the pins, and the flow keeps the setup bound of the
``rst_n`` synchroniser's first stage on ``pclk``. One tree setting was added
after the first layout idled over its bound.

The correction of a waiting first beat
--------------------------------------

The writer used to put the engine's accepted correction into word 240 when
it took an SSB's first beat out of the pin or skid register. When both buffer
halves are full the first beat waits in the skid buffer, and a record that
the front end accepted during the wait became the correction of an SSB that
the front end had made with the earlier one. Every release up to 4.0 has
this fault. The pin and skid registers now carry a 64-bit copy of the
correction each, taken at the first beat's handshake at the pins and behind
clock gates that open only for a first beat, and word 240 is written from
the copy that travels with the beat.

The wait case of the SSB engine's unit bench (``tests/unit/ssb/tb_ssb_wait.sv``,
vectors ``tests/cases/ssb_wait.memh`` from the model) sends eight SSBs of
cell 731 at +15 samples and -1,360 Hz back to back with ``fe_corr_ready``
low, accepts the waiting record once, 15 cycles into the stall of the eighth
first beat, and compares every record with the model. On release 4.0's RTL
(commit ``7a69099``) it failed, and on the mended RTL it passes:

.. code-block:: text

   SSB 8: first beat at the pins at cycle 3425, in the skid buffer until the writer took it at cycle 3470
   accepted at cycle 3442: 000f5b8c fff48384 0 (15.358 samples, -1346.0 Hz), record 5
   release 4.0:  record mismatch, SSB 8 at cycle 4733: 001190ac fff2fe25 0 (17.565 samples, -1524.3 Hz),
                 model 000f8481 fff484ae 0 (15.518 samples, -1345.5 Hz)
                 ssb wait case: record 5 accepted, 10 records compared (5 due after the acceptance), 4 failures
   release 4.1:  ssb wait case: record 5 accepted, 10 records compared (5 due after the acceptance), 0 failures

In release 4.0 the eighth SSB's measurement is off by the whole accepted
step (15.36 samples and -1,346 Hz), and the loop, which takes a share of
each measurement, moves records 8 to 10 by about 2.0 samples and -180 Hz. ``tests/unit/ssb/planted_fault.sh`` puts the
old write back into a copy of the mended RTL and must see the case fail with
a record mismatch, and it does. The other SSB cases (98 SSBs), the lockstep
bench against release 3.0 (2,000 episodes, 3,399 estimates, 1,874 records
delivered, ``LOCKSTEP PASS``, whose episodes never accept a record while a
first beat waits) and the four-state run pass on the mended RTL.

The rst_n exception
-------------------

After the tree the flow cut setup from ``rst_n`` to every ``pclk`` endpoint,
so placement and repair never saw the path into the first stage of
``u_apb.u_rst_pclk.u_sync``, which sign-off times against the one-period
crossing bound. The exception now lists every ``pclk`` register but that
stage, as the ``presetn`` exception beside it does for the ``clk``
synchroniser. On release 4.0's layout (rebuilt from commit ``7a69099``,
equal to ``releases/4.0.sums``) the flow's final constraints report no path
to that stage, and the same constraints with the narrowed exception read
+64.7 ps there (``rst_n`` at 651 ps behind its 380 ps budget, one input
buffer and one delay cell). In release 4.1 the path is in the flow's
path-delay group from the tree on: +25.4 ps after the tree and +67.8 ps in the
final report.

Layout
------

The first layout of the two changes (run layout-41a, commit ``6d7c469``)
passed the flow with setup +17.4 ps and hold +6.7 ps, but the power check of
``make signoff`` failed it: 1.727 mW idle, over the bound of 1.60 mW, where
release 4.0 idled at 1.513 mW. The whole difference was in the clock group
(0.554 mW against 0.358 mW). The tree builder, left to choose its own leaf
clusters, had made them smaller on this placement:

.. list-table:: Tree of clk (tree builder's log)
   :header-rows: 1

   * - Layout
     - Buffers
     - Leaves
     - Leaves at 64 registers
     - Depth
     - Latency (ps)
     - Idle power (mW)
   * - release 4.0 (rebuilt)
     - 512
     - 439
     - 216
     - 7 to 9
     - 264.2 to 280.2
     - 1.513
   * - layout-41a
     - 683
     - 571
     - 0
     - 8 to 10
     - 294.0 to 305.4
     - 1.727
   * - release 4.1 (64 registers a leaf)
     - 533
     - 468
     - 209
     - 7 to 8
     - 274.3 to 287.6
     - 1.496

The extra level and the longer latency lengthen the free-running branches
that the builder balances against the gated ones, and those toggle in idle.
In the idle run's power per instance, 37 tree buffers of release 4.0 drew
more than 1 uW, and in layout-41a the 61 largest consumers were all tree
buffers (the listing stopped there). Every unit's mean leaf fell (decoder 63.8 to 51.1 registers,
estimator 41.8 to 29.9), so the change was global and not local crowding.
The tree settings now fix the leaf clusters at 64 registers
(``PGD_CLOCK_CLUSTER_SIZE``), the fan-out that the builder already names as
its most, and the sizing step after the tree gives each leaf its drive. The
back end was run again from the tree (trial tree-41 with the setting given
on the command line, then commit ``006ad72``, the same layout file for file), with the flow's final report at
setup +17.2 ps and hold +3.9 ps (a scan shift path into lane 46).

Sign-off
--------

The whole sign-off run signoff-41-1 of level ``pgd_fast`` on the layout of
commit ``ae95e1a``, with ``--record``, passed after the project's own checks
of ``make signoff`` (the power scenarios among them, run power-41):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 357 s
           pass setup/func/SS: 0.015663 ns (at least 0), dec_ready to u_pager.u_output.dec_data[63]$_DFFE_PP_/D
           pass hold/func/FF: 0.003807 ns (at least 0), u_pager.u_dec.g_lane[25].u_lane.final_signs[1]$_DFFE_PP_/QN to u_pager.u_dec.g_lane[46].u_lane.final_mi...
   PASS  power        4 of 4 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1644 s
   SIGNOFF PASS pgd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   power-41:
   period energy 11.5265 nJ over 4000 cycles, bound 17.182 nJ
   average 1.4965 mW at one SSB every 20 ms, bound 1.60 mW
   idle power 1.4962 mW, bound 1.60 mW

.. list-table:: Release 4.0 (signoff-40-1, power-40) and release 4.1 (signoff-41-1, power-41)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - setup at SS, ``func``
     - +18.1 ps
     - +15.7 ps
   * - hold at FF
     - +6.3 ps
     - +3.8 ps
   * - setup in ``shift`` at SS
     - +3.34 ns
     - +3.10 ns
   * - registers, synthesized cells, placed cells
     - 21,176, 92,118, 105,170
     - 21,304, 92,477, 104,815
   * - cell area, wire length
     - 15,886 um2, 709,069 um
     - 15,902 um2, 703,480 um
   * - SLVT share (``make check_routed``)
     - 7.25%
     - 7.30%
   * - clock slew, every tree pin (``make check_clock_slew``)
     - 58.7 ps SS, 49.1 ps FF
     - 51.2 ps SS, 35.6 ps FF
   * - clock slew at register pins at TT, port skew
     - 38.9 ps, 17.3 ps
     - 38.5 ps, 15.9 ps
   * - workload power, energy a cycle
     - 50.65 mW, 40.5 pJ
     - 50.80 mW, 40.6 pJ
   * - IR drop
     - 1.14% (8.0 mV)
     - 1.30% (9.1 mV)
   * - idle, SSB period, average
     - 1.513 mW, 11.53 nJ, 1.513 mW
     - 1.496 mW, 11.53 nJ, 1.497 mW
   * - coverage (lines, branches), mutants
     - 99.28%, 98.05%, 93.3%
     - 99.28%, 97.99%, 93.3%

Setup is still worst on ``dec_ready`` into the output register's enables.
Hold at FF is worst on a scan path between two decoder lanes, 0.1 ps under
the flow's own +3.9 ps; the repair aims at 8 ps after the global route, and
detailed routing took the rest on this path. The new branch that coverage
misses is the skid register's side of ``beat_correction``, because the locked
top-level bench never fills the skid buffer; the wait case of the SSB unit
bench does. The surviving mutants are release 4.0's three. The bench runs
took 33.5 s in sign-off's function checks.

Not run on this layout: ``make slack_compare``, ``make worst_paths`` and
``make models_opensta``, whose release 4.0 figures are in
``runs/release40.rst``.

Release run
-----------

Run release-41 was ``make signoff SIGNOFF_ARGS="--release -v"`` in a clean
checkout of commit ``8652a79`` beside the locked files, 55 minutes:

.. code-block:: text

   check_release PASSED: build/back equals releases/4.1.sums, 11 files
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed, and each failed on its faulty
copy.

CI
--

Run ci-41a, ``.ci/run`` on a clean clone of commit ``8652a79`` with an empty
home folder, passed 24 of 25 steps. The clock-gate lockstep bench of the SSB
input failed with 98 ``write_data`` mismatches against release 1.2, whose
input takes the accepted words when the writer takes a first beat: its
random accepted words changed while first beats waited, where the two
releases differ by design. The gating benches now hold the accepted words
(input bench) and the front end's acceptances (engine bench, which failed on
seeds 2, 3, 4 and 6 for the same reason) off while a first beat waits
between its handshake and its take, and the input bench makes one-beat SSBs
so that a first beat also moves up into the skid register behind another
(``tests/gating/README.rst``). A clock-gate fault that drops either case in
which the skid register takes a first beat's correction fails the input
bench. Run ci-41, ``.ci/run`` on a clean clone of commit ``e9eaa61``, passed
all 25 steps in 27 minutes.
