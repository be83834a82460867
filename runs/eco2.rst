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
on them. All passed on the working build of commit 9af89ff's layout:

.. code-block:: text

   check_routed passed on build/eco2/final/pgd_top.def
   SCAN SHIFT PASS: 16 chains, 20174 flops, shifted at 10 ns
   check_lef_bands passed on build/eco2/views/pgd_top.lef
   check_models passed: every model within 1% or 2 ps of flat timing
   check_views_sdc PASSED: build/eco2/views

The two SDC files are those of release 1.1 byte for byte. The LEF differs from release 1.1's only
in obstruction rectangles on the low layers near the two spare clusters, and the models in the
last digit of a few table indices. ``releases/1.2.sums`` holds the files' digests.
