Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each row is a fault that they
showed with a failing case. The second table holds the cases of a second
reading of the plan and the requirements, in which nothing was run. Bench
runs are named by their ``+test`` argument (see ``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - PBCH DMRS is mapped frequency first, so the interleaved read of
       symbols 1 and 3 needs sequence positions m and m + 84 in consecutive
       cycles. One forward-stepping Gold generator a hypothesis descrambles
       one symbol with wrong bits. Advancing it 1,720 bits after the last RE
       would also break the 2,000-cycle budget.
     - high
     - Two x2 streams a hypothesis (from m = 0 and from m = 60), one shared
       x1 pair, start states with the 1,600-bit offset computed when N_ID is
       written.
     - SSB vectors for all eight indices and several N_ID values
       (``ssb_cases``), ``loop``, ``workload`` (``ssb_latency_cycles``)
   * - 2
     - TS 38.212, section 7.2.1, attaches CRC16 to transport blocks of 3,824
       bits or fewer, so a 488-bit paging block has K' = 504. With K' = A + 24
       the filler count is 8 bits off and every later LLR lands wrongly.
     - high
     - The job selects CRC24A (default) or CRC16, and K' = TBS + L.
     - Paging vectors with both CRC lengths at TBS 360 and a small TBS
       (``paging``, ``workload``)
   * - 3
     - A ``presetn`` reset alone returns both toggles to 0, and the ``clk``
       side takes each change as a new configuration and a new start.
     - high
     - Each reset is synchronised into the other domain, and each side's
       toggle detectors ignore their synchronisers while either reset is
       active and for three cycles after.
     - ``reset_apb`` with the toggles at 0 and at 1
   * - 4
     - A ``rst_n`` pulse in mid-job leaves the job marked as running on the
       ``pclk`` side, so every later start is refused. A 4-cycle pulse would
       not reach a ``pclk`` synchroniser.
     - high
     - ``rst_n`` is synchronised into ``pclk``, clears the running flags and
       shows ``STATUS.clk_reset``. Each reset lasts at least 40 ns.
     - ``reset_clk``, ``reset_sweep``
   * - 5
     - A synchronous reset does not pass a closed clock gate, so gated flops
       keep random values through reset.
     - high
     - Each clock gate opens while its domain's synchronised reset is
       asserted. The minimum reset length counts the latch and one gated
       edge.
     - Gate-level runs from random starts (sign-off ``gatesim``), the
       four-state simulation (``make xcheck``)
   * - 6
     - A rejected job leaves its LLR beats at the port, and an early or late
       ``llr_last`` puts every later job out of step.
     - high
     - The LLR input is framed. A rejected job drops one frame, a job drops
       the beats after its E LLRs, and an early ``llr_last`` ends the input.
     - ``llr_framing``
   * - 7
     - SRAMs hold no reset value. A random loop state sends the front end
       several subcarriers off, and a job's first iteration would read a
       random R_old.
     - high
     - Valid flags a SSB index cleared by ``rst_n``, the first SSB of an
       index loads its state from the measurement, and R_old = 0 in a job's
       first iteration.
     - Gate-level runs from random starts with random SRAM contents
       (sign-off ``gatesim``), ``loop``, ``reset_clk``
   * - 8
     - The size estimate was low. A degree-10 layer holds ten Q values a
       lane, so the check-node lanes are near 25,600 cells and the block near
       63,000.
     - medium
     - Estimate corrected, ``LANES`` chosen at the first synthesis.
     - First synthesis count, recorded in ``runs/``
   * - 9
     - A check-node macro over an APP macro with a 14 um channel needs
       144.8 um, and a smaller synthesis could give a core under that height.
     - medium
     - Each pair is abutted with a 2 um halo or kept 14 um or more apart, and
       the outline check confirms the height.
     - Floorplan check in CI, the placed layout picture
   * - 10
     - Each SRAM input needs about 55 ps of hold at FF, about 1,116 pins need
       delay cells, and legalising a packed slice moves flops past 1.5 um.
     - medium
     - Slice flops are fixed before repair and each slice row keeps a free
       strip for hold buffers.
     - Bit-slice check on the routed database, hold at FF in sign-off
   * - 11
     - Sign-off charges the macros' Liberty energy on every clock edge on top
       of the stated SRAM power, about 4.5 mW a large macro.
     - medium
     - Each SRAM clock is gated by its access enable in the wrapper, and the
       grid over the check-node macros is sized for about 4 mW each.
     - Sign-off ``power`` and ``ir`` on the routed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Case
     - Outcome
     - Covered by
   * - 1
     - A 2 kHz offset at 3.5 GHz drifts 4.39 samples a second, so a signed
       Q16.16 timing word runs out after about two hours of idle mode.
     - The timing state and ``fe_corr_timing`` are modulo 2^32 and the front
       end applies the signed modulo difference.
     - SSB vectors across the wrap (``ssb_cases``)
   * - 2
     - A beam that was blocked for 60 s keeps a timing 263 samples old, and
       selecting it moves the window outside the estimator's range.
     - An index with no update for ``SSB_STALE`` bursts loses its valid flag
       and reloads from its next measurement.
     - ``ssb_cases``
   * - 3
     - Selecting a serving index that was never measured sent a record read
       from unwritten SRAM words.
     - No record for an index whose valid flag is clear.
     - ``ssb_cases``
   * - 4
     - A ``rst_n`` reset alone forgets the correction that the front end
       still applies, so the loop restarts from zero and loses the cell.
     - The SSB engine keeps the last accepted record through a ``rst_n``
       reset alone and clears it only when both resets are asserted. A copy
       restored from ``pclk`` was tried first and failed: a reset within
       about 40 cycles of an acceptance restored the record before it.
     - ``reset_clk``, ``ssb_cases``
   * - 5
     - After a ``presetn`` reset alone a new job can be started while the old
       one still runs.
     - The decoder's busy level is synchronised into ``pclk``. After
       ``presetn`` job writes and starts are refused until it has been seen
       low, and the old completion is dropped.
     - ``reset_apb``
   * - 6
     - A ``rst_n`` reset in mid-frame leaves the rest of the frame at the
       port, so every later job takes the previous job's LLRs.
     - An ``llr_first`` input marks a frame's first beat, and a started job
       drops beats until it sees one.
     - ``llr_framing``

Release 1.0 review
------------------

These findings were raised on the signed-off release 1.0. The first changes
the hand-off views of release 1.1, the others the bench and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Finding
     - Fix
     - Covered by
   * - 1
     - The hand-off SDC sources the sign-off helper from an absolute path of
       the build machine and sources the common file by a relative path, so
       the top cannot read the block's constraints.
     - From release 1.1 the views carry one SDC a mode that stands alone:
       the common part inlined, periods as numbers and the port budgets'
       reference pins of the routed layout (``flow/views_sdc.tcl``).
       Sign-off keeps its own SDC with the helper.
     - ``make check_views_sdc`` on the release 1.1 views in a plain timer;
       ``make check_views_sdc_fails`` on the release 1.0 views
   * - 2
     - Four drawn mutants survived the bench: the condition that loads the
       last accepted record on a status send, the reset value of the
       check-node memory's read flag, ``cfg_pending`` of the SSB engine
       stuck at 1, and a lane's dirty-flag write condition. The loop SRAM's
       clock gate held open through its test enable survived as well.
     - New bench steps in ``ssb_cases``, ``paging`` and every run (see
       ``tb/README.rst``), and the SSB plan states when the engine's clock
       gates are closed. The read flag's reset value still survives, and a
       proof shows that no test can see it (below).
     - Sign-off ``mutants`` (29 of 30 and 20 of 20 in the run of the bench
       changes); ``tests/formal/cn_stage/run.sh`` for the survivor
   * - 3
     - Once the ECO machinery is in, nothing showed that ``make`` still
       rebuilds release 1.0 as released.
     - ``releases/1.0.sums`` holds the release table, and
       ``flow/check_release.py`` compares a build with it, views byte for
       byte and the GDS and SPEF by their digests without dates.
     - ``make check_release10`` in ``make signoff``;
       ``make check_release_fails``

Release 1.2 review
------------------

The change of release 1.2, which keeps ``CORR_*`` current through an ``rst_n`` reset, was
reviewed before the ECO by a reviewer with no part in it, who had the requirements, the changed
specification and the RTL patch. The reviewer worked the reset cases through the RTL with a
bench of their own around ``pgd_apb`` and found the faults below. The first changed the design,
the others the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Finding
     - Fix
     - Covered by
   * - 1
     - A ``presetn`` whose clk window opens in the cycle after the restore's take blocked the
       one send that ``restore_valid`` starts. The repeated restore raises no
       ``restore_valid``, so ``CORR_*`` stayed on the record before the acceptance, the
       erratum of release 1.1. 10 of 36 ``presetn`` offsets at 100 ps steps failed.
     - The send after the restore goes out inside a ``presetn`` window, which pclk only
       delays. Two more spare gates (``NAND2`` and ``INV``) in the ECO.
     - Unit bench of ``pgd_apb``: ``presetn`` swept around the restore, and a planted fault
       that keeps the window on the restore term
   * - 2
     - ``SSB_STATUS`` and ``SSB_METRIC`` read 0 after ``rst_n`` in release 1.2 and keep
       their old values in 1.1, while the interface said that only ``CORR_*`` change.
     - The interface names the change in the registers section and in the ``rst_n`` row.
     - ``reset_corr`` and the unit bench check both registers after each reset
   * - 3
     - With the two resets apart at power-up, ``CORR_*`` show the engine's undefined copy,
       which only both resets together clear.
     - The interface requires both resets together at power-up, and the clocking plan says
       why.
     - Every bench run starts with both resets together; the unit bench reads ``CORR_*`` =
       0 after both resets. A power-up with separate resets is outside the specification and
       is not run
   * - 4
     - A handshake in the first cycles of the reset still happens, and a word sent before
       the reset can still set ``EVENTS`` bits, which the text did not say.
     - The interface and the clocking plan state both.
     - ``reset_corr`` offsets -2 to 0 (handshake while ``rst_n`` is low) and its ``EVENTS``
       check
   * - 5
     - The claim that one spare gate makes the change could not be checked without the
       netlist.
     - The ECO reads the cone in the routed netlist and uses four spares
       (``runs/eco2.rst``).
     - Sign-off ``equiv`` and ``rtl`` of ``pgd_eco2``

The reviewer found no fault in 152 ``rst_n`` cases around one or two acceptances, in both resets
at offsets of -60 to +60 ns, in ``presetn`` alone at 63 offsets, or in the latency argument of
the clocking plan. Metastability beyond that argument, the real SSB engine, the top-level bench
and gate-level runs were outside the review.

Release 2.0 review
------------------

The gating plan of release 2.0 (the table in "Clock gating" of the clocking
plan, before the RTL changed) was reviewed by a reviewer with no part in it,
who had the requirements, the specification and the clocking plan, and read
release 1.2's RTL and netlist to work the cases. Nothing was simulated. The
reviewer worked each gate in its load cycle, ``rst``, ``rst_both``,
``presetn`` alone and both resets with their windows, both crossing
directions, scan shift and capture with ``test_mode``, the first APB access
after each reset, an SSB record with the release 1.2 restore send, and a job
that stops early on parity, a rejected job and a start while busy, and found
no change of function in any gate as the table named its registers. The
faults below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Finding
     - Fix
     - Covered by
   * - 1
     - The write word group was counted by name prefix (138) and so held
       ``write_ce``. Behind a gate enabled by ``start_new | odd_take``,
       ``write_ce`` stays high after an SSB's last write, and every read of
       that RE buffer half becomes a write of word 239: status, metric and
       record change, and the buffer's gate stays open in ``idle``. High if
       built by the count.
     - The SSB input has one gate whose enable includes ``write_ce``, so
       the flop clears as before. Groups are named by register in the
       plan.
     - The lockstep benches against release 1.2 in ``tests/gating/``, and
       their planted fault with ``write_ce`` behind a gate that lacks it
   * - 2
     - The idle target was not shown to be met. On release 1.2's own
       figures the plan came to about 1.597 mW against 1.60 mW.
     - The engine's accepted and port records share a gate, as do the clk
       side's status and record words; the estimate and its margin are in
       the plan; the layout can move cells with slack from SLVT to LVT.
     - ``make power_scenarios`` on the routed netlist, with its bound of
       1.60 mW (``runs/power_scenarios.rst``)
   * - 3
     - No check showed that the gated RTL keeps release 1.2's function.
       The APB unit bench replaces the engines with stand-ins, so it would
       not see fault 1.
     - Each changed module runs beside its release 1.2 version under the
       same random inputs, and the visible outputs must agree in every
       cycle.
     - ``tests/gating/run.sh`` in CI, and its planted fault
   * - 4
     - The free registers of the APB clk side were split 20 and 12; the
       RTL has 16 synchroniser flops and 16 toggles and flags.
     - Table corrected.
     - The table

After the review the plan gave the SSB input a single gate for all its
registers, with ``write_ce`` in the enable. The first routed pass met the
idle bound but added 0.27 nJ to each SSB, because that gate kept the whole
input clocked from the first beat to the end of the writer's work (run
power-3). The input then went back to the reviewed finer gates for its pin,
skid, beat and write words, with the control flops on the union gate. Each
data gate's enable is the one the reviewer worked through, except the skid
word's, which now opens only around a stall. The lockstep benches cover both
versions.

