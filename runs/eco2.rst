Release 1.2 ECO
===============

Release 1.2 mends the register file in metal only, on the routed database of release 1.1. After
an ``rst_n`` reset that falls just after the front end accepted a correction record, releases
1.0 and 1.1 leave ``CORR_TIMING``, ``CORR_FREQ`` and ``CORR_SSB`` on the record before it until
the next acceptance, because the reset drops the status word that carries it and the restore
reloads the older words from pclk. In release 1.2 the clk side sends one more status word after
the first restore that follows ``rst``, with no event bits, and that word loads the engine's own
copy of the last accepted record. The word also brings the cleared engine's status to
``SSB_STATUS`` and ``SSB_METRIC``, and ``ID`` reads 0x50474403. The specification works the
cases through in "Correction words across a clk reset" of the clocking plan.

The RTL and bench changes are ``eco/04_rtl.patch``, ``eco/05_bench.patch`` and
``eco/06_unit_apb.patch``, which ``make eco2_sources`` applies after those of release 1.1 to a
copy in ``build/eco2/src``. The copy's RTL is synthesised alone (``make eco2_synth``) as the
reference for the equivalence check of sign-off's ``pgd_eco2`` configuration.

Logic
-----

In RTL the send condition gains ``restore_valid``, a one-cycle pulse that already exists, and the
record load gains the same term:

.. code-block:: systemverilog

   assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;
   ...
   end else if (status_send & (pending_events[3] | restore_valid)) begin

We read the cone in the routed netlist of release 1.1. The flops have only inverted outputs, so
both decodes read ``~pending_events[3]`` (``_000753_``), and synthesis shares the record-load
term with the next state of ``status_events[3]``:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Meaning
   * - ``_023895_``
     - AND4 ``_094639_`` of the four ``~pending_events``
     - no event pending
   * - ``_055884_``
     - OR2x6 ``_126082_`` of ``ignore`` (``net6757``) and the OR3 of ``_023895_``,
       ``~restored`` and ``status_in_flight``
     - no send, fanned out to the status words and ``status_toggle``
   * - ``_055886_``
     - OR3 ``_126084_`` of that OR3, ``ignore`` (``_042036_``) and ``~pending_events[3]``
     - no record load, fanned out to the 134 ``AO332`` cells of ``record_*``
   * - ``net13907``
     - inverted copy of ``_055886_``
     - record load, also the set term of ``status_events[3]`` (AO21 ``_126100_``)

The change therefore needs three product terms and one pin that stops sharing:

.. list-table::
   :header-rows: 1

   * - Term
     - Gate needed
     - Goes to
   * - ``~pending_events[3] & ~restore_valid``
     - AND2 of two existing nets (an AO22 with its B pins tied low)
     - AND4 pin D and the record-load OR3 pin C
   * - ``ignore & ~restore_valid``
     - AND2 (NAND2 and INV)
     - send OR2 pin A and the record-load OR3 pin B
   * - ``send & pending_events[3]``
     - NOR2 of ``~send`` and ``~pending_events[3]``
     - ``status_events[3]`` AO21 pin B, which no longer equals the record load

``make eco2_spares`` lists the spares within 25 um of the cone in the release 1.1 DEF:

.. code-block:: text

   cone centre 61.51,54.27 um, reach 25 um
   AO22x1     spare_ssb_estimator_1_7        14.4  free
   AO22x1     spare_core_1_1_4               19.3  in use
   INVx2      spare_ssb_estimator_1_5        15.9  free
   NAND2x1    spare_ssb_estimator_1_0        16.6  free
   NOR2x1     spare_ssb_estimator_1_2        17.0  free
   by type: AO22x1 1 free 1 in use, BUFx2 2 free 0 in use, INVx1 1 free 0 in use, INVx2 2 free 0 in use, NAND2x1 1 free 0 in use, NAND2x2 1 free 1 in use, NOR2x1 1 free 0 in use, NOR2x2 1 free 1 in use

