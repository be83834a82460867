Paging chain
============

The paging chain (``pgd_pager``, ``rtl/page/``) turns one LLR frame into one decoded
transport block. A job starts with its fields, which the pager holds for the whole job
because the register file may be reset while it runs. The job check takes two cycles. An
accepted job then goes through the de-rate-matcher, which builds the APP image of the code
block in the decoder core's memory, the core (``u_dec``), and the output unit, which reads
the hard decisions back, checks the CRC and streams the block out. A rejected job only
drops one LLR frame. The job ends when the last output beat has been taken and the LLR
frame has ended, whichever comes later, and ``job_done`` pulses then.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``pgd_pager``
     - job fields, job sequence, status, the two clock gates, the core instance
   * - ``pgd_page_check``
     - reject code
   * - ``pgd_page_llr_input``
     - two-entry input buffer and the frame rules
   * - ``pgd_page_derate``
     - geometry, initial APP image, saturating accumulation through the core's load port
   * - ``pgd_page_divider``
     - 16-step restoring divider for the geometry
   * - ``pgd_page_output``
     - hard-decision read, CRC, 64-bit packer

Job check
---------

The checks below run in code order, and the lowest failing code is reported. K' is
TBS + L with L = 24 for CRC24A and 16 for CRC16. Kb follows TS 38.212, section 5.2.2, for
base graph 2 (10 if K' > 640, 9 if K' > 560, 8 if K' > 192, else 6).

.. list-table::
   :header-rows: 1

   * - Code
     - The job is rejected when
   * - 1
     - ``qm`` is not 2, 4 or 6
   * - 2
     - ``zc`` is below 2, above ``LANES``, or not of the form a·2^j with a of set ``ils``
       (a = 2, 3, 5, 7, 9, 11, 13, 15 for sets 0 to 7, TS 38.212, Table 5.3.2-1)
   * - 3
     - ``zc`` is not the smallest lifting size of any set with Kb·Zc ≥ K'
   * - 4
     - ``e`` is 0, not a multiple of ``qm``, or above 8,192
   * - 5
     - ``max_iter`` is not 1 to 8
   * - 6
     - ``tbs`` is 0 or not a multiple of 8

Code 3 needs no table. Every size to 16 is a lifting size, then every even size to 32 and
every multiple of 4 to 64, so the next smaller size below Zc is Zc − 1, Zc − 2 or Zc − 4,
and we check Kb·Zc ≥ K' and Kb·(that size) < K'. A block that 48 lanes can't hold fails
here, because its Zc would have to be 52 or more. With 48 lanes the largest blocks are
TBS 360 with CRC24A and TBS 368 with CRC16 (K' = 384, Kb = 8, Zc = 48).

Both products are formed in the first cycle of the check and compared in the second. To
keep the first cycle short at 800 ps, Kb comes from comparing TBS with the bounds less L
(TBS > 624 with CRC16 is K' > 640), and each product is a constant multiple of Zc chosen
by Kb. The smaller size enters as Kb·Zc − Kb·2^s, with s = 0, 1 or 2 for a step of 1, 2
or 4, which equals Kb·(Zc − 2^s) for every Zc from 1 up. The check reads its own copy of
``zc``, loaded with the job fields, because the pager's ``zc`` also feeds the core.

The capacity of 8,192 LLRs bounds the frame at 1,024 beats. A rejected job reports its
code with ``iterations``, ``crc_ok``, ``parity_ok`` and ``llr`` at 0.

LLR input
---------

``llr_valid``, ``llr_first``, ``llr_last`` and ``llr_data`` go straight into a two-entry
buffer, and ``llr_ready`` comes from a flop that is high while the job waits for LLRs and
the buffer has room. The frame rules act on the head of the buffer:

- Beats before a beat with ``llr_first`` are dropped, whatever their ``llr_last``.
- From that beat on, eight LLRs a beat are taken until E LLRs are in. The last of these
  beats counts only its first E mod 8 LLRs when E is not a multiple of 8.
- If ``llr_last`` comes before E LLRs, the input ends there and the positions that got no
  LLR keep their initial value (``llr`` = 1).
- Beats after the E-th LLR are dropped through ``llr_last`` (``llr`` = 2 if there was at
  least one such beat).
- ``llr_first`` inside a frame has no effect.
- A rejected job drops the beats before ``llr_first`` and then the frame from
  ``llr_first`` through ``llr_last``.

Once a beat with ``llr_last`` has been taken into the buffer, ``llr_ready`` stays low until
that beat has been handled, so the next frame is never taken while the job still owns the
input. A junk beat with ``llr_last`` before the frame costs one idle cycle.

The LLR value −32 counts as −31, so the LLRs are symmetric around 0.

De-rate-matcher
---------------

The de-rate-matcher inverts TS 38.212, sections 5.4.2.1 and 5.4.2.2, with N_cb = 50 Zc
and no limited buffer. The codeword has 52 Zc positions n (column n / Zc, lane n mod Zc),
and the circular buffer covers positions 2 Zc to 52 Zc − 1 without the F = 10 Zc − K'
fillers at positions K' to 10 Zc − 1. So the buffer holds N = 40 Zc + K' positions, and a
buffer index f maps to n = f + 2 Zc below K' − 2 Zc and to n = f + F + 2 Zc above. The
start k0 is 0, 13 Zc, 25 Zc or 43 Zc for rv 0 to 3. Each of these lies above the fillers,
so its buffer index is k0 − F (0 for rv 0).

The received LLR r belongs to row i = r mod Qm and column j = r div Qm of the bit
interleaver, and it lands on buffer index (k0 − F + i·E/Qm + j) mod N. Each row therefore
walks the buffer one position a LLR from its own start, and the hardware keeps one pointer
(column, lane) a row. At the start of a job a small divider gives K' / Zc (the filler
column and lane), E / Qm, (E / Qm) mod N, and then each row's start as a column and lane.
The pointer steps lane by lane, jumps from position K' − 1 to column 10 lane 0 over the
fillers, and wraps from column 51 lane Zc − 1 to column 2 lane 0.

Before the first LLR all 52 columns are written with their initial values: +127 at the
filler positions and 0 everywhere else, the punctured columns 0 and 1 and the lanes at and
above Zc included. This also clears whatever the macros held after power-up.

Every LLR is added to its position with 8-bit saturation (the sum is clipped to
[−127, 127] after each add). Because of the saturation the result depends on the order of
the adds, so the order is fixed:

- beats in arrival order,
- inside a beat, rows in increasing order,
- inside a row, LLRs in arrival order.

The order never depends on stalls. For Qm = 2 the LLRs of a beat are added as 0, 2, 4, 6,
1, 3, 5, 7, and for Qm = 4 as 0, 4, 1, 5, 2, 6, 3, 7. For Qm = 6 it depends on the row of
the beat's first LLR, which cycles through 0, 2 and 4 from beat to beat.

The accumulator holds one column word (48 lanes of 8 bits) in a register that drives the
load port's write data. An LLR in the held column is added in one cycle. An LLR in another
column costs two more cycles: the new column is read, and in the cycle its data arrives
the held word is written back. The next LLR is looked at one cycle ahead, so that the read
goes out while the last add into the old column is made. After the last LLR the held word
is written back and the core is started.

Example. TBS 8 with CRC16 gives K' = 24, Zc = 4 (set 0), F = 16 and N = 184. With rv 0,
Qm = 4 and E = 400 each row has 100 LLRs and the rows start at buffer indexes 0, 100, 16
and 116. Row 0 runs through positions 8 to 23, jumps over the fillers 24 to 39, and goes
on at 40. Position 40 (column 10, lane 0) is buffer index 16. It gets LLR 2 (row 2,
column 0, beat 0), then LLR 64 (row 0, column 16, beat 8) and LLR 339 (row 3, column 84,
beat 42), added to the initial 0 in that order.

Throughput
~~~~~~~~~~

A beat takes eight add cycles and two cycles for each change of column, and the rows of a
beat usually sit in different columns. The figures below were measured in the unit
testbench with the LLR source never idle. They hardly depend on Zc (4 to 48 measured).

.. list-table::
   :header-rows: 1

   * - Qm
     - Cycles a beat
     - LLRs a cycle
     - E = 8,192 at 1.0627 GHz
   * - 2
     - 12
     - 0.67
     - 11.5 µs
   * - 4
     - 16
     - 0.50
     - 15.4 µs
   * - 6
     - 20
     - 0.40
     - 19.3 µs

The set-up before ``llr_ready`` rises takes three divisions, one division a row and 52
column writes. In the unit testbench ``llr_ready`` rises 148 cycles after ``job_start``
for Qm = 2, 184 for Qm = 4 and 220 for Qm = 6 (5 for a rejected job).

Set-up timing
~~~~~~~~~~~~~

At 800 ps the job constants can't each be formed from the job fields in one cycle, so the
set-up spreads their arithmetic over cycles that it already spends, mostly waiting for the
divider. The set-up keeps release 3.0's length, and every transfer at the pager's ports
falls in the same cycle as with release 3.0's RTL (unit testbench, all 37 cases, compared
cycle by cycle).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registered
   * - job start (``IDLE`` with the job active)
     - copy of Zc for the de-rate-matcher
   * - ``GEOMETRY``
     - K' and k0 (0, 13, 25 or 43 Zc)
   * - first cycle of K' / Zc
     - F, N, K' − 2 Zc and the filler-side offset F + 2 Zc
   * - K' / Zc running
     - k0 − F
   * - every cycle
     - index + step (before the wrap at N), whether the index lies below K' − 2 Zc,
       and the codeword position of the index
   * - first cycle of a row's division
     - the next row's buffer index

The divider takes a row's codeword position from a register. The row index moves on in
the first cycle of the current row's division, and its position has settled two cycles
later, long before the 16-step division ends. The first row's index is loaded while
(E / Qm) mod N is divided.

The de-rate-matcher keeps its own copy of Zc, because the pager's ``zc`` also feeds the
core and the job check and sits behind a wide buffer tree. In the accumulation the order
of the next slot (which LLR of the beat and which row) is registered with the slot, so
the LLR select and the row pointer select start from flops.

The figures below are setup slack in ps at 800 ps, SS corner, with ideal clocks and
placement parasitics, from ``make place`` followed by ``make period_study`` with
``STUDY_SPEF=placement``. The first column is that run on release 3.0's RTL (it gives the
same figures as the release 4.0 timing record), and the second is the same run with the
changes above. A path marked "over 60" has no endpoint below 60 ps. Release 3.0's routed
layout timed at 800 ps missed on the same paths by up to 83.4 ps (job check), 70.9 ps (next
row index) and 60.4 ps (divider start). The new RTL has not been routed yet.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0 RTL
     - Release 4.0 RTL
   * - ``zc`` to k0 − F
     - −57.6
     - over 60
   * - slot order to the LLR value of the item
     - −45.8
     - over 60
   * - index + step, wrap at N, to the next row index
     - 8.0
     - over 60
   * - row position into the divider
     - 12.9
     - over 60
   * - job fields to the products of the job check
     - −3.8
     - 24.6
   * - worst endpoint of the de-rate-matcher (with the LLR input and the divider)
     - −57.6
     - 27.4
   * - failing endpoints of the de-rate-matcher and the job check
     - 7
     - 0

