Release 1.1 ECO
===============

Release 1.1 changes the register file in metal only, on the routed database of release 1.0. A
write to a read-only register (``ID``, ``STATUS``, ``JOB_STATUS``, ``JOB_CYCLES``,
``SSB_STATUS``, ``SSB_METRIC`` and the three ``CORR_*`` words) now completes with
``apb_pslverr`` and still changes nothing, and ``ID`` reads 0x50474402. The RTL and bench
changes are the patches in ``eco/``, which ``make eco_sources`` applies to a copy in
``build/eco1/src``. The copy's RTL is synthesised alone (``make eco_synth``) and that netlist is
the reference for the equivalence check of sign-off's ``pgd_eco1`` configuration.

Logic
-----

In RTL the change is one more term of the error decode. In the routed netlist the term must
come from nets that already exist, so we first read the cone of ``apb_pslverr`` and of the two
ID bits that change. ``flow/eco_decode_nets.py`` evaluates every gate of the address decode
over all accesses to the listed registers and prints the nets that carry a set of read-only
words or one word bit:

.. code-block:: text

   net              sense  fanout  driver                       words
   _023976_         high        1  _094700_ AND3x1_ASAP7_75t_L  0x19 0x1A 0x1C 0x1D 0x1E
   _023984_         low         9  _094708_ OR3x1_ASAP7_75t_L   0x00
   ...
   net713           low         5  rebuffer713 INVx1_ASAP7_75t_L 1
   _022472_         low         1  _093227_ INVx1_ASAP7_75t_L   2
   _042578_         high        4  _113206_ INVx1_ASAP7_75t_L   4

Among the listed words, bit 4, bit 2 and bit 1 of the word all clear leaves exactly ``ID``,
``STATUS``, ``JOB_STATUS`` and ``JOB_CYCLES`` (0x00, 0x01, 0x08, 0x09), and ``_023976_`` holds
the other five. The write net ``_055241_`` (``pwrite`` with the access and no error) and the
error net ahead of ``apb_pslverr``'s inverter (``_055239_``) were read off the netlist by hand.
Six gates make the change:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_core_1_1_0``
     - NAND2
     - ``_022472_`` (not bit 2), ``net713`` (not bit 1)
     - ``eco1_word_bit2_or_bit1``
   * - ``spare_core_1_1_1``
     - NOR2
     - ``_042578_`` (bit 4), ``eco1_word_bit2_or_bit1``
     - ``eco1_low_read_only``
   * - ``spare_core_1_1_4``
     - AO22
     - write and words 0x19 to 0x1E, write and ``eco1_low_read_only``
     - ``eco1_read_only_write``
   * - ``spare_core_1_0_1``
     - NOR2
     - ``_055239_`` (old error), ``eco1_read_only_write``
     - ``eco1_error_n``, into ``rebuffer6847`` ahead of ``apb_pslverr``
   * - ``spare_core_1_0_4``
     - AO22
     - ID bit 0 and "not ID" (B pins tied low)
     - ``eco1_id_bit0``, clears bit 0 for ``ID``
   * - ``spare_core_1_0_0``
     - NAND2
     - ``_055455_`` (the old bit-1 term), "not ID"
     - ``eco1_id_bit1``, sets bit 1 for ``ID``

The gates come from the two core clusters nearest the register file, ``spare_core_1_0`` at
(69.5, 22.3) um and ``spare_core_1_1`` at (69.7, 65.4) um. Each cluster has a NAND2, a NOR2, an
INV, a BUF and an AO22, so the change takes the NAND2, NOR2 and AO22 of both and leaves their
INV and BUF. The old error inverter keeps driving the write logic. The old bit-1 inverter
``_125675_`` stays in place with no load.

ECO stage
---------

``flow/eco1.tcl`` (``make eco_stage``) reads ``6_final.odb`` of release 1.0, checks that every
pin it will touch is on the net it expects, and rewires the spares and the three pins that take
the new nets in one incremental global route. Nets whose wires stay at or below M4 are held to
M2 to M4, and detailed routing runs with pin access on M1. ``_055455_`` already has wire above
M4 and keeps its layers. The stage then checks that the cell count is unchanged and that
``check_wiring`` finds no fault, and writes the database, DEF and netlist as the finishing
stage does. It takes about a minute.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: _055456_); report_net_routing lists them.
   [INFO DRT-9905] check_wiring: 0 faults.
   eco1: nets rewired 19: _022472_ _023976_ _023984_ _042578_ _055239_ _055240_ _055241_ _055455_ _055456_ _064820_ eco1_error_n eco1_id_bit0 eco1_id_bit1 eco1_low_read_only eco1_read_only_write eco1_word_bit2_or_bit1 net713 spare_core_1_0_low spare_core_1_1_low
   eco1: wiring faults 0