The estimator's cluster ``spare_ssb_estimator_1``, 15 um from the cone, holds every gate needed,
so the change is metal-only and no register, new cell or fill removal is needed:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_ssb_estimator_1_7``
     - AO22
     - ``_000753_``, ``_020167_`` (``~restore_valid``); B pins tied low
     - ``eco2_no_event_no_restore``
   * - ``spare_ssb_estimator_1_0``
     - NAND2
     - ``_042036_`` (``ignore``), ``_020167_``
     - ``eco2_ignore_nand``
   * - ``spare_ssb_estimator_1_5``
     - INV
     - ``eco2_ignore_nand``
     - ``eco2_ignore_no_restore``
   * - ``spare_ssb_estimator_1_2``
     - NOR2
     - ``net10606`` (a copy of ``~send`` on M1 to M3), ``_000753_``
     - ``eco2_send_accepted``

The ID value goes back to bit 0 set: the AND pin that release 1.1 moved to ``spare_core_1_0_4``
returns to its release 1.0 net ``_064820_``, and that AO22 is tied low again with its output
open, so it is a spare once more. ``restore_valid``'s flop sits at (31.1, 131.2) um beside the
SSB engine, so ``_020167_`` gains a wire of about 90 um down the channel west of the RE buffers.

ECO stage
---------

``flow/eco2.tcl`` (``make eco2_stage``) reads ``6_final.odb`` of release 1.1, checks that every
pin it will touch is on the net it expects, and rewires the spares and the five pins that take
the new nets in one incremental global route, with the touched nets held to M2 to M4 and pin
access on M1. The NOR2 reads ``net10606``, a buffered copy of ``~send`` on M1 to M3 beside the
spares, because the copy that the AO21 itself reads (``net14096``) has wire on M5 and would have
been routed anew. The stage checks that the cell count is unchanged and that the wiring has no
open, dead end or ring, removes ``eco1_id_bit0``, which has no pin left, and writes the database,
DEF and netlist as the finishing stage does. It takes about 6 s.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.
   eco2: nets rewired 15: _000753_ _020167_ _023984_ _042036_ _064820_ eco2_ignore_nand eco2_ignore_no_restore eco2_no_event_no_restore eco2_send_accepted net10209 net10606 net13907 net6757 spare_core_1_0_low spare_ssb_estimator_1_low
   eco2: net removed eco1_id_bit0
   eco2: wiring faults 0

The router's warning DRT-9860 on ``_055456_`` comes from release 1.1, whose old bit-1 net has no
wire left. ``flow/eco_diff.py`` compares the DEF of release 1.1 with the ECO's (``make eco2_diff``):

.. code-block:: text

   nets changed: 16
   layers changed: M1 M2 M3 M4 V1 V2 V3
   windows of 9.88 by 9.63 um holding changed wires (17, column row, 28 columns, 18 rows): 3,6 3,7 3,8 3,9 3,10 3,11 3,12 3,13 4,6 5,5 5,6 6,2 6,3 6,5 6,6 7,2 7,3

The ECO changes M1 to M4 and V1 to V3, seven mask layers as in release 1.1. No base layer
changes: no cell is added, removed or moved, and the fill is untouched. M5 and above, the M7
bands, M8 and M9, the clock tree and the pins are as in release 1.1, as sign-off's frozen check
shows. ``make eco2_picture`` draws the changed wires (``doc/images/pgd_eco2.png``).

Release 1.2 views
-----------------

``make eco2_views`` writes the views of release 1.2 into ``build/eco2`` with the back end's own
rules and the hand-off SDC that stands alone, and ``make eco2_checks`` runs the project's checks
on them. All passed on the working build of the layout that commit 5df2457 builds:

.. code-block:: text

   check_routed passed on build/eco2/final/pgd_top.def
   SCAN SHIFT PASS: 16 chains, 20174 flops, shifted at 10 ns
   check_lef_bands passed on build/eco2/views/pgd_top.lef
   check_models passed: every model within 1% or 2 ps of flat timing
   check_views_sdc PASSED: build/eco2/views