Release 2.1 findings
--------------------

Three faults were found in release 2.1's specification and flow after its
release, before release 3.0 was laid out. Release 3.0 mends each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Finding
     - Fix
     - Covered by
   * - 1
     - The specification's memory table put APP lanes 0 to 31 in ``u_app0``
       and 32 to 63 in ``u_app1``, as the plan at 64 lanes had them, while
       the RTL at 48 lanes puts lanes 0 to 23 and 24 to 47 there, 192 of
       each word's 256 bits. Paging figures also still counted 64 lanes.
     - The memory table, the check-node memory's word layout and the paging
       figures (largest block TBS 360 and 368 at Zc 48) follow the RTL.
     - The RTL's wrappers and the model, read against the text; the paging
       cases 0 and 1 at TBS 360
   * - 2
     - The layout flow read the constraints without the clock transition
       limit at every stage, so that only the project's check and sign-off
       held it.
     - Every step reads the limit except the tree builder, and the tree is
       sized again after each repair. A run showed why the builder is left
       out: with the limit it built a larger tree and idle power broke its
       bound.
     - compact-A2 and compact-G (run record "Release 3.0 layout and
       sign-off"), ``make check_clock_slew``
   * - 3
     - Hold at FF read +4.1 ps at sign-off where the flow had reported
       +8.0 ps, and the figures were not compared.
     - ``make slack_compare`` sets the flow's and sign-off's slack side by
       side by mode and corner. The +8.0 ps was the global route's figure,
       where hold is repaired, and the routed block's own reads within
       1.2 ps of sign-off. The margins' reasons are in the flow settings.
     - slack-30, for releases 3.0 and 2.1

Release 4.0 review
------------------

Release 4.0 retimes release 3.0's RTL for 800 ps. Each change below has its
cause in a timing report and a bench that covers it. The lockstep benches
compare the changed units with release 3.0's RTL (commit ``91e1254``), and
``tests/lockstep/check_unchanged.sh`` fails if an RTL file differs from
release 3.0 without a bench named for it.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Path
     - Cause (run)
     - Change
     - Covered by
   * - Decoder lanes, stage 5
     - -81.0 ps in release 3.0's layout at 800 ps (period-30-800),
       -105.9 ps placed (period-fastA-place): the slot select of the Q
       store, the min1/min2 choice and the L_new add in one cycle
     - Q, R_new's magnitude and sign registered in stage 5, the add in a
       new stage 6; write-back at t + 8; scoreboard, write decision, flags
       and early stop one cycle later; 569 cycles an iteration
     - decoder unit bench at 48 and 64 lanes with the 8-cycle bound
       asserted at the APP wrappers' pins (planted fault at t + 9 rejected);
       ``run_pager.sh`` (transactions against 3.0, ``JOB_CYCLES`` by its
       bound); the top bench; the formal proof of ``tests/formal/cn_stage``
   * - Decoder rotation and QSN to Q
     - -58.4 ps and -58.8 ps placed
     - rotation table read a cycle early with a same-column bypass and a
       clear at job start; QSN fine steps registered one-hot for each group
       of eight lanes; check-node write word loaded whenever a word is owed
     - as above. The bypass and the clear at job start are never used by a
       job of the benches, so a fault there is not caught (found by removing
       them in a scratch copy)
   * - Correlator metric
     - -94.3 ps routed at 800 ps, -105.4 ps placed; the worst path of
       release 3.0 at 941 ps as well
     - squares in pieces over three stages, metric as the sum of a 32-bit
       and a 20-bit accumulator; lane pairs added in the sign stage
     - ``run_ssb.sh`` (estimates, status words with the metric, records,
       planted ``metric_bit`` caught); all 16,384 squares and the two-sum
       scheme checked exhaustively and at random outside the project; the
       SSB unit bench does not compare the metric
   * - Gold start states
     - -78.0 ps routed at 800 ps
     - N_ID(1), N_ID(2), m0, m1 and the PSS start registered from ``n_id``
       in two stages. They are ready exactly in time: the estimator takes
       ``n_id`` three edges before the first setup step, so shortening that
       sequence would break them, and no assertion guards it
     - ``run_ssb.sh``, the top bench's ``ssb_cases`` and ``loop`` runs
   * - De-rate matcher and job check
     - -70.9 ps and -83.4 ps routed at 800 ps, -57.6 ps placed
     - own copies of ``zc``, K' and k0 registered; k0_free while K'/Zc runs;
       row starts and slot order a step ahead; Kb from TBS against the K'
       bounds. No cycle moves at any port
     - the gating bench ``pager`` compares both with release 1.2's (equal to
       3.0's) cycle by cycle; ``run_pager.sh``; the paging unit bench; the
       job check against the old one over all 2,097,152 inputs outside the
       project
   * - Test-mode bypass into the clock gates
     - -38.5 ps at global route in the flow only, from ``rst_n`` and
       ``test_mode`` with both test pins free
     - the flow's constraints (``flow/flow_func.sdc``) leave the setup of
       these paths out; sign-off holds ``test_mode`` at 0 in ``func`` and
       times them in ``shift`` at 10 ns
     - sign-off's timing of both modes

Findings on release 3.0 that release 4.0 answers:

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - No.
     - Finding
     - Answer
   * - 1
     - The timing models' pessimism in OpenSTA was measured at release 1.0
       only.
     - ``make models_opensta`` times both sides in OpenSTA; its figures for
       release 3.0 and release 4.0 are in the run record "Release 4.0
       layout and sign-off".
   * - 2
     - Release 3.0 has 447 spare cells, release 2.1 501, because the spare
       grid's pitch was fixed.
     - The grid is set from the core with a pitch of 45 um at most (6 by 4
       on the compact core).
   * - 3
     - The APB logic sits far from the ``apb_*`` pins.
     - ``make apb_fanout`` records where its fan-out goes (run record
       "Release 4.0 layout and sign-off"); placement keeps it by its
       fan-out.
   * - 4
     - The routed trials of the floorplan record gave no slack for
       compact-C.
     - Its slack after routing was never read, and the record says so.

The surviving mutant
--------------------

The reset value of the check-node memory's read flag (``pgd_dec_cn_mem.sv:92``, reset to 1)
survives every bench run. The extra read it adds writes one word of unreset read data into the
unreset staging register right after reset. The proof in ``tests/formal/cn_stage`` runs the
decoder core (``pgd_dec_core`` at 48 lanes) in SymbiYosys with Yices, in prove mode with
k-induction at depth 16 (depths 1 and 2 also prove it), from free inputs: back-to-back job starts,
any iteration limit held for a job, free memory read data and free lane dirty flags, so early stop
at any iteration is included. It keeps a written flag for each staging slot, set by the staging
write of an ordinary read and cleared by reset and by the mutant's extra write, and asserts for
each lane that every edge reaching stage 2 uses a zero record or a record whose slots are all
flagged. The lanes do load unflagged slots at the last layer of a job that stops at its iteration
limit before any record was read (the first job after reset with ``max_iter`` 1, for example),
but no edge reaches stage 2 before the next job start replaces that record.

.. code-block:: text

   SBY [cn_stage] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [cn_stage] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [cn_stage] DONE (PASS, rc=0)

The run takes about 30 s. A copy of the RTL whose lanes take the staging register in the first
iteration fails it at step 13 (``planted_fault.sh``). The clock gate passes the clock straight
through and the SRAM wrappers are stand-ins with free read data. The lanes' record select is
restated in the proof rather than taken from the lane, the written flags come from the staging
decode rather than the register's own write enable, and the Q-slot assertion is left out, since
plain induction on it fails. With the proof, the mutant counts as one that no test can catch.
Both CI steps run it.