The DRT-9860 warning is about ``_055456_``, the old bit-1 net, which lost its only load and so
has no wire left. Its driver stays.

``flow/eco_diff.py`` compares the DEF of release 1.0 with the ECO's (``make eco_diff``):

.. code-block:: text

   nets changed: 19
   layers changed: M1 M2 M3 M4 V1 V2 V3
   windows of 9.88 by 9.63 um holding changed wires (10, column row, 28 columns, 18 rows): 6,2 6,3 6,4 6,5 6,6 7,2 7,3 7,4 7,5 7,6

The ECO changes seven layers, M1 to M4 and V1 to V3. That is seven masks where each of these
layers is printed in one exposure, and more where a process prints one of them in several. The
kit gives no mask colours. M5 and above, the M7 bands, M8 and M9 are untouched, and so are
every cell, the fill, the clock tree and the pins, as sign-off's frozen check shows below.

Release 1.1 views
-----------------

``make eco_views`` writes the views of release 1.1 with the back end's own rules, pointed at
``build/eco1``, and ``make eco_checks`` runs the project's checks on them: lane sites, M7
bands, pin sides and threshold mix of the routed DEF, the scan shift of the routed netlist, the
LEF's open bands, the four models against flat timing, and the hand-off SDC in a plain timer.
All passed on the ECO layout of commit 7d23f30's content (working tree, before the whole run):

.. code-block:: text

   check_routed passed on build/eco1/final/pgd_top.def
   SCAN SHIFT PASS: 16 chains, 20174 flops, shifted at 10 ns
   check_lef_bands passed on build/eco1/views/pgd_top.lef
   check_models passed: every model within 1% or 2 ps of flat timing
   check_views_sdc PASSED: build/eco1/views

The models differ from release 1.0's only on the APB inputs. The new error term hangs off the
address decode, so the setup of ``apb_paddr[5]`` grows from 715.8 to 763.6 ps at SS and from
360.6 to 384.6 ps at FF, against a 5 ns budget.

Sign-off
--------

``signoff/pgd_eco1.toml`` includes the same locked limits, takes the patched copy's netlist as
``files.synth`` and the patched RTL and bench through ``build/eco1/design.json``, and freezes
the placement, base layers, clock tree, pins, pin order, outline and the layers M5 to M9 and V4
to V8 against release 1.0's DEF. Its goals hold cells added, removed and moved to 0 and the
rerouted nets to 19, the nets whose pins the change moves.

eco1-record ran ``signoff run signoff/pgd_eco1.toml -j 8 --record`` on the working tree of
commit 7d23f30's content (31 minutes) and wrote the ``pgd_eco1`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 270 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  frozen       16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  slack        36 of 36 items passed, 497 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 1808 s
           note: survivor 24 (all): .../rtl/dec/pgd_dec_cn_mem.sv:92: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_pager.u_dec.u_cn_mem.port_read_q
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pgd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every item of the frozen check reports 0 changes, and its figures are cells added, removed,
resized and moved 0 and nets rerouted 19. Before and after, in sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release-3)
     - release 1.1 (eco1-record)
   * - setup slack, ``func`` at SS
     - +44.5 ps
     - +44.5 ps
   * - hold slack, worst at FF
     - +6.1 ps
     - +6.1 ps
   * - wire length
     - 690,064 um
     - 690,358 um
   * - power, workload
     - 44.4 mW
     - 44.4 mW
   * - synthesized cells (``files.synth``)
     - 88,914
     - 88,646
   * - mutants, all and control
     - 93.3% and 90% (mutants-4, before the new bench steps)
     - 96.7% and 100%
   * - line and branch coverage
     - 99.5%, 98.5%
     - 99.5%, 98.5%

The worst setup and hold paths are the same as in release 1.0, and the six spares sit on ``pclk``
paths (10 ns period). Synthesis of the patched copy gives 268 fewer cells than release 1.0's
RTL gave. That netlist only serves as the equivalence reference, and the equivalence and RTL
checks passed against it and the patched RTL.
The bench now takes 47 s, over the 40 s that sign-off asks of it, because the read-only test
decodes a paging case and replays an SSB record so that the result registers hold values. The
checks still pass, and this is listed in the README.

DRC windows
-----------