The two SDC files are those of release 1.1 byte for byte. The LEF differs from release 1.1's only
in obstruction rectangles on the low layers near the two spare clusters, and the models in the
last digit of a few table indices. ``releases/1.2.sums`` holds the files' digests.

Tests before the ECO
--------------------

The bench run ``reset_corr`` (``eco/05_bench.patch``, ``tb/README.rst``) drops ``rst_n`` for 43
cycles at each ``clk`` cycle from 4 before to 44 after a record is taken at the port. On the
release 1.1 RTL it failed at offsets -2 to 4, where ``CORR_*`` kept the record before the one
taken (0x0006049b, 0xfffa0875, 5); offsets -4 and -3 took no record and 5 to 44 were reported
before the reset, and those passed. It also failed at every offset on ``SSB_STATUS`` and
``SSB_METRIC``, which release 1.1 leaves as they were. On release 1.2 it passes:

.. code-block:: text

   reset_corr: 49 offsets: 2 without an acceptance, 3 before the send, 4 in flight, 40 after pclk took the word
   BENCH PASS

The unit bench of ``pgd_apb`` (``eco/06_unit_apb.patch``) covers the same sweep with its stand-in
engine, and a sweep of ``presetn`` in 100 ps steps after the restore, which the design review
asked for (``doc/design_review.rst``). It passes on 8 random starts, and the new cases fail on
release 1.1's register file. Two new planted faults, the send without the restore term and the
restore term held back by the ``presetn`` window, are among the 14 that ``make
eco2_unit_apb_faults`` must see fail.

Sign-off
--------

``signoff/pgd_eco2.toml`` includes the same locked limits, takes the release 1.2 copy's netlist
as ``files.synth`` and its RTL and bench through ``build/eco2/design.json`` (the ten runs and
``reset_corr``), and freezes the placement, base layers, clock tree, pins, pin order, outline and
the layers M5 to M9 and V4 to V8 against release 1.1's DEF. Its goals bound the change by its
size: no cell added, removed or moved (the ECO adds no logic and touches no fill), and at most 16
nets rerouted, the 15 that the stage rewires and the one it removes.

eco2-record ran ``signoff run signoff/pgd_eco2.toml -j 8 --record`` in a checkout of commit
9af89ff with the release 1.2 build copied in (31 minutes), and wrote the ``pgd_eco2`` rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 341 s
   PASS  bench        15 of 15 items passed, 377 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       16 of 16 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  rtl          7 of 7 items passed, 1537 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  mutants      2 of 2 items passed, 1860 s
           note: survivor 24 (all): .../rtl/dec/pgd_dec_cn_mem.sv:92: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_pager.u_dec.u_cn_mem.port_read_q
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pgd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are cells added, removed, resized and moved 0 and nets rerouted 16.
Before and after, in sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (eco1-record)
     - release 1.2 (eco2-record)
   * - setup slack, ``func`` at SS
     - +44.5 ps
     - +44.5 ps
   * - hold slack, worst at FF
     - +6.1 ps
     - +6.1 ps
   * - wire length
     - 690,358 um
     - 690,505 um
   * - power, workload
     - 44.4 mW
     - 44.4 mW
   * - static IR drop, VDD
     - 1.06%
     - 1.06%
   * - synthesized cells (``files.synth``)
     - 88,646
     - 88,659
   * - mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - line and branch coverage
     - 99.5%, 98.5%
     - 99.5%, 98.5%

The worst setup and hold slacks are those of release 1.1, so no path through the new gates,
which sit on the status and record enables of the clk side, or through the 90 um wire of
``restore_valid`` is worse than they are. The paths through them were not reported one by one. The survivor is the read flag's
reset value, which a proof now shows no test can catch (``doc/design_review.rst``).

DRC windows
-----------

