Decoder core
============

The decoder core (``pgd_dec_core``) runs layered offset min-sum decoding of
base graph 2 (TS 38.212, Table 5.3.2-3) for lifting sizes from 2 to ``LANES``
(48) and any set index. It holds the 52 APP columns in two 64x256 macros and
the 42 layers' check-node records in two 256x128 macros. Each layer is read
column by column, turned into check-node lane order by a cyclic shift network
(QSN), updated in ``LANES`` check-node lanes and written back in the rotation
of that layer. The sequencer lets the next layer start reading while the
current one waits for its write-back, so two layers are in flight at most.

The bit-exact model is ``model/ldpc.py``, and the RTL matches it bit for bit
and cycle for cycle, including ``iteration_cycles`` and the cycle of ``done``.

Arithmetic
----------

APP values are 8-bit two's complement, saturated to [-127, +127]. A positive
value means bit 0, and the hard decision is 1 when the value is negative.
Check-to-variable messages R have a sign and a 5-bit magnitude. For each layer,
lane and edge e in read order:

#. Q_e = sat(L_e - R_old_e), computed wide and then saturated.
#. mag_e = min(abs(Q_e), 31) and sign_e = (Q_e < 0).
#. min1 is the smallest mag_e, idx the read position of the first edge that has
   it, min2 the smallest magnitude of the other edges, and S the XOR of all
   signs.
#. R_new_e has magnitude max((e == idx ? min2 : min1) - 1, 0) and sign
   S xor sign_e.
#. L_new_e = sat(Q_e + R_new_e).

R_old is formed from the layer's stored record by the rule of step 4. In the first
iteration of a job R_old is 0 for every edge, because the check-node macros
hold no reset value and are not read in that iteration. The lanes take a zero
record instead (a zero record also gives R_old = 0).

Lane i of layer l works on variable (j, (i + s) mod Zc) of column j, where
s = P(l, j) mod Zc. Lanes at and above Zc carry 0 everywhere: the QSN clears
them on its input and output, so their Q, records and write-back are 0.

Column order
------------

Layers run 0 to 41 in every iteration. Inside a layer we read the columns that
the previous layer does not use first, then the shared ones, each group in
ascending order. We write back the columns that the next layer uses first, then
the rest, each group ascending. Layer 0 has no previous layer and layer 41 no
next one, because iterations do not overlap. For example:

.. list-table::
   :header-rows: 1

   * - Layer
     - Read order
     - Write order
   * - 0
     - 0 1 2 3 6 9 10 11
     - 0 3 6 9 11 1 2 10
   * - 1
     - 4 5 7 8 12 0 3 6 9 11
     - 0 3 4 8 12 5 6 7 9 11

The generated ROM (``rtl/dec/pgd_dec_bg2_rom.sv``, from
``model/gen_bg2_rom.py``) lists the 197 edges in read order with their eight
set-index shifts, and in write order with each column's read position.

Pipeline
--------

The sequencer decides in each cycle what both memory ports do in the next
cycle, which we call the port cycle. Relative to the port cycle t of an APP
read, the stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t - 1
     - decision
     - port arbitration, scoreboard, first shift reduction step
   * - t
     - 0
     - APP macro access, second shift reduction step, stored rotation of the
       column
   * - t + 1
     - 1
     - read data into ``app_read_q``, last reduction step and turn ``delta``
   * - t + 2
     - 2
     - QSN stage 1 (groups of eight lanes), R_old from the layer's record
   * - t + 3
     - 3
     - QSN stage 2 and merge, Q = sat(L - R_old) into the lane
   * - t + 4
     - 4
     - magnitude and two-minimum search, Q into the Q store
   * - t + 5 + k
     - 5
     - Q of write k from the Q store, magnitude and sign of R_new, into the
       lane's stage 5 registers
   * - t + 6 + k
     - 6
     - L_new = sat(Q + R_new) of write k into the lane's ``new_value_q``
   * - t + 7 + k
     - 7
     - write-back decision, L_new of write k into ``app_write_q``, parity and
       change flags
   * - t + 8 + k
     - 8
     - APP macro write of write k

Stage 7 is there for the floorplan. The lanes sit in the middle of the
decoder column and ``app_write_q`` sits in bit slices at the APP macro pins, so
L_new is registered in the lane first and only a plain transfer crosses the
column. The stage 5 registers load only with a write and hold their edge until
the next one, so ``new_value_q`` and ``app_write_q`` need no enable.

Stage 5 needs two control values in every lane: the write position, which
chooses min1 or min2, and the one-hot slot of the Q store entry. Both are
registered a cycle early in one copy for each group of eight lanes (six copies
with 48 lanes), the position in the sequencer and the slot in the slot
allocator. A copy drives eight lanes instead of all of them, so each lane sees
a register close by. The copies always hold the same value as the sequencer's
own write position and the allocator's own free slot.

