Clocks, resets and crossings
============================

The block has two clocks that share no phase. ``clk`` runs both engines and
the clk end of the crossings, and ``pclk`` runs the APB register file. The
register file and its crossings live in ``pgd_apb`` (``rtl/apb/``), which
also holds the four reset synchronisers and gives the engines their reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Contains
   * - ``clk``
     - 941 ps
     - 10 ns
     - ``pgd_pager``, ``pgd_ssb_engine``, ``pgd_apb_clk_side``
   * - ``pclk``
     - 10 ns
     - 10 ns
     - ``pgd_apb_registers``

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``pgd_apb``
     - reset synchronisers, wiring of the two sides
   * - ``pgd_apb_registers``
     - APB slave, registers, pclk ends of the crossings
   * - ``pgd_apb_clk_side``
     - clk ends of the crossings, held result and status words
   * - ``pgd_apb_window``
     - ignore window of a reset (the reset and three cycles after it)
   * - ``pgd_reset_sync`` (``rtl/common/``)
     - two-flop reset synchroniser with the ``test_mode`` bypass
   * - ``pgd_sync`` (``rtl/common/``)
     - two-flop synchroniser, used for every crossing toggle and level

APB slave
---------

Every APB output comes from a flop, so the slave decides an access in its
setup phase and registers ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` for the access phase. A write takes effect at the end of the
setup phase. An access therefore completes in two ``pclk`` cycles unless it
is an SSB register write that has to wait (see below).

The interface specification leaves a few access cases open. We settle them
as follows:

- A write to a read-only register (``ID``, ``STATUS``, ``JOB_STATUS``,
  ``JOB_CYCLES``, ``SSB_STATUS``, ``SSB_METRIC``, ``CORR_*``) is ignored. In
  release 1.0 it completes without ``apb_pslverr``. Release 1.1 answers it
  with ``apb_pslverr``, from one more term of the error decode and no new
  register, so that it fits the spare cells of a metal-only change. A read of
  ``JOB_START`` returns 0.
- An address with ``apb_paddr[1:0]`` not zero counts as unlisted, so it
  completes with ``apb_pslverr`` and reads 0.
- A write of 0 to ``JOB_START`` starts nothing but follows the same
  ``apb_pslverr`` rules as a write of 1.
- An access during ``presetn`` (and until the synchronised reset has ended)
  waits with ``apb_pready`` low and completes after the reset.

Crossings
---------

Every crossing is a held register qualified by a toggle. The sender changes
its data, flips the toggle, and leaves the data alone until the toggle comes
back from the receiver. The receiver synchronises the toggle with two flops
(``pgd_sync``) and compares it with its own copy, the acknowledgement. A
difference is a new word, which the receiver takes in that cycle, and it then
copies the toggle into its acknowledgement, which goes back to the sender
through another ``pgd_sync``. Because the receiver compares levels rather
than edges, a word that arrives while the receiver is busy or inside a reset
window is only delayed.

For example, a write to ``SSB_CELL`` updates the register and queues a
configuration. One ``pclk`` cycle later ``cfg_toggle`` flips. The clk side
sees the change two or three ``clk`` cycles later and pulses ``cfg_valid``
for one cycle, in which the SSB engine takes all nine SSB fields straight
from the pclk registers. Its acknowledgement reaches pclk two or three
``pclk`` cycles after that, and ``STATUS.ssb_pending`` falls. A second SSB
write in the meantime holds ``apb_pready`` low. With back-to-back writes the
testbench sees at most two wait cycles, against the eight allowed.

.. list-table::
   :header-rows: 1

   * - Signal
     - Scheme
     - Direction
     - Latency
   * - ``job_toggle`` with ``JOB_SIZE``, ``JOB_CODE``, ``JOB_E``
     - toggle, data held while ``running``
     - pclk to clk
     - ``job_start`` 3 to 4 ``clk`` cycles after the write
   * - ``cfg_toggle`` with the nine SSB fields
     - toggle and acknowledgement
     - pclk to clk
     - ``cfg_valid`` 1 ``pclk`` and 3 to 4 ``clk`` cycles after the write
   * - ``restore_toggle`` with the SSB fields and ``CORR_*``
     - toggle and acknowledgement
     - pclk to clk
     - ``cfg_valid`` and ``restore_valid`` 3 to 4 ``clk`` cycles after the
       toggle
   * - ``cfg_ack``, ``restore_ack``
     - acknowledgement level
     - clk to pclk
     - ``ssb_pending`` falls 3 to 5 ``pclk`` cycles after the write
   * - ``done_toggle`` with the job results
     - toggle and acknowledgement
     - clk to pclk
     - ``JOB_STATUS`` and ``EVENTS.job_done`` 2 ``clk`` and 2 to 3 ``pclk``
       cycles after ``job_done``
   * - ``status_toggle`` with events, SSB status and the last accepted record
     - toggle and acknowledgement
     - clk to pclk
     - ``SSB_*`` and ``CORR_*`` 2 ``clk`` and 2 to 3 ``pclk`` cycles after
       the event, ``EVENTS`` one ``pclk`` cycle later
   * - ``busy``
     - level
     - clk to pclk
     - ``STATUS.job_busy`` 1 ``clk`` and 2 to 3 ``pclk`` cycles
   * - ``rst_n``, ``presetn``
     - reset synchroniser in each clock
     - pins to both
     - 2 to 3 cycles of the receiving clock

The engine events are one-cycle pulses, and many can come while a status word
is on its way. The clk side therefore collects them in sticky bits and sends
them with the next word, so no event is lost and ``EVENTS`` sees each kind at
least once. The word also carries a copy of the engine's valid flags, last
index, missed flag and metric, taken when the word is sent, and the last
accepted record. ``SSB_STATUS``, ``SSB_METRIC`` and ``CORR_*`` change only
when a word arrives, so they are never read while they change. The event
bits are staged in a pclk register for one cycle before they set ``EVENTS``,
so no ``EVENTS`` flop is gated by clk data directly. A set and a clearing
write in the same cycle leave the bit set.

``STATUS.job_busy`` is the clk side's ``busy``, which is high from the start
pulse until pclk has acknowledged the job's result, so it stays high a few
cycles after the pager's own ``job_busy``. A low ``busy`` thus means that no
completion of an old job can still arrive.

The job fields and the SSB fields go to the engines straight from the pclk
registers, and each engine captures them in the cycle of its pulse. The
crossing paths are bounded by a maximum delay of one ``clk`` period in the
constraints, which is less than the two synchroniser cycles between a change
of the data and the pulse that takes it.

Resets
------

Each reset pin is synchronised by ``pgd_reset_sync`` into both clocks. The
pin is the data input of the first of two flops without reset, and the
active-high reset is the inverted second stage, so the reset is asserted
and released on a clock edge. Every functional flop takes one of these
resets as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Used for
   * - ``u_apb.u_rst_clk``
     - ``rst_n``
     - ``clk``
     - ``rst`` of both engines and of the clk side
   * - ``u_apb.u_preset_clk``
     - ``presetn``
     - ``clk``
     - ignore window on the clk side
   * - ``u_apb.u_preset_pclk``
     - ``presetn``
     - ``pclk``
     - reset of the register file
   * - ``u_apb.u_rst_pclk``
     - ``rst_n``
     - ``pclk``
     - ``STATUS.clk_reset``, clears ``running``, sets the restore request

A reset clears the toggles on its own side, which the other side would see
as a new word. Each side therefore has an ignore window that covers either
reset and three cycles after it, and a receiver inside the window does not
take words. On the clk side the request receivers copy the toggle into their
acknowledgement during the window, so a request that was in flight is
dropped. On the pclk side the receivers of result and status words copy the
toggle only in the window of ``rst_n``, because only a clk reset clears those
toggles. In the window of ``presetn`` alone they hold, and a word that was on
its way when ``presetn`` came is taken after the window. Senders send
nothing while either reset is asserted, and the pclk senders also wait for
the window of ``rst_n``. From release 1.2 the one status word that the clk
side sends after a restore is the exception (see below).

``rst_n`` alone clears both engines and the clk side. The register file keeps
its values. It shows ``STATUS.clk_reset`` and clears ``JOB_STATUS.running``
without setting ``done``, and ``JOB_START`` writes complete with
``apb_pslverr``. When its window ends the register file sends the restore,
which gives the engine the configuration in one pulse pair (``cfg_valid`` and
``restore_valid`` in the same cycle). The restore also carries ``CORR_TIMING``
and ``CORR_FREQ``, but the engine takes the front end's correction from its
own copy, which only both resets together clear (see the SSB engine).
``STATUS.clk_reset`` falls when the restore is acknowledged, at most 90 ns
after ``rst_n`` rises in the testbench. The clk side sends no result or status word before it
has had the restore, so nothing it sends can fall into the pclk window. SSB
register writes during a clk reset complete at once and travel with the
restore.

``presetn`` alone returns the registers to their reset values and queues the
default configuration, which is sent as soon as the synchronised reset has
ended. The senders on pclk wait for the reset but not for the rest of its
window, because the clk window of ``presetn`` always closes 2 to 3 ``clk``
cycles after the pin rises, long before the pclk reset does, and a stale
acknowledgement can only delay a send. An SSB write just after ``presetn``
is therefore held for at most seven cycles (eight allowed). The engines
run on. Until ``STATUS.job_busy`` has been seen low outside both windows, the
job registers and ``JOB_START`` refuse writes with ``apb_pslverr``, and since
``running`` is clear, the end of the old job is taken but not reported.
``CORR_*`` read 0 after ``presetn`` until the next status word brings the
last accepted record again.

Both resets together return everything to its reset state, and
``rst_both`` clears the engine's copy of the accepted correction to zero. A restore that ``presetn`` cuts short is sent again after it. The
clk side passes only the first restore after each ``rst`` to the engine, so
a repeated one changes nothing.

Correction words across a clk reset
-----------------------------------

``CORR_*`` are pclk copies of ``record_*`` on the clk side, which each status
word carries. The engine keeps its own copy of the last accepted record
(``accepted_*``), which takes every handshake on ``fe_corr_*``, also one
inside ``rst``, and which only ``rst_both`` clears. That copy is always right,
because it is what the front end applies. The question is only how the pclk
copy catches up when a reset drops the word that was carrying it.

Take an acceptance at ``clk`` edge A (``fe_corr_valid`` and ``fe_corr_ready``
high). ``accepted_*`` load at A and ``event_accepted`` is high in the next
cycle, so ``pending_events[3]`` is set at A+1. The first send can be at A+2,
where ``record_*`` load ``accepted_*`` and ``status_toggle`` flips. pclk sees
the toggle 2 or 3 ``pclk`` edges later, loads ``CORR_*`` at the edge after
that (T), and sets ``EVENTS.corr_accepted`` one cycle after T. An ``rst_n``
reset whose clk side is first asserted at edge R falls into one of three
cases:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Releases 1.0 and 1.1
     - Release 1.2
   * - R before the send (R = A+1 or A+2, or later while an older word was
       still in flight)
     - ``rst`` clears ``pending_events``, so nothing is sent. ``record_*`` and
       ``CORR_*`` keep the record before A, and so does the restore, which
       reloads ``record_*`` from ``CORR_*``. Wrong until the next
       acceptance.
     - As before until the restore. The cycle after the restore's take,
       ``restore_valid`` starts a send with no event bits, which loads
       ``record_*`` from ``accepted_*``. ``CORR_*`` get the record of A.
   * - R after the send, before pclk took the word
     - ``rst`` clears ``status_toggle``. pclk is inside its window of
       ``rst_n`` and adopts the new level without taking the word. The
       restore then overwrites ``record_*`` with the older ``CORR_*``. Wrong
       until the next acceptance.
     - The same, and the send after the restore brings the record of A.
   * - R after T
     - ``CORR_*`` already hold A, and the restore reloads the same words.
       Right.
     - Right, and the send after the restore repeats A.

Once the reset has ended, pclk sends the restore, and the clk side takes it
at edge R1 (``restore_ack`` follows, ``restore_valid`` and ``restored`` are
set). At R1+1 the status word leaves. Nothing can hold it up: ``rst``
cleared ``status_toggle``, pclk copied the cleared level into ``status_ack``
inside its window, before it sent the restore, so the acknowledgement reached
the clk side several cycles before the restore did. The clk window of
``rst_n`` ended before the restore's take. A ``presetn`` that begins just
then can open the clk window at R1+1, and the send goes out regardless: the
clk side keeps its toggles and words through ``presetn``, pclk does not take
the word inside its own window of ``presetn`` but keeps the toggle's
difference, and takes it after the window. Had the window blocked it, the
``restore_valid`` pulse would be gone, the repeated restore raises none
(``restored`` is set), and ``CORR_*`` would keep the older record until the
next acceptance. pclk sees ``restore_ack`` at some edge P, clears
``restore_needed`` at P+1, and so ``STATUS.clk_reset`` reads 0 in an access
whose setup phase ends at P+2 at the earliest. The status toggle left one
``clk`` cycle after the acknowledgement, so pclk sees it at P, P+1 or P+2
(a one-cycle lead and one metastable sample at most) and loads ``CORR_*`` at
P+3 at the latest. The next access's setup phase ends at P+4, so every read
that follows a read of ``STATUS.clk_reset`` = 0 gets the new words.

The word after the restore carries no event, so ``EVENTS.corr_accepted`` is
not set for a record whose report the reset dropped. That includes a
handshake in the first cycles of the reset, while ``rst_n`` is still on its
way through the synchroniser: the front end has the record, ``accepted_*``
take it, and no report is sent. A word that was sent before the reset and
reaches pclk before its window opens is taken as usual and sets its bits. It carries the engine's
status as well, which ``rst`` has cleared, so ``SSB_STATUS`` and
``SSB_METRIC`` read 0 after the restore instead of the values from before the
reset. After ``presetn`` alone ``CORR_*`` read 0 until the next status word,
which carries ``record_*`` (the clk side keeps it through ``presetn``). After
both resets ``accepted_*`` are zero, and the word after the restore gives
``CORR_*`` = 0.

The engine's copy is cleared only by ``rst_both``, so the block must see
both resets together at power-up, for at least two ``clk`` cycles. Two
separate resets at power-up leave ``accepted_*`` undefined, and release 1.2
then shows them in ``CORR_*`` (release 1.1 showed 0 there, while its engine
used the same undefined copy as its present correction).

We weighed four fixes. Each is a change of the register file that a
metal-only ECO on the release 1.1 layout must be able to make, and the spares
hold no flops.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fix
     - New registers
     - Outcome
   * - Reset ``pending_events[3]`` to 1, so that a word goes out after every
       reset
     - none
     - ``EVENTS.corr_accepted`` is set after every ``rst_n`` and both
       resets, also when nothing was accepted, and the flop's reset logic
       changes. Rejected.
   * - Restore loads ``record_*`` from ``accepted_*`` instead of ``CORR_*``
     - none
     - Mends the clk copy, but nothing carries it to pclk before the next SSB,
       and it rewires the 67 data inputs of the record's load. Rejected.
   * - A sticky "record owed" flag set by ``rst`` and cleared by a send
     - one
     - Works, but needs a flop, so a functional ECO. Rejected because a fix
       without one exists.
   * - ``restore_valid``, a pulse that already exists, starts one send with
       no event, also in a ``presetn`` window, and makes it load
       ``accepted_*``
     - none
     - Three terms in front of the send and record-load decodes, which four
       spare gates make (an ``AO22``, a ``NAND2`` with an ``INV``, and a
       ``NOR2``). Taken.

The RTL keeps the restore's reload of ``record_*``, which is overwritten one
cycle later, because the ECO does not touch its 67 mux cells and the netlist
must stay equal to the RTL register by register.

Minimum reset length
--------------------

A reset must be held for 40 ns, which is four ``pclk`` periods and 50
``clk`` cycles at 800 ps. Two conditions set this length:

- A 40 ns pulse holds four ``pclk`` rising edges. The first and the last may
  catch the pin as it changes and resolve either way, which leaves two sure
  samples, so the synchronised reset in ``pclk`` is high for at least two
  cycles. One cycle resets every pclk flop, and the second covers the
  ``clk_reset`` status and the ignore window, which start from the
  synchronised level.
- ``presetn`` clears the pclk toggles at the third ``pclk`` edge after the
  pin falls at the latest, that is by 30 ns. The change reaches the clk
  receivers 3 ``clk`` cycles later, at about 33 ns. The clk window lasts
  until 2 to 3 ``clk`` cycles after the pin rises plus three more, that is
  45 ns at the earliest, so the change falls inside it with 12 ns to spare.
  For ``rst_n`` the clk toggles change three ``clk`` cycles after the pin
  falls, so ``pclk`` can never see them before the reset itself, and the
  pclk window is open when they arrive.

In ``clk`` the reset is asserted within three cycles, which leaves 47 cycles
for the engines, their clock gates (the latch and one gated edge) and their
pipelines to clear.

Test mode and scan
------------------

In ``test_mode`` each synchronised reset is replaced by its pin (``rst`` is
then ``!rst_n``), so that scan capture can reset the logic directly. In
``func`` the constraints hold ``test_mode`` at 0 and the bypass paths are not
timed. ``scan_en`` enables shift in every scan flop and goes to the test
enable of every clock gate, so a gated unit shifts while its enable is low. The
register file has no SRAM. Chain 15 holds the pclk flops
and chains 0 to 14 the clk flops. The layout flow stitches them, and no chain
may end on a synchroniser's first stage. ``scan_out`` is tied to 0 in the RTL.

Clock gating
------------

Each group of registers that can sit still gets its clock through
``pgd_clock_gate``, an integrated clock gate behind a wrapper. A gate is
enabled in every cycle in which one of its registers may load a new value,
and also while its reset is asserted, because the synchronous reset needs
clock edges to reach the gated flops. Its test enable is ``scan_en``, so
every gate is open in shift. Each enable is built from state the design
already has: a valid, a handshake, a job or SSB in progress, a send or take
of a crossing word, or an APB write. No register or software control was
added for gating. Every SRAM wrapper gates the macro clock with its own
``ce``, so a macro is clocked only on an access, and blocks ``ce`` during
scan shift.

Release 1.2 gated the decoder core, the de-rate-matcher, the output unit,
the estimator and the seven SRAMs, which left 1,281 registers clocked in the
testbench's ``idle`` run. Release 2.0 gates the rest, except where the table
gives a reason. Shares are of release 1.2's idle power of 2.845 mW (run
power-2), taking 1.28 uW for the clock pin of a ``clk`` register and a tenth
of that on ``pclk``.

.. list-table:: Registers clocked in ``idle`` in release 1.2, and their gates
   :header-rows: 1

   * - Unit and group
     - Registers
     - Clock
     - Share
     - Gate in release 2.0, and its enable
   * - SSB input: pin register (``pin_first``, ``pin_data``)
     - 49
     - clk
     - 2.2%
     - ``u_ssb.u_input.u_pin_gate``: a beat taken at the pins
       (``fe_re_valid & ready_q & !pin_hold``) or ``rst``
   * - SSB input: skid register (``skid_first``, ``skid_data``)
     - 49
     - clk
     - 2.2%
     - ``u_skid_gate``: a beat that stalls into it or moves up behind a
       taken one (``pin_valid & (skid_valid == beat_taken)``) or ``rst``
   * - SSB input: even beat
     - 48
     - clk
     - 2.2%
     - ``u_beat_gate``: ``even_take`` or ``rst``
   * - SSB input: buffer write word (``write_half``, ``write_addr``,
       ``write_data``)
     - 137
     - clk
     - 6.1%
     - ``u_write_gate``: a write in the next cycle (``start_new |
       odd_take``) or ``rst``
   * - SSB input: handshake and writer control (``pin_valid``,
       ``skid_valid``, ``ready_q``, ``allocated``, ``half``,
       ``next_half``, ``count``, ``half_full``, ``read_half``,
       ``event_partial``, ``half_new_cfg``, ``write_ce``)
     - 22
     - clk
     - 1.0%
     - ``u_gate``: ``fe_re_valid``, ``pin_valid``, ``skid_valid``,
       ``write_ce``, ``event_partial``, ``release_half``, ``cfg_taken``,
       ``ready_q != restored`` or ``rst``
   * - SSB engine: held configuration (``pending_*``)
     - 119
     - clk
     - 5.3%
     - ``u_ssb.u_config_gate``: ``cfg_valid`` or ``rst``
   * - SSB engine: accepted record (``accepted_*``) and correction port
       words (``fe_corr_timing``, ``_freq``, ``_ssb``)
     - 134
     - clk
     - 6.0%
     - ``u_ssb.u_corr_gate``: the handshake on ``fe_corr_*``,
       ``record_load``, ``rst`` or ``rst_both``
   * - SSB engine: ``cfg_pending``, ``pending_enable``, ``restored``,
       ``event_accepted``, ``fe_corr_valid``
     - 5
     - clk
     - 0.2%
     - none: single control flops
   * - APB clk side: job result words (``done_*``)
     - 28
     - clk
     - 1.3%
     - ``u_apb.u_clk_side.u_done_gate``: ``job_done`` or ``rst``
   * - APB clk side: status words (``status_events``, ``_valid_flags``,
       ``_index``, ``_missed``, ``_metric_word``) and the last accepted
       record (``record_*``)
     - 115
     - clk
     - 5.1%
     - ``u_apb.u_clk_side.u_status_gate``: ``status_send``, the restore's
       first take (``restore_take & !restored``) or ``rst``
   * - APB clk side: synchronisers, reset synchronisers and the window count
     - 16
     - clk
     - 0.7%
     - none: a synchroniser must sample every edge
   * - APB clk side: toggles, seen levels, request pulses, ``busy``,
       pending events
     - 16
     - clk
     - 0.7%
     - none: they follow the synchronisers every cycle
   * - Pager: job fields, size check pipeline, job status and the job
       sequence
     - 123
     - clk
     - 5.5%
     - ``u_pager.u_job_gate``: ``job_start``, ``job_busy``, ``job_done``
       or ``rst``
   * - Register file: job and SSB configuration fields
     - 208
     - pclk
     - 0.9%
     - ``u_apb.u_registers.u_config_gate``: an APB write or ``rst``
   * - Register file: SSB status, accepted record, staged events
     - 115
     - pclk
     - 0.5%
     - ``u_status_gate``: ``status_take`` or ``rst``
   * - Register file: job result and cycles
     - 28
     - pclk
     - 0.1%
     - ``u_result_gate``: ``start``, ``job_finished`` or ``rst``
   * - Register file: read data
     - 32
     - pclk
     - 0.1%
     - ``u_read_gate``: ``commit`` or ``rst``
   * - Register file: synchronisers, toggles, acknowledgements, windows,
       ``EVENTS``, ``pready``, ``pslverr`` and flags
     - 37
     - pclk
     - 0.2%
     - none: they follow the crossings every cycle or are single flops

Every gate's enable covers each cycle in which one of its registers may load
a value that is later read, so the block's ports see exactly what release
1.2 showed. Where a register loaded in every cycle before (the pin, skid and
write registers of the SSB input), it now holds its value while its valid
flag or ``write_ce`` says that nothing reads it. ``write_ce`` itself must
clear one cycle after the last write, so the input gate's enable includes
it. A gate whose enable missed that term would leave ``write_ce`` high, and
every later read of the RE buffer would turn into a write.

The ten new ``clk`` gates hold 824 registers and the four ``pclk`` gates
383, which leaves 37 ``clk`` and 37 ``pclk`` registers clocked in ``idle``.
Release 1.2's routed netlist draws 2.857 mW in ``idle`` under release 1.2's
testbench (run release12-power). The gates take about 1.10 mW of clock pin
power away. In release 1.2's ``ssb_track`` run, opening the estimator's gate
added about 0.23 uW of clock tree power for each register clocked at the
full rate, which puts the tree's fall at about 0.20 mW. Each new gate's own
clock pin costs about 2 uW. The estimate is therefore about 1.58 mW, only
0.03 mW under the target, so the layout keeps a second measure ready that
does not touch the function: cells with setup slack move from SLVT to LVT,
since the logic's leakage is 0.185 mW of the idle figure.

What still toggles in ``idle`` is the tree from the root to the 21 gates of
``clk`` and the four of ``pclk``, the leaves of the free registers, and the
gates' own clock pins. Each gate is placed with the group it feeds, and the
tree builder balances the gated branches against the free ones, so the port
registers behind the input and correction gates keep their skew against the
mean arrival.

The SSB input has five gates rather than one. With one gate, its 305
registers were clocked in every cycle of an SSB, from the first beat until
the writer was still, which added 0.27 nJ to each SSB (run power-3). The
data words now take a clock only when they load a value that is read, so
during an SSB the pin word is clocked on each beat taken, the even beat and
the write word on every second beat, and the skid word only around a stall.

A gate's enable is timed against the gate's clock pin, which sits earlier in
the tree than the registers it feeds, so a gate's enable has less of the
period than a register path. The enables above are one or two gates of logic
from a flop, or from ``fe_re_valid`` and ``fe_corr_ready`` with their 380 ps
budget. The two port enables leave about 400 ps at SS.

Verification
------------

The clock gates are checked against release 1.2 by the lockstep benches in
``tests/gating/``. Each bench runs one of the five changed modules
(``pgd_ssb_input``, ``pgd_ssb_engine``, ``pgd_apb_clk_side``,
``pgd_apb_registers``, ``pgd_pager``) beside its release 1.2 version, taken
from the repository's history, under the same random inputs, and every
output that is read downstream must agree in every cycle. Each new gate must
be seen both open and closed. Two planted faults, ``write_ce`` left out of
the SSB input's control gate and the restore term inverted in the clk side's
status gate, must each make a bench fail.

``tests/unit/apb/run.sh`` runs the unit testbench of ``pgd_apb`` in
Verilator from eight random start states, with stand-ins for the pager and
the SSB engine. ``tests/unit/apb/planted_faults.sh`` runs it on faulty copies of
the RTL, each of which must fail.

.. list-table::
   :header-rows: 1

   * - Phase
     - Checks
   * - reset values and addresses
     - every register's reset value, unlisted and misaligned addresses,
       read-only writes, field masks
   * - SSB configuration
     - one configuration a write with all nine fields, ``ssb_pending``,
       ``apb_pready`` hold of at most eight cycles
   * - job
     - fields at the pager, ``running``, ``apb_pslverr`` while running,
       ``JOB_STATUS``, ``JOB_CYCLES``, ``EVENTS.job_done``
   * - events
     - each event bit, ``SSB_STATUS``, ``SSB_METRIC``, the last of two close
       records in ``CORR_*``, set against clear in the same cycle
   * - ``rst_n`` alone
     - 43 cycles (40 ns at the bench's 941 ps), swept over the job start, the job end and a status word;
       no false start, a lost job is neither done nor running, one restore
       with ``CORR_*`` and the configuration, refused ``JOB_START``
   * - ``rst_n`` across an acceptance (release 1.2)
     - ``rst_n`` at 43 cycles (941 ps) from 4 before to 44 after the stand-in engine's
       handshake, with each case hit (before the send, in flight, taken);
       ``CORR_*`` hold the accepted record and ``SSB_STATUS`` and
       ``SSB_METRIC`` read 0 once ``STATUS.clk_reset`` reads 0
   * - ``presetn`` at the restore (release 1.2)
     - ``rst_n`` that drops the report of an acceptance, then ``presetn`` in
       100 ps steps from the ``pclk`` edge of the restore, with the clk window
       open at ``restore_valid`` in at least one step; every
       ``restore_valid`` starts a status send, and ``CORR_*`` hold the
       accepted record after the next update
   * - ``presetn`` alone
     - four periods, swept over a job, an event and an SSB write, with the
       toggles at both levels; no start, the old end unreported, job writes
       refused while busy, one default configuration and no restore, the
       hold of an SSB write just after the reset
   * - both resets
     - swept offsets between the two, and ``presetn`` swept over the
       restore; one restore, zero correction, default configuration
   * - first access
     - an access in the first cycle after each reset
   * - ``test_mode``
     - ``rst`` follows the pin
