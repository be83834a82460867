Quarry-PGD interface
====================

The block has two engines behind one APB register file. The SSB engine takes
the serving cell's SSBs from the front-end FFT and returns timing and frequency
corrections. The paging decoder takes the demapper's LLRs for one code block,
decodes it and streams the transport block out. Everything but the register
file runs on ``clk``; the register file runs on ``pclk``.

Ports
-----

Every input is sampled by a flop next to its pin, and every output comes from
a flop. Valid/ready ports follow the usual rule: a beat moves on a rising edge
of ``clk`` where both are high, valid never waits for ready, and data is held
while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - main clock, 800 ps in ``func`` (941 ps in releases 1.0 to 3.0)
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk`` domain reset, active low, asynchronous at the pin
   * - ``fe_re_valid``, ``fe_re_ready``
     - in, out
     - 1
     - west
     - RE beat handshake
   * - ``fe_re_first``
     - in
     - 1
     - west
     - first beat of an SSB
   * - ``fe_re_data``
     - in
     - 48
     - west
     - two REs a beat, see `SSB input`_
   * - ``fe_corr_valid``, ``fe_corr_ready``
     - out, in
     - 1
     - west
     - correction record handshake
   * - ``fe_corr_timing``
     - out
     - 32
     - west
     - timing correction, Q16.16 samples at 7.68 Msps, modulo 2^32
   * - ``fe_corr_freq``
     - out
     - 32
     - west
     - frequency correction, signed, 2^-32 cycles a sample
   * - ``fe_corr_ssb``
     - out
     - 3
     - west
     - SSB index of the record (the serving index)
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1
     - west
     - LLR beat handshake
   * - ``llr_first``, ``llr_last``
     - in
     - 1
     - west
     - first and last beat of an LLR frame
   * - ``llr_data``
     - in
     - 48
     - west
     - eight 6-bit two's complement LLRs, the first in bits 5:0
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1
     - east
     - decoded data handshake
   * - ``dec_data``
     - out
     - 64
     - east
     - transport block bits, see `Decoded data`_
   * - ``dec_keep``
     - out
     - 8
     - east
     - byte enables, all ones but on the last beat
   * - ``dec_last``
     - out
     - 1
     - east
     - last beat of a transport block
   * - ``dec_crc_ok``
     - out
     - 1
     - east
     - CRC result, valid with ``dec_last``
   * - ``pclk``, ``presetn``
     - in
     - 1
     - east
     - APB clock (10 ns) and reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - east
     - APB4 control, without ``pprot`` and ``pstrb``
   * - ``apb_paddr``
     - in
     - 12
     - east
     - byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - east
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - east
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - west
     - scan chains 0 to 15

``fe_re_ready``, ``llr_ready``, ``dec_valid`` and ``fe_corr_valid`` come
straight from flops. While the logic behind a port is in reset, its ready or
valid output is low, so no transfer takes place.

SSB input
---------

An SSB is 480 beats: symbols 0 to 3 of the SS/PBCH block in that order, and in
each symbol subcarriers 0 to 239, two a beat. Bits 23:0 carry the even
subcarrier k and bits 47:24 subcarrier k + 1. Each RE is 12-bit two's
complement I in its low half and Q in its high half. ``fe_re_first`` is high
on beat 0 of every SSB and low on the others.

A beat with ``fe_re_first`` before beat 480 of the SSB in progress discards
that SSB, sets ``EVENTS.re_partial`` and starts a new SSB with that beat.
Beats that arrive without a preceding ``fe_re_first`` (after reset, or after
480 beats) are dropped. The engine holds two SSBs. ``fe_re_ready`` is low only
while both halves of the RE buffer hold SSBs that are not yet estimated, and
while the engine is in reset or waits for its state after a reset (see
`Resets`_).

Correction records
------------------

After each SSB the engine estimates timing and frequency and finds the SSB
index among the eight hypotheses. An SSB whose detection metric lies below
``SSB_THRESHOLD`` is missed and changes no loop state. A detected SSB updates the
loops of its index. A record is sent on ``fe_corr_*`` after every update of
the serving index, and after a change of ``SSB_SERVING`` to an index whose
state is valid. No record is sent for an index whose state is not valid; after
a change to such an index the front end keeps its present correction until
the first update of that index.

The record carries the loop's absolute estimate of the serving beam's offset.
The front end applies the signed difference between a new word and the last
word that it accepted, taken modulo 2^32 for the timing word, so the timing
word can wrap without a jump. An SSB is measured against the last record that
the front end accepted before the edge that takes its first beat at the pins
(a record accepted on that edge may count either way). Releases 1.0 to 4.0
take a record accepted while that first beat waits for a buffer half as the
SSB's correction, which is their erratum, mended in release 4.1. Timing is positive when the SSB arrives late in
the FFT window, in Q16.16 samples at 7.68 Msps. Frequency is positive when the
received carrier is above the nominal one, in units of 2^-32 cycles a sample
at 7.68 Msps (2 kHz is 1,118,481).