The sequencer also looks the write order up one edge ahead. It keeps the edge
after the current write-back edge in a set of ahead registers, so the position
of the next write, which the slot allocator and the copies need, comes from a
register and not through the ROM. A job start loads edge 0 into the ahead
registers and the cycle after it moves edge 0 on to the current write-back
edge. This costs no cycle, because a job's first write-back comes many cycles
after its start.

Before these two changes the placed design missed the clock in stage 5 by up
to 69 ps, with about 250 ps spent in the buffer tree from the single write
position register to the 48 lanes, and the slot lookup for the next write
missed by 94 ps through the ROM decode. After them the slot allocator and all
but two lanes meet the clock in placement. Lanes 43 and 44 still miss by up to
106 ps, on the path from their own finished ``final_idx`` through the min1 or
min2 choice and the L_new add, where ``final_idx`` also drives the long wires
to the check-node write register.

At 800 ps stage 5 no longer fits in one cycle. In the 800 ps placement study
of release 3.0's RTL (``make place``, then ``make period_study`` with
placement parasitics at the SS corner) 417 decoder endpoints failed, the worst
by 105.9 ps, on the path from a slot copy through the Q store select, the min1
or min2 choice and the L_new add into ``new_value_q``. We therefore register
Q, its hard decision and the magnitude and sign of R_new at the end of stage
5, and the add and saturation get stage 6 to themselves. The extra stage takes
the one spare cycle of the read-to-write-back bound, so the rotation table
read and the QSN fine step, which also failed, were cut without a new cycle
(see below). The same study of the new RTL, in the same flow, gives:

.. list-table:: Worst setup slack at placement, 800 ps, SS (ps)
   :header-rows: 1

   * - Path
     - Release 3.0 RTL
     - Release 4.0 RTL
   * - stage 5, slot copy and write position into the lane
     - -105.9
     - +95.4
   * - stage 6, L_new add into ``new_value_q``
     - (in stage 5)
     - +33.6
   * - rotation table select and turn into ``delta``
     - -58.4
     - +9.9
   * - QSN stage 2 and Q into ``q_value_q``
     - -58.8
     - -11.5
   * - sequencer, into ``read_shift_q``
     - -7.3
     - +27.6
   * - check-node write register ``cn_write_q``
     - -3.1
     - +57.3
   * - failing decoder endpoints
     - 429
     - 7

The seven endpoints left are six bits of one lane's ``q_value_q``, reached from
the pager's ``zc`` register through the lane mask of the QSN merge (-11.5 ps at
worst), and one ``final_parity`` at -5.7 ps. Misses of this size moved by tens
of picoseconds between our placements of intermediate versions of this RTL, so
they are left to sizing.

The check-node write register loads its word in every cycle in which a record
word is owed, whether or not the port grants it, which takes the port
arbitration off its 256 enables. A word that loses the port to a read is
loaded again when it is written.

When t is the port cycle of a layer's last read, its first write-back is at
t + 8. The bound from a layer's last APP read to its first write-back is 8
cycles, SRAM read and write included, so no margin is left for another stage.
At the APP macro wrappers (``u_app0`` and ``u_app1``) the last read is the
cycle with ``ce`` high and ``we`` low that follows a decision with the
sequencer's ``read_issue`` and ``read_last_q`` high, and the first write-back
is the cycle with ``ce`` and ``we`` high that follows a decision with
``port_write_q`` and ``port_first_q`` high.

The read side and the check-node port have no such stage, because their paths
are short. In the same placement the paths from ``app_read_q`` into QSN stage 1
keep about 500 ps of slack, and those from the lanes' finished records through
the word select into ``cn_write_q`` about 100 ps. Read data of the check-node
macros goes from ``cn_read_q`` straight into the staging record.

The turn for the QSN is delta = (s - rot_j) mod Zc, where rot_j is the shift
with which column j was last written (0 after the load). Output lane i takes
input lane (i + delta) mod Zc. A left shift by delta and a right shift by
Zc - delta run side by side and are merged by OR.

The rotation table is read in stage 0, a cycle before the turn, into a
register. Stage 1 then compares the reduced shift s with rot_j and takes
s - rot_j or s + (Zc - rot_j), where Zc - rot_j comes from registers while
the last reduction step runs, so the 52-entry table select no longer sits in
front of the subtraction. The early read sees the table as stage 1 would,
because a job start reads 0 and a table write of the read one cycle ahead is
passed on directly. The second case does not arise in a job, since a column is
not read again before its write-back, but it keeps the turn exact for any order
of reads.