The worst de-rate-matcher endpoint is now the saturating add into the held column word,
which was not changed.

Output unit
-----------

After the core is done, the output unit requests the hard decisions of columns 0 to
ceil(K' / Zc) − 1 with ``hd_req`` and ``hd_col`` and shifts each column's Zc bits out, one
bit a cycle. Bit a_n is codeword bit n for n < K'. Every bit goes through the CRC register
(zero initial value, TS 38.212, section 5.1), and the block passes when the remainder over
all K' bits, the attached CRC included, is 0.

.. list-table::
   :header-rows: 1

   * - CRC
     - Polynomial
     - Feedback word
   * - CRC24A
     - D^24 + D^23 + D^18 + D^17 + D^14 + D^11 + D^10 + D^7 + D^6 + D^5 + D^4 + D^3 + D + 1
     - 0x864CFB
   * - CRC16
     - D^16 + D^12 + D^5 + 1
     - 0x1021

The first TBS bits go into a 64-bit packer at bit (n mod 64) XOR 7, which puts bit a_n in
byte (n mod 64) / 8 at bit 7 − (n mod 8). A full packer moves to a staging register and
from there to the output register, so that ``dec_ready`` drives only the output register.
The last beat waits for the L CRC bits behind the block and then carries ``dec_last``,
``dec_crc_ok`` and ``dec_keep`` with one bit for each of its bytes. The other beats have
``dec_keep`` = 0xFF and ``dec_crc_ok`` = 0. For K' = 384 and Zc = 48 the read-out takes
about 440 cycles, most of it the bit-serial CRC.

Status and control
------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``job_busy``
     - flop, high from the cycle after ``job_start`` to ``job_done``
   * - ``job_done``
     - one-cycle pulse at the end of the job
   * - ``job_reject``
     - reject code, valid from the end of the check
   * - ``job_llr_code``
     - 0 exact, 1 short frame, 2 long frame (0 for a rejected job)
   * - ``job_iterations``, ``job_parity_ok``, ``job_iteration_cycles``
     - taken from the core at its ``done``
   * - ``job_crc_ok``
     - CRC result of the block

Every status output is cleared by ``job_start`` and holds from ``job_done`` until the next
start. A ``job_start`` while a job runs is ignored.

The de-rate-matcher (with the LLR input) and the output unit are each behind a
``pgd_clock_gate``. A gate is enabled while the pager has given its unit work, while the
unit is not yet back in its idle state, and while ``rst`` is high. The core gates itself.

Size
----

Synthesized with the rest of the design and every module kept (run unit-sizes), the
pager's own units give these counts. The de-rate-matcher was first estimated at 6,000
cells and the output unit at 2,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - de-rate-matcher, LLR input and divider
     - 4,365
     - 801
   * - output unit
     - 1,191
     - 314
   * - job check
     - 362
     - 39
   * - job control and status
     - 297
     - 84
   * - total, with the two clock gates
     - 6,217
     - 1,238

The held column word alone is 384 of the de-rate-matcher's flops (48 lanes of 8 bits).
The table is release 3.0's. The set-up pipeline of release 4.0 adds 64 flops to the
de-rate-matcher (its copy of Zc included) and 7 to job control (the check's copy of Zc),
and unit-sizes has not been run again.

Verification
------------

``model/paging.py`` is the bit-exact model of the chain. Its receive side de-rate-matches
in the order above, calls the decoder core model in ``model/ldpc.py``, and checks and
packs the output. Its transmit side attaches the CRC, encodes with the base graph of the
set, rate-matches and makes quantised BPSK LLRs over a seeded AWGN channel. A self-test
checks the CRC and the rate matcher against py3gpp's ``nrCRCEncode`` and
``nrRateMatchLDPC``.

``model/gen_paging_cases.py`` writes ``tests/cases/paging.memh`` (37 cases) and a
one-line summary of each case in ``tests/cases/paging_cases.txt``. The cases cover
Zc 4 to 48 in every set, both CRC lengths at TBS 360 and at small blocks, Qm 2, 4 and 6,
rv 0 to 3, E from 104 to 8,192, one iteration and early stop, CRC failures, one job for
each reject code, a short and a long frame, junk beats before a frame and clipped LLRs.

``tests/unit/page/run.sh`` builds the unit testbench with Verilator, from random flop and
memory contents, and replays the vectors through the pager's ports with random gaps on
both streams. It checks every output beat and the status of every job. With
``--standin`` it runs against a behavioural core in ``tests/unit/page/`` that returns
the signs of the loaded APP, and ``+app=FILE`` then also compares the whole APP image at
the core start with the model's (``gen_paging_cases.py --standin --app FILE``).