An index whose state has had no update for ``SSB_STALE.bursts`` estimated
SSBs, detected or missed, loses its valid flag, and its next detected SSB loads its state
from the measurement.

The record of an SSB leaves within 2,000 ``clk`` cycles of the SSB's last RE
beat. A second record that becomes due while one waits for
``fe_corr_ready`` replaces it.

LLR input
---------

An LLR frame is the ``E`` rate-matched LLRs of one code block, eight a beat,
framed by ``llr_first`` on its first beat and ``llr_last`` on its last. A
positive LLR means bit 0. In the last beat of a frame only the first
``E mod 8`` LLRs count when ``E`` is not a multiple of 8.

``llr_ready`` is low while no job waits for LLRs. A started job drops beats
until a beat with ``llr_first``, takes its ``E`` LLRs from there, and then
drops the rest of the frame up to and including ``llr_last``. An ``llr_last``
before ``E`` LLRs ends the input, and the missing positions count as 0. A
rejected job drops one frame, from ``llr_first`` through ``llr_last``.

Decoded data
------------

A transport block of TBS bits a_0 .. a_(TBS-1) leaves in ceil(TBS / 64) beats.
Bit a_n is in beat n / 64, byte (n mod 64) / 8, at bit 7 - (n mod 8) of that
byte, and byte b occupies ``dec_data[8b+7:8b]``, so each byte is sent MSB
first as in TS 38.212. ``dec_keep`` has a one for each byte that holds TB bits
(TBS is a multiple of 8). Bytes whose ``dec_keep`` bit is 0 carry no data,
and their value is free. The CRC bits are not sent. ``dec_crc_ok`` is high on
the last beat when the CRC of the decoded block holds.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Reads of undefined
bits return 0. An access to an address that is not listed completes with
``apb_pslverr`` and reads 0. ``apb_pready`` is high in the access phase unless
a table entry says otherwise. An access during ``presetn`` waits with
``apb_pready`` low and is carried out when the reset has ended, under the
rules that hold then.

A write to a read-only (RO) register changes nothing in any release. Release
1.0 completes it without ``apb_pslverr``, and releases 1.1, 1.2 and 2.0 complete it
with ``apb_pslverr``. Release 1.2 also keeps ``CORR_*`` current through a
``rst_n`` reset, and ``SSB_STATUS`` and ``SSB_METRIC`` then read 0 instead of
their values from before the reset (see `Resets`_). Release 2.0 behaves
exactly as release 1.2 at every port and register and reads the same ``ID``,
because it changes only the clocking inside. Software tells the releases up
to 1.2 apart by ``ID``. Reads, writes to the other registers and the error
of an unlisted address are the same in every release.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50474401 (1.0), 0x50474402 (1.1), 0x50474403 (1.2 and 2.0)
     - block identifier, which gives the release
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``clk_reset``: the ``clk`` domain is in reset or restoring its state;
       [1] ``job_busy``: the decoder is busy, synchronised from ``clk``;
       [2] ``ssb_pending``: an SSB configuration is on its way to ``clk``
   * - 0x008
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``job_done``; [1] ``ssb_update``: a loop was updated;
       [2] ``ssb_missed``; [3] ``re_partial``; [4] ``corr_accepted``: the front
       end accepted a record
   * - 0x010
     - ``JOB_SIZE``
     - RW
     - 0
     - [9:0] ``tbs`` in bits; [16] ``crc16``: 1 selects CRC16, 0 CRC24A
   * - 0x014
     - ``JOB_CODE``
     - RW
     - 0
     - [6:0] ``zc``; [10:8] ``ils``; [13:12] ``rv``; [18:16] ``qm`` (2, 4 or
       6); [27:24] ``max_iter`` (1 to 8)
   * - 0x018
     - ``JOB_E``
     - RW
     - 0
     - [15:0] ``e``, LLRs in the frame
   * - 0x01C
     - ``JOB_START``
     - WO
     - 0
     - writing 1 to [0] starts a job
   * - 0x020
     - ``JOB_STATUS``
     - RO
     - 0
     - [3:0] ``iterations``; [4] ``crc_ok``; [5] ``parity_ok``;
       [11:8] ``reject``; [13:12] ``llr``; [16] ``done``; [17] ``running``
   * - 0x024
     - ``JOB_CYCLES``
     - RO
     - 0
     - [15:0] ``clk`` cycles of the longest full iteration of the last job
   * - 0x040
     - ``SSB_CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x044
     - ``SSB_CELL``
     - RW
     - 0
     - [9:0] ``n_id``, physical cell identity 0 to 1007, other values are not
       allowed
   * - 0x048
     - ``SSB_SERVING``
     - RW
     - 0
     - [2:0] ``index``, the serving SSB index
   * - 0x04C
     - ``SSB_THRESHOLD``
     - RW
     - 0x00800000
     - [31:0] detection threshold on the metric
   * - 0x050
     - ``SSB_SPACING``
     - RW
     - 1096
     - [11:0] samples between the starts of symbols 1 and 3, 1 to 4095, 0 is
       not allowed
   * - 0x054
     - ``LOOP_TIMING``
     - RW
     - 0x00010703
     - [4:0] ``shift``, [12:8] ``integral``, [16] ``integral_on``; the other
       bits read back as written and have no effect
   * - 0x058
     - ``LOOP_FREQ``
     - RW
     - 0x00010703
     - frequency loop, fields as ``LOOP_TIMING``
   * - 0x05C
     - ``LOOP_COUPLING``
     - RW
     - 0xFEAEF52D
     - frequency to timing drift coefficient
   * - 0x060
     - ``SSB_STALE``
     - RW
     - 16
     - [7:0] ``bursts``; 0 keeps a state valid for ever
   * - 0x064
     - ``SSB_STATUS``
     - RO
     - 0
     - [7:0] ``valid`` flags; [10:8] ``last_index``; [11] ``last_missed``
   * - 0x068
     - ``SSB_METRIC``
     - RO
     - 0
     - detection metric of the last SSB
   * - 0x070
     - ``CORR_TIMING``
     - RO
     - 0
     - timing word of the last record the front end accepted
   * - 0x074
     - ``CORR_FREQ``
     - RO
     - 0
     - frequency word of that record
   * - 0x078
     - ``CORR_SSB``
     - RO
     - 0
     - [2:0] index of that record