The second QSN stage takes its fine step (delta mod 8 and its counterpart for
the right shift) from one-hot registers, one pair for each group of eight
output lanes. This keeps the select decode and most of the buffer tree out of
stage 3, which also holds the Q subtraction and its saturation.

Scheduling rules
----------------

Both memories are single-port, and the sequencer arbitrates them as follows.

* APP port: a write-back has the port whenever one is due. The write-back of a
  layer starts at t + 8 and runs for d cycles in a row.
* APP read: the next edge in read order is read when the port is free and the
  scoreboard shows no write-back pending for its column.
* Check-node port: a read of the next layer's record (6 words) has priority
  over a write of the finished layer's record (6 words). A record write can be
  decided from t + 5 on, once the layer's search has finished.
* Last read of a layer: it waits until the next layer's record has been read
  in full and the previous layer's record written in full, both counting the
  current cycle's access. This keeps two layers in flight at most, so one
  staging record, one running search, one finished search and ten Q slots a
  lane are enough.
* Iterations: the end of iteration decision falls one cycle after the last
  write-back is decided, once the flags of that write-back are in, and the
  reads of the next iteration start in the cycle after it.

The scoreboard keeps a pending bit for each of the 52 columns. A read sets the
bit of its column and the column's write-back decision (stage 7) clears it, so
a read of a column that the previous layer still has to write waits until one
cycle after that write. Note that L_new is already in the lane after stage 6,
but the bit stays set until stage 7, because the macro still holds the old
value.
Because the APP port is busy during a write-back, the shared columns of the
next layer are read after the previous layer's write-back in practice.

The Q store has ten slots a lane, shared by the layer in write-back and the
next layer. A slot is freed in stage 5, when its Q is read for the
write-back, and can be taken by an update in the same cycle. The slot of each
edge is kept by layer parity and read position.

Records are read ahead into a staging record in the check-node memory
interface and move into the lanes at the end of the previous layer's last
stage 3. The edge right behind that last edge is in stage 2 in the same cycle
and takes its R_old from the staging record directly. The records of the first
iteration are not read. Neither are those after the last allowed iteration.

Early stop
----------

An iteration is clean when every layer's hard decisions, as written back, have
even parity in every lane below Zc, and no written hard decision differs from
that of the value read for it. Each lane keeps a parity bit for the layer and
a sticky dirty flag for the iteration. The core stops after a clean iteration
or after ``max_iter`` iterations. ``parity_ok`` is 1 when the last iteration
was clean, and ``iterations`` gives the count.

Memory maps
-----------

.. list-table:: APP memory
   :header-rows: 1

   * - Macro
     - Word
     - Bits
     - Content
   * - ``u_app0``
     - j (0 to 51)
     - 8m+7 to 8m
     - lane m (0 to ``LANES``/2 - 1) of column j
   * - ``u_app1``
     - j (0 to 51)
     - 8m+7 to 8m
     - lane ``LANES``/2 + m of column j

Lane m of column j holds variable (j, (m + rot_j) mod Zc). The load port writes
rotation 0. With 48 lanes the upper 64 bits of each macro word are unused.

.. list-table:: Check-node memory
   :header-rows: 1

   * - Macro
     - Word
     - Content
   * - ``u_cn0``
     - 6l + w (w = 0 to 5)
     - bits 128w+127 to 128w of the records of lanes 0 to ``LANES``/2 - 1 of
       layer l, padded with 0 to 768 bits
   * - ``u_cn1``
     - 6l + w (w = 0 to 5)
     - the same for the upper half of the lanes

Both macros are accessed together. Lane i (or i - ``LANES``/2) holds bits
24i+23 to 24i of its half. With 48 lanes a half is 576 bits, so word 6l + 4
holds records in bits 63 to 0 only and word 6l + 5 is written as 0. All six
words of a layer are still read and written. Words 252 to 255 are unused.

.. list-table:: Check-node record of one lane
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - min1
   * - 9:5
     - min2
   * - 13:10
     - idx, read position of min1
   * - 23:14
     - sign of edge e in bit 14 + e, raw (no offset)

Read-out
--------

While the core is idle, ``hd_req`` with ``hd_col`` reads column ``hd_col``
through the QSN with delta = (0 - rot_j) mod Zc. ``hd_valid`` is high exactly
5 cycles after the cycle in which ``hd_req`` is high, and requests can be made
in consecutive cycles. Bit b of ``hd_bits`` is the hard decision of variable
(hd_col, b) and is 0 at b >= Zc. The load port reaches the APP macros directly
while the core is idle, with the timing of a macro wrapper, so the APP contents
in their stored rotation can also be read back.