The changed wires lie in 17 of the die's 504 windows. The sample of a seed does not depend on
the layout: seed 15 drew the same 101 windows for releases 1.1 and 1.2. We drew the default and
seeds 1 to 23 and read their clips before the deck ran. The clips beside the RE buffers' macros
were placed only after ``flow/drc_windows.py`` learnt to place a clip by the window that holds
all its cells; before that it left them unplaced, and column 3 looked undrawn. Four seeds and the default cover 16
windows, and each ran in full (``make eco2_drc_windows``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1321 s    (seed 13)
   PASS  drc          3 of 3 items passed, 1288 s    (seed 15)
   PASS  drc          3 of 3 items passed, 1958 s    (seed 16)
   PASS  drc          3 of 3 items passed, 1911 s    (seed 19)
   default: changed windows checked: 3,9 3,10 3,11 4,6 5,5 7,3
   seed13: changed windows checked: 3,6 3,7 3,11 3,13 6,6 7,3
   seed15: changed windows checked: 4,6 5,5 6,5 6,6 7,2 7,3
   seed16: changed windows checked: 3,7 3,11 3,12 3,13
   seed19: changed windows checked: 3,8 3,10 3,11 4,6 5,6 6,3 6,6
   drc_windows FAILED: 1 of 17 windows with changed wires unchecked: 6,2

Window 6,2 again came up in none of the samples. In release 1.2 it holds only an M2 stub that
the ECO removed from ``_023984_``, where release 1.1's AO22 took its input. ``make
eco2_drc_clip`` runs the flow's deck on clips of releases 1.1 and 1.2, and finds no new marker:

.. code-block:: text

   window 6,2 (59.28,19.26 69.16,28.89 um), margin 2.0 um: markers by rule, before and after
     ACTIVE.LUP.1                  2      2
     V2.M3.AUX.2                  72     72
     V4.M5.AUX.2                 144    144
     V5.M6.AUX.2                  18     18
   drc_window_clip PASSED: no new marker in the window (236 markers, all also in the first layout)

With a planted M2 square the same check fails (``make eco2_drc_clip_fails``). The window stands
in ``signoff/pending`` for both releases with a reason starting with 'tool:'.

Release runs
------------

release-5, eco1-release-2 and eco2-release come from one ``make signoff SIGNOFF_ARGS="--release
-v"`` in a clean checkout of commit 022c9ae beside the lock (136 minutes). Before the three
sign-off runs it rebuilt release 1.0 from RTL to GDS and views and found every file equal to
``releases/1.0.sums``, made release 1.1 by its ECO and found it equal to ``releases/1.1.sums``,
made release 1.2 by the second ECO, and passed every own check of the three layouts, each fault
copy failing as it must (the 14 planted faults of the release 1.2 APB unit bench among them):

.. code-block:: text

   check_release PASSED: build/back equals releases/1.0.sums, 12 files
   check_release PASSED: build/eco1 equals releases/1.1.sums, 11 files
   check_views_sdc PASSED: build/eco2/views
   drc_window_clip PASSED: no new marker in the window (236 markers, all also in the first layout)

After the run, ``flow/check_release.py`` found the clean build of release 1.2 equal to
``releases/1.2.sums``, which had been written from the working build:

.. code-block:: text

   check_release PASSED: build/eco2 equals releases/1.2.sums, 11 files

The three sign-off runs:

.. code-block:: text

   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pgd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 280 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  frozen       16 of 16 items passed, 328 s
   PASS  slack        36 of 36 items passed, 371 s
   PASS  rtl          7 of 7 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1887 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three gave setup +44.5 ps at SS, 44.4 mW and 1.06% VDD drop, mutants 96.7% and 100%; hold
was +6.1 ps at FF in each (6.08 ps for releases 1.0 and 1.1 in this run, 6.10 ps for 1.2).

Left open: window 6,2 stands pending for both ECOs as described above, and the bench runs take
41 to 48 s, over the 40 s that sign-off asks for.