Job
---

The decoder has 48 lanes, so it takes lifting sizes up to Zc = 48. With
Kb = 8 that holds K' up to 384, which is a transport block of 360 bits with
CRC24A or 368 bits with CRC16.

Software writes ``JOB_SIZE``, ``JOB_CODE`` and ``JOB_E`` and then writes
``JOB_START``. The block checks the fields first. A job that passes is
decoded, and a job that fails is rejected with a code, takes no LLRs but one
frame that it drops, and sends no data. Either way ``JOB_STATUS.done`` and
``EVENTS.job_done`` are set at the end. A start clears every ``JOB_STATUS``
field but ``running``, and ``JOB_CYCLES`` keeps the last job's figure until
the new job ends. A rejected job reports its code with the other fields and
``JOB_CYCLES`` at 0.

.. list-table::
   :header-rows: 1

   * - ``reject``
     - Cause
   * - 0
     - accepted
   * - 1
     - ``qm`` is not 2, 4 or 6
   * - 2
     - ``zc`` is not in set ``ils`` of TS 38.212, Table 5.3.2-1, or exceeds 48
   * - 3
     - ``zc`` is not the lifting size that TS 38.212, section 5.2.2, gives for K' = TBS + L
   * - 4
     - ``e`` is 0, not a multiple of ``qm``, or above 8,192
   * - 5
     - ``max_iter`` is not 1 to 8
   * - 6
     - ``tbs`` is 0 or not a multiple of 8

.. list-table::
   :header-rows: 1

   * - ``llr``
     - Meaning
   * - 0
     - the frame held exactly ``e`` LLRs
   * - 1
     - ``llr_last`` came early, the missing LLRs counted as 0
   * - 2
     - the frame was longer, the extra beats were dropped

Cycle timing by release
-----------------------

Release 4.0 runs ``clk`` at 800 ps and moves some work inside the block to
other cycles. Every port carries the same transactions in the same order as
in release 3.0, and each ready signal follows the same rule in every cycle.
As in release 3.0, the RE input takes a beat in every cycle in which
``fe_re_ready`` is high, and the LLR input one beat every 12, 16 or 20 cycles
for Qm 2, 4 and 6. What depends on cycle
timing by design is given by its rule, not by a cycle count:

- ``JOB_CYCLES`` counts the cycles of the longest full iteration of the
  last job, as before, and so reads more in release 4.0: at most 569 at 48
  lanes, where release 3.0 read at most 551. The bound is 800.
- The ``STATUS`` and ``EVENTS`` bits change in the same order as before, at
  cycles that may differ.
- When a second correction record becomes due while one waits for
  ``fe_corr_ready``, the latest due record is the one delivered.