``start`` must be high for one cycle while the core is idle. ``busy`` is high
from the next cycle until the cycle of ``done``, in which it is low. The clock
gate of the core opens for ``rst``, ``start``, ``busy``, ``load_ce``,
``hd_req``, a read-out in flight and ``done``.

Figures
-------

The schedule depends only on which columns each layer uses, which is the same
for every set index, so every Zc and set index gives the same cycle counts.
The model's study runs all 376 pairs of Zc from 2 to 48 and set index.

.. list-table:: Cycles per iteration (first read to last write-back, both included), model study
   :header-rows: 1

   * - Iteration
     - Release 3.0 (write-back at t + 7)
     - Release 4.0 (write-back at t + 8)
   * - first, ``max_iter`` = 1
     - 527
     - 563
   * - first, ``max_iter`` > 1
     - 528
     - 563
   * - later
     - 551
     - 569
   * - last of ``max_iter`` = 8
     - 550
     - 569

The worst case is 569 cycles against the limit of 800. The unit bench gives
the same ``iteration_cycles`` as the model in every job, at 48 and at 64
lanes (563 for the jobs of one iteration, 569 for all others), and the top
bench's workload run reports 569. The check-node port makes 504 of its
accesses in those 569 cycles and sets the pace of 12 cycles a layer for most
layers. Layers 1 to 8, 10 to 12, 14, 15, 17, 18, 27 and 31 take 13 to 22
cycles, because their reads wait for the APP port or for the write-back of a
shared column, which now comes a cycle later. The first iteration is shorter
because it reads no records. From ``start`` to ``done`` a job takes 565
cycles for one iteration with ``max_iter`` = 1, 1135 for two iterations and
4555 for eight.

Size
----

With 48 lanes the core has 63,886 cells, 13,790 of them registers, when it is
synthesized with the rest of the design and every module kept (run
unit-sizes). The main sizes give the planned size of the whole design and the
reasons why the core is above the 40,000 cells first estimated for 64 lanes. A
lane has 204 registers (Q store 90, old record and old message 31, Q and its
read hard decision 9, running search 24, finished search with its offset
minimums, record index and parity 39, L_new 8, early stop 3), and an ASAP7
flop with its output inverter and enable costs about three cells.

.. list-table:: Cells by module, run unit-sizes
   :header-rows: 1

   * - Module
     - Cells
     - Registers
   * - ``pgd_dec_cn_lane`` (each, 48 of them)
     - 938
     - 204
   * - ``pgd_dec_qsn``
     - 4,949
     - 774
   * - ``pgd_dec_cn_mem``
     - 6,244
     - 1,686
   * - ``pgd_dec_app_mem``
     - 1,950
     - 776
   * - ``pgd_dec_sequencer`` with ROM and scoreboard
     - 3,468
     - 242
   * - ``pgd_dec_rotation``
     - 1,556
     - 348
   * - ``pgd_dec_q_slots``
     - 618
     - 162
   * - ``pgd_dec_early_stop``
     - 61
     - 10

The core's own gate and glue add 16 cells, and the four SRAM wrappers 12
besides their macros. Kept hierarchy stops optimization across module
borders, so these counts are a little higher than in the flat netlist.

These counts are from release 3.0's RTL. The release 4.0 cuts add 826
registers at 48 lanes: 15 a lane for the stage 5 registers (Q and its hard
decision 9, R_new 6), 90 for the one-hot QSN fine steps, 6 for the early
rotation read and 10 for the sequencer's stage 6. In the flat synthesis of the
800 ps placement study the whole design went from 89,339 cells and 20,174
registers to 91,469 cells and 21,000 registers.

An earlier synthesis of the core alone, before the write position and slot
copies, the ahead registers of the write order and the search offsets were
added, gave 49,300 cells and met the clock by its layout estimate. Its worst
paths were stage 5 in the lanes, from the write position and the Q slot
through the R_new selection and the 8-bit add to ``new_value_q``, and QSN
stage 2 into Q. With inferred register clock gating that count was 43,200.

Verification
------------

``model/ldpc.py --proof`` encodes random messages with py3gpp's encoder for
ten pairs of Zc and set index, checks each codeword against all 42 checks of
the table as read back from the generated ROM, and decodes a noiseless and a
noisy codeword back to the message. It fails on a ROM with one shift changed.
``tests/unit/dec/run.sh`` writes the model's vectors for 12 jobs with Zc up to
``LANES`` and runs the core's testbench in Verilator from a random start
state, with random junk in the load lanes above Zc, on cores built with 48 and
with 64 lanes. Each job checks the done cycle, iterations, ``parity_ok``,
``iteration_cycles``, all ten hard-decision columns with their latency, the
final APP image and that the clock gate is closed afterwards. One job is cut
short by ``rst`` before the same job runs in full. The script also checks that
a vector file with one wrong bit fails.