Sign-off's DRC deck runs on 101 of the die's 504 windows a run. The windows are the die cut into
28 columns and 18 rows (9.88 by 9.63 um), which ``flow/drc_windows.py`` reads off the window
clips that a run leaves, placing each clip by the cell boundaries it holds. The ECO's changed
wires lie in ten windows, and the default sample of eco1-record checked two of them. We drew
samples with ``--seed`` and read their clips before the deck ran, for seeds 1 to 50 and 53.
Three seeds cover all but one window, and each ran in full (``make eco_drc_windows``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 927 s     (seed 15)
   PASS  drc          3 of 3 items passed, 925 s     (seed 38)
   PASS  drc          3 of 3 items passed, 1005 s    (seed 41)

.. list-table::
   :header-rows: 1

   * - Window
     - Box (um)
     - Checked by
   * - 6,2
     - 59.28, 19.26 to 69.16, 28.89
     - none of the 52 samples; the flow's deck on clips (below)
   * - 6,3
     - 59.28, 28.89 to 69.16, 38.52
     - seed 41
   * - 6,4
     - 59.28, 38.52 to 69.16, 48.15
     - seeds 15, 38, 41
   * - 6,5
     - 59.28, 48.15 to 69.16, 57.78
     - seeds 15, 38, 41
   * - 6,6
     - 59.28, 57.78 to 69.16, 67.41
     - seed 15
   * - 7,2
     - 69.16, 19.26 to 79.04, 28.89
     - seed 15
   * - 7,3
     - 69.16, 28.89 to 79.04, 38.52
     - default, seed 15
   * - 7,4
     - 69.16, 38.52 to 79.04, 48.15
     - default, seed 41
   * - 7,5
     - 69.16, 48.15 to 79.04, 57.78
     - seed 38
   * - 7,6
     - 69.16, 57.78 to 79.04, 67.41
     - seed 38

Window 6,2 holds the new M2 and M3 wires of ``eco1_error_n`` and ``_055239_`` west of the
spare cluster. None of the 52 samples drew it, while its neighbours 6,3 and 7,2 came up 14 times
and once. The sample is not uniform, and we could not draw this window with the command. The
item stands as pending in ``signoff/pending`` with a reason starting with 'tool:', and the
smallest own check stands in: ``make eco_drc_clip`` clips both releases' GDS to the window with a
2 um margin and runs the flow's KLayout deck on each. Release 1.1 has no marker in the window
that release 1.0 lacks:

.. code-block:: text

   window 6,2 (59.28,19.26 69.16,28.89 um), margin 2.0 um: markers by rule, before and after
     ACTIVE.LUP.1                  2      2
     V2.M3.AUX.2                  72     72
     V4.M5.AUX.2                 144    144
     V5.M6.AUX.2                  18     18
   drc_window_clip PASSED: no new marker in the window (236 markers, all also in the first layout)

The four rules are among those that stock blocks break too and that sign-off does not judge.
With a 20 nm M2 square planted in the ECO's clip the same check fails on ``M2.A.1``
(``make eco_drc_clip_fails``), and ``make eco_drc_windows_fails`` shows that the default sample
alone leaves eight windows unchecked.

Release runs
------------

release-4 and eco1-release come from one ``make signoff SIGNOFF_ARGS="--release -v"`` in a
clean checkout of commit 7d23f30 beside the lock (93 minutes). Before the two sign-off runs it
rebuilt release 1.0 from RTL to GDS and views, found every file equal to ``releases/1.0.sums``
(views byte for byte, GDS and SPEF by their digests without dates), made release 1.1 by the
ECO, found its views equal to ``releases/1.1.sums``, and passed every own check of both
layouts, each fault copy failing as it must:

.. code-block:: text

   check_release PASSED: build/back equals releases/1.0.sums, 12 files
   check_release PASSED: build/eco1 equals releases/1.1.sums, 11 files
   check_views_sdc PASSED: build/eco1/views
   drc_window_clip PASSED: no new marker in the window (236 markers, all also in the first layout)

release-4 ran ``signoff/pgd.toml`` on the rebuilt release 1.0 with the new bench steps:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 381 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1953 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants came to 96.7% (29 of 30) and 100% (20 of 20), against 93.3% and 90% in mutants-4.

eco1-release ran ``signoff/pgd_eco1.toml`` on release 1.1:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       16 of 16 items passed, 367 s
   PASS  slack        36 of 36 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1769 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Left open: window 6,2 stands pending as described above, and the read flag's reset value in
``pgd_dec_cn_mem.sv:92`` survives in both releases without a test or a proof.