.. list-table:: Latencies (the top-level testbench's workload run; llr_ready from the paging unit testbench)
   :header-rows: 1

   * - Figure
     - Release 3.0 (941 ps)
     - Release 4.0 (800 ps)
     - Bound
   * - Decoder iteration, cycles
     - 551 (518 ns)
     - 569 (455 ns)
     - 800 cycles
   * - SSB record after the last RE, cycles
     - 569 (535 ns)
     - 569 (455 ns)
     - 2,000 cycles
   * - ``llr_ready`` after ``job_start`` for Qm 2, 4 and 6, cycles
     - 148, 184, 220
     - 148, 184, 220
     -

Requests that meet
------------------

- A write to ``JOB_SIZE``, ``JOB_CODE``, ``JOB_E`` or ``JOB_START`` while
  ``JOB_STATUS.running`` is set completes with ``apb_pslverr`` and changes
  nothing. ``running`` is set by a start and cleared when the job ends.
- A write to ``JOB_START`` while ``STATUS.clk_reset`` is set completes with
  ``apb_pslverr`` and starts nothing.
- After a ``presetn`` reset the register file does not know whether a job is
  still running. Until it has seen ``STATUS.job_busy`` low, writes to the job
  registers and ``JOB_START`` complete with ``apb_pslverr``, and the end of
  the job that was running is not reported.
- The SSB registers (0x040 to 0x060) are taken by the ``clk`` domain together.
  A write to one of them while ``STATUS.ssb_pending`` is set holds
  ``apb_pready`` low until the previous configuration has been taken (at most
  eight ``pclk`` cycles). A configuration that reaches the ``clk`` side
  (one ``pclk`` and 3 to 4 ``clk`` cycles after the write) before an SSB's
  first beat applies to that SSB. For one that arrives while an SSB is sent
  or waits for its estimate, that SSB or the next is free. Every SSB is
  estimated with one configuration.
- A change of ``SSB_SERVING`` while a record waits for ``fe_corr_ready``
  replaces that record with one of the new index, or withdraws it when the
  new index has no valid state. ``fe_corr_valid`` stays high in the
  replacement case, so the front end sees one record.
- A record that waits for ``fe_corr_ready`` stays when its index goes stale.
- When both RE buffer halves hold SSBs that are not yet estimated,
  ``fe_re_ready`` is low and the front end waits.
- SSB and paging traffic run at the same time and share nothing but the
  register file. Their order is free.
- ``EVENTS`` bits set by the hardware in the same ``pclk`` cycle as a write
  of 1 that clears them stay set.

Resets
------

Each reset must be held low for at least 40 ns (four ``pclk`` periods, 50
``clk`` cycles at 800 ps), with both clocks running. Either may start and end at any
time relative to the other.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Both engines are cleared. ``fe_re_ready``, ``llr_ready``,
       ``fe_corr_valid`` and ``dec_valid`` go low within 3 ``clk`` cycles and
       stay low until the reset has ended. The register file keeps its
       values (in release 1.2 apart from the SSB status and ``CORR_*``,
       below), shows ``STATUS.clk_reset``, clears ``JOB_STATUS.running`` and
       refuses ``JOB_START``. When the reset ends it sends the SSB
       configuration back to the SSB engine. The engine keeps the last record
       that the front end accepted through the reset, because the front end
       keeps applying it, and takes it as the present correction for the
       next SSB. ``fe_re_ready`` rises once the configuration has arrived. A
       job that was running is lost and reported as neither done nor
       running. In release 1.2, once ``STATUS.clk_reset`` reads 0, ``CORR_*``
       hold the last record that the front end accepted, also one accepted
       just before or during the reset, and ``SSB_STATUS`` and
       ``SSB_METRIC`` read 0 (the cleared engine). The status word that
       brings them sets no ``EVENTS`` bit.
   * - ``presetn`` alone
     - The registers return to their reset values. The engines finish the
       SSB or job in progress with the old values. The default SSB
       configuration is then sent to the ``clk`` domain and applies from the
       next SSB. ``CORR_*`` read 0 until the next SSB status arrives, which
       brings the last accepted record back.
   * - both
     - Everything returns to its reset state, and the SSB engine takes the
       front end's correction as zero, which ``CORR_*`` then show. Both
       resets count as one when they are asserted together for at least two
       ``clk`` cycles. At power-up both resets must be asserted together so.

``EVENTS.corr_accepted`` is set once for each record that the front end
accepts, when its report reaches ``pclk``. An ``rst_n`` reset that begins
before the report has reached ``pclk`` (the acceptance may even fall in the
first cycles of the reset) drops the report, so the bit is not set for that
record, but ``CORR_*`` hold it in release 1.2, also when a ``presetn`` starts
as the ``rst_n`` reset ends. Releases 1.0 and 1.1 then show the record before
it until the next acceptance. That is their erratum, and it is fixed in
release 1.2.

A reset changes no toggle or handshake in a way that the other domain takes as
an event: each side ignores its crossing synchronisers while either reset is
active and for three cycles after.

In ``test_mode`` each synchronised reset is replaced by its pin, so that scan
capture can reset the logic directly.
