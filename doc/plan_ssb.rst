SSB engine
==========

The SSB engine measures each SSB that the front end sends, finds its SSB index, and
keeps a pair of coupled timing and frequency loops for each of the eight indices. Its
input side runs on ``clk`` and writes SSBs into a two-half RE buffer. The estimator runs
on its own gated clock and reads one full half at a time. It forms the PSS and SSS metric
and the PBCH DMRS products for all eight index hypotheses, turns the strongest
hypothesis's products into angles with one CORDIC, and updates the loops of that index.
A record goes to the front end after every update of the serving index.

The model in ``model/ssb.py`` is bit-exact with the RTL in ``rtl/ssb/``. Every number
format below is the one that both use.

RE buffer
---------

Each buffer word holds four REs of one symbol in bits 95:0, subcarrier 4w' + l in bits
24l + 23 to 24l (I in the low 12 bits, Q in the high 12). Word w of a half holds symbol
w / 60 and w' = w mod 60, so an SSB fills words 0 to 239. Because the DMRS comb has a
period of four subcarriers, every word of a DMRS symbol holds exactly one DMRS RE, in
lane v = N_ID mod 4.

The first beat of an SSB also writes word 240 with the correction that the SSB is
measured against (timing in bits 63:32, frequency in bits 31:0), the last record that
the front end accepted before the edge that took the beat at the pins. The loops need
the correction that applied to this SSB, and a record accepted later must not change it.
The correction is therefore taken at the first beat's handshake and travels with the
beat through the pin and skid registers, since the beat can wait in the skid buffer
while a record is accepted.

Beats pass a two-entry skid buffer behind the pins, so ``fe_re_ready`` comes from a flop
and no beat is lost when it falls. The writer gives a new SSB the next half in ping-pong
order when that half is free. When it is not, the first beat waits in the skid buffer and
``fe_re_ready`` falls. A first beat in mid-SSB restarts the same half. Beats without a
preceding first beat are dropped, and so are all beats while ``SSB_CTRL.enable`` is 0.

Read pass
---------

The estimator reads a half in a fixed order. Symbols 1 and 3 are interleaved word by
word, and a free slot follows each symbol 3 word, in which the one complex multiplier
forms the cross-symbol product.

.. list-table::
   :header-rows: 1

   * - Steps
     - Words read
     - Work
   * - 0 to 59
     - 0 to 59 (symbol 0)
     - PSS segments
   * - 60 to 119
     - 120 to 179 (symbol 2)
     - SSS segments, DMRS m = 60 to 83 (stream B)
   * - 120 to 299
     - 60 + j, 180 + j, free slot, for j = 0 to 59
     - DMRS m = j (stream A), m = 84 + j (stream B), cross product
   * - 300
     - 240
     - accepted correction

Metric
------

PSS words are w' = 14 to 45 of symbol 0, SSS words the same in symbol 2, so subcarriers
56 to 182 (TS 38.211, section 7.4.3.1) plus subcarrier 183, which is left out. Two words
form one coherent segment of eight REs (seven in the last). Each RE is added with the
sign of its sequence element, 1 - 2x, and the segment sums (16 bits, I and Q) are cut to
t = s >>> 2. The metric is the sum of t_I^2 + t_Q^2 over the 16 PSS and 16 SSS segments,
a 32-bit unsigned value. A clean SSB whose REs have magnitude A gives about 128 A^2,
for example 33.5 million at A = 512, and noise of power P per RE adds about 16 P.
An SSB is detected when the metric is at least ``SSB_THRESHOLD``.

At 800 ps the 14x14 square and the 32-bit accumulate don't fit in one cycle, and after
placement the square alone did not fit either, so the squares are formed in pieces. We
write t = 128 h + l, with h the signed upper seven bits and l the lower seven, so t^2 =
2^14 h^2 + 2^8 h l + l^2. One stage registers h^2, l^2 and the two short products h l[6:4]
and h l[3:0]. Because l^2 is below 2^14, h^2 and l^2 make one 28-bit word, which adds into
a 32-bit sum in the next cycle. The two short products are joined into h l, which adds
into a 20-bit signed sum a cycle later (64 terms of at most 8,128 in magnitude can't
overflow it). The metric register takes the first sum plus 2^8 times the second, modulo
2^32, so it equals release 3.0's metric bit for bit. For example t = -300 gives h = -3 and
l = 84, and 2^14 x 9 + 2^8 x (-252) + 7,056 = 90,000. The metric settles three cycles
later than with release 3.0's single squarer stage, about 200 cycles before the selection
reads it, so detection, ``SSB_METRIC`` and the records keep their values and their cycles.

The stage that applies the sequence signs also adds lanes 0 and 1 and lanes 2 and 3, so
the lane sum in the next stage adds three numbers instead of five.

Placement timing at 800 ps (``make period_study`` on a placed layout, SS, ideal clocks) is
given below for release 3.0's RTL, synthesized at 800 ps and placed in release 3.0's
floorplan, and for this RTL, synthesized and placed by ``make place``:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0 RTL
     - This RTL
   * - Metric (square and accumulate in one cycle in 3.0)
     - -105.4 ps, 24 failing endpoints
     - worst stage +20.8 ps (the 32-bit sum)
   * - Correlator, worst of the unit
     - -105.4 ps
     - -16.9 ps (DMRS partial products, logic unchanged)
   * - Gold start states from ``n_id``
     - -6.0 ps
     - +18.7 ps
   * - SSB engine, failing endpoints
     - 31
     - 4

The figures of this RTL come from one placement. Between the placements of the variants
that were tried, paths whose logic had not changed moved by up to 100 ps (the DMRS partial
products from -32 ps to +66 ps), and the first variant, with the square registered before
the accumulate, failed by 38 ps on the 14x14 square alone in one of them.

Hypotheses and Gold streams
---------------------------

The DMRS sequence of hypothesis i_SSB = 0 to 7 follows TS 38.211, section 7.4.1.4.1,
with L_max = 8 and c_init = 2^11 (i_SSB + 1)(floor(N_ID / 4) + 1) + 2^6 (i_SSB + 1) +
(N_ID mod 4). It is mapped frequency first, so symbol 1 takes m = 0 to 59, the edges of
symbol 2 take m = 60 to 83 and symbol 3 takes m = 84 to 143. Because the read order
visits m = j and m = 84 + j in adjacent steps, each hypothesis keeps two x2 registers.
Stream A starts at m = 0 and stream B at m = 60, and each steps two bits on a word that
holds one of its REs. The two shared x1 registers start from constants.

When a configuration with a new ``n_id`` is applied (and at the first one after reset),
a setup of 215 cycles steps the eight x2 registers 8 bits a cycle from c_init and keeps
their states at bit 1,600 (stream A) and bit 1,720 (stream B). The same setup steps the
SSS registers to their shifts m0 and m1. N_ID^(1), N_ID^(2), m0, m1 and the PSS start
state are registered from ``n_id`` in two stages. The estimator takes ``n_id`` three
edges before the first setup step, so they are in place by then. Every pass reloads the
working registers from these 16 start states, so no stepping falls between the last RE
and the record.

For a DMRS pair (a, b) the multiplier forms P = y_a conj(y_b), each component floored by
2^7 (18 bits). Slope pairs are consecutive DMRS REs in one symbol, y(k - 4) conj(y(k)),
140 of them (59 in symbols 1 and 3, 11 in each edge of symbol 2). Cross pairs are
y3(k) conj(y1(k)), 60 of them. The sequence factor conj(d_a) d_b is 1, j, -1 or -j, so
each hypothesis turns P by a swap and a negation and adds it to its slope accumulator S
or its cross accumulator X (25-bit components, which can't overflow). The hypothesis
with the largest ``|S_re| + |S_im| + |X_re| + |X_im|`` gives the index, the lowest index on
a tie.

Angles
------

The CORDIC works in vectoring mode on 32-bit values with 16 steps and truncating
shifts. Its input is the accumulator shifted left by 6, first turned by +/-90 degrees
into the right half-plane, and its output is the angle in units of 2^-32 turn. Step i
adds or subtracts atan(2^-i) in 2^-32 turns, rounded to the nearest. A vector with
y >= 0 is turned clockwise and the angle grows, in the first turn by 90 degrees (x < 0)
as in every step.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Format
     - Unambiguous range
   * - Timing residual
     - angle(S) >>> 9
     - Q16.16 samples at 7.68 Msps, late positive
     - +/-64 samples
   * - Frequency residual
     - angle(X) / ``SSB_SPACING``, truncated toward zero
     - 2^-32 cycles a sample
     - +/-3,504 Hz at a spacing of 1,096

A late SSB turns the phase down with k, so y(k - 4) conj(y(k)) has the angle
2 pi x 4 tau / 512 and tau = angle x 128 / 2 pi. The division is 32 steps of restoring
division of the angle's magnitude.

Loops
-----

The residuals become absolute measurements by adding the correction from word 240,
tau = residual + T_acc modulo 2^32 and f = residual + F_acc. Each index keeps the
timing estimate T (Q16.16, modulo 2^32), the timing rate R (Q16.16 an update), the
frequency estimate F and the frequency rate G (2^-32 cycles a sample, and that an update)
and the update count n (8 bits, saturating at 255). An update runs, with every sum
modulo 2^32 and every difference read as signed 32-bit::

   n  = min(n + 1, 255)
   kT = min(bit length of n, LOOP_TIMING.shift)
   kF = min(bit length of n, LOOP_FREQ.shift)
   eT = tau - T                      eF = f - F
   T  = T + (eT >>> kT)              F  = F + (eF >>> kF)
   R  = R + (eT >>> LOOP_TIMING.integral)   (when LOOP_TIMING.integral_on)
   G  = G + (eF >>> LOOP_FREQ.integral)     (when LOOP_FREQ.integral_on)
   F  = F + G
   T  = T + R + floor(F x LOOP_COUPLING / 2^32)

The first shifts follow the count, so the first updates after a load average the
measurements (gains 1/2, 1/4, 1/4, 1/8 and so on) and the loop settles at its set gain.
The coupling product, formed by 32 shift-add steps, is the timing drift over one update
that the frequency error implies. Both the carrier and the sample clock come from one
reference, and a Doppler shift moves the timing by the same ratio, so the drift is
-F x f_s / f_c x (samples between updates). The default assumes 3.5 GHz and 20 ms.

A load starts from T = R = F = G = 0 with kT = kF = 0 and no integral step, which gives
T = tau + drift and F = f. The state is kept as the record's words, so a record always
carries the loop's prediction for the next SSB of the index.

The state of index i is in words 8i to 8i + 4 of the loop macro. Words 0 to 3 hold bits
27:0 of T, R, F and G, and word 4 holds their bits 31:28 (T in bits 3:0 up to G in bits
15:12) and n in bits 23:16. Words 5 to 7 of each index are not used.

Records and valid flags
-----------------------

Each index has a valid flag and an age, both cleared by ``rst``. A detected SSB whose
index is not valid loads the state from the measurement and does not read the macro,
which holds no reset value. After every estimated SSB (detected or missed) the updated
index gets age 0 and sets its flag, and every other index ages by one. An index whose
age reaches ``SSB_STALE.bursts`` (when that is not 0) loses its flag, and its next
detected SSB loads again. A missed SSB changes no loop state.

.. list-table::
   :header-rows: 1

   * - Event
     - Record
   * - Update of the serving index
     - T and F of the new state, ``fe_corr_ssb`` = serving index
   * - Update of another index
     - none
   * - ``SSB_SERVING`` changes to a valid index
     - T and F read from the macro
   * - ``SSB_SERVING`` changes to an index that is not valid
     - none, and a record that waits for ``fe_corr_ready`` is withdrawn
   * - Index not valid (never measured, or stale)
     - never, until its next detected SSB

A record that becomes due while one waits replaces it, and ``fe_corr_valid`` stays high.

The timing word wraps at 2^32 like the loop state. Near 32,768 samples the record goes
from 0x7FFFxxxx to 0x8000xxxx, and the front end applies the signed difference from the
last word it accepted, so it sees a step of a fraction of a sample. In the model's
vectors an accelerating timing (32 samples a burst squared, tracked with unit gains)
carries the record across 0x80000000 in 47 SSBs.

After every ``rst`` the engine keeps ``fe_re_ready`` low until ``restore_valid``, which
the register file sends with the configuration once the reset has ended. The copy of the
last accepted record is not cleared by ``rst``, because the front end keeps applying that
correction through a ``clk`` reset alone. Only both resets together (``rst_both``, one
``clk`` cycle with both synchronised resets asserted) clear it. Word 240 of the next SSB
captures it, so the first SSB after a ``clk`` reset alone measures the absolute offset of
its beam correctly. An earlier version took the copy back from ``CORR_*`` on ``pclk``, and
a reset within about 40 cycles of an acceptance then restored the record before it.

Configuration
-------------

``cfg_valid`` captures all SSB fields at once. The estimator applies them when it is
idle, never during a pass, so every SSB is estimated with one configuration. A new
``n_id`` starts the 215-cycle setup. A change of ``serving`` then gives the record rule
above. While ``enable`` is 0 the estimator releases full halves without estimating them.

The estimator's clock gate is open only while the estimator is busy, a full half waits or a
configuration waits to be taken. It is therefore closed in idle, and after a configuration
has been taken it closes as soon as the estimator is back in idle, once the setup and any
loop fetch that the configuration needs are done. The gates of the RE buffer halves and of
the loop macro open only for an access, so in idle and after a configuration a macro of the
engine never sees a clock edge with its ``ce`` low.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Default
     - Meaning
   * - ``SSB_THRESHOLD`` (0x04C)
     - [31:0]
     - 0x00800000
     - detection threshold on the metric, about a quarter of a clean SSB at A = 512
   * - ``LOOP_TIMING`` (0x054)
     - [4:0] ``shift``, [12:8] ``integral``, [16] ``integral_on``
     - 0x00010703
     - proportional gain 2^-shift after the first updates, integral gain 2^-integral
   * - ``LOOP_FREQ`` (0x058)
     - the same fields
     - 0x00010703
     - the same for the frequency loop
   * - ``LOOP_COUPLING`` (0x05C)
     - [31:0], signed
     - 0xFEAEF52D
     - timing drift an update in Q16.16 samples is F x coupling / 2^32 (-22,088,403 is
       -337.04 samples a cycle a sample, 3.5 GHz and 20 ms)
   * - ``SSB_STATUS`` (0x064)
     - [7:0] ``valid``, [10:8] ``last_index``, [11] ``last_missed``
     - 0
     - valid flags, index and detection of the last estimated SSB
   * - ``SSB_METRIC`` (0x068)
     - [31:0]
     - 0
     - metric of the last estimated SSB

The other SSB registers (0x040 to 0x050 and 0x060) are as the interface gives them.

Latency
-------

The record leaves a fixed time after the last RE beat, well inside the 2,000 cycles that
the interface allows. The unit testbench measures 526 cycles from the edge that takes the
last RE beat to the edge that takes the record (the bench before release 2.0 read its
counter one edge late and gave 525). The metric pipeline of release 4.0 does not change
it, because the metric is complete long before the selection. The split below is counted
from the estimator's state sequence. The CORDIC and the loop adder take two cycles a step,
because a shift and a 32-bit add in one cycle do not meet 941 ps after placement, and the
record latency has room for the extra cycles. The DMRS products take three stages after
the operand register (products of six-bit pieces, the four real products, then the complex
sums), and the drain after the pass ends one cycle after the last product has reached its
accumulator. The selection reads each hypothesis, registers its magnitudes and sums them
before the compare.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input registers, last word write, clock gate
     - 5
   * - Read pass (301 steps) and pipeline
     - 308
   * - Hypothesis selection (score two stages behind the read)
     - 11
   * - Two CORDIC runs (16 steps of two cycles)
     - 66
   * - Division
     - 33
   * - Loop update (state read, 43 steps of two cycles, state write)
     - 100
   * - Record register
     - 2

A new ``n_id`` adds the 215-cycle setup to the SSB that follows it.

An estimate takes longer than the 480 beats of an SSB, so when SSBs arrive back to back
the next pass starts late. The top-level testbench sends SSBs without gaps and measures
569 cycles for this reason, in release 3.0 and with the release 4.0 RTL at 800 ps
(``signoff run signoff/pgd_fast.toml --only lock,design,bench``). Real SSBs are far
apart, and the two buffer halves bound the wait, so the record stays well inside the
2,000 cycles.

Loop gains and convergence
--------------------------

The model's closed-loop check (``model/ssb.py --closed-loop``) draws 300 cells, indices
and offsets within +/-16 samples and +/-2 kHz at each SNR (per RE), makes each SSB from
the residual that the front end leaves, applies every record as the front end would, and
moves the true timing by the coupled drift each burst. The table gives the 95th
percentile and the worst residual after the fourth burst with the default registers.

.. list-table::
   :header-rows: 1

   * - SNR
     - Timing, 95% / worst
     - Frequency, 95% / worst
   * - 20 dB
     - 0.031 / 0.050 samples
     - 12.6 / 20.1 Hz
   * - 15 dB
     - 0.061 / 0.127 samples
     - 23.7 / 37.8 Hz
   * - 10 dB
     - 0.156 / 0.223 samples
     - 43.6 / 72.2 Hz

Timing meets the one-sample target with a wide margin at all three. The frequency
estimate rests on only 60 cross products, so the 50 Hz target holds for every trial
from about 15 dB and for 95% of trials at 10 dB. Within four bursts the gains matter
little, because the count-driven shifts average the first measurements. The set shifts
(3 and 7) decide the noise and tracking after that.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Synthesized (run unit-sizes)
   * - Input and buffer control
     - 1,000
     - 982
   * - Correlator
     - 5,000 with the Gold streams
     - 9,346
   * - Gold streams and sequences
     -
     - 3,967
   * - CORDIC, divider and loops
     - 4,000
     - 3,715
   * - Estimator control, configuration and port
     -
     - 3,381
   * - Engine, with clock gates and without the macros
     - 10,000
     - 21,401 (4,551 registers)

The engine is about twice its estimate. The 32 hypothesis accumulators and their adders,
the 12-bit complex multiplier and the 1,054 Gold stream registers take most of it. Since
the engine was first synthesized alone, the configuration and correction handling and the
pipeline stages added for timing have raised its registers from 3,690 to 4,551.

Verification
------------

``model/gen_ssb_cases.py`` writes ``tests/cases/ssb.memh`` with fixed seeds. The cases
cover every SSB index as the serving one with cells that use all four DMRS lanes, offsets
up to +/-16 samples and +/-2 kHz, two beams with records for the serving one only, a
weak SSB and an SSB of noise alone (both missed), a stale serving index that loads again,
the timing word wrap, and a disabled engine. ``tests/unit/ssb/run.sh`` runs the engine
against them in the simulator from a random start state, with random gaps between beats
and one discarded partial SSB, and checks every record, the absence of the others and
the latency.

A second file, ``tests/cases/ssb_wait.memh``, covers a record accepted while a first beat
waits. Eight SSBs of cell 731 (+15 samples and -1,360 Hz, with no correction applied) are
sent back to back with ``fe_corr_ready`` low. The first beat of the eighth then waits in
the skid buffer behind two full halves, and the testbench accepts the waiting record 15
cycles into that wait. The model measures the eighth SSB with no correction, because its
first beat was taken at the pins before the acceptance. For each record that could be the
accepted one, the file holds two more SSBs made with that record applied, and every record
is compared with the model in order. ``tests/unit/ssb/planted_fault.sh`` writes word 240
again from the correction accepted when the writer takes the first beat, in a copy of the
RTL, and the case must then fail with a record mismatch.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Model self-test (sequences against py3gpp, streams, arithmetic)
     - 0 failures
   * - Unit testbench, seeds 1 to 3
     - 98 of 98 SSBs bit-exact, 89 records
   * - Unit testbench latency, last RE beat to record
     - 526
   * - Unit testbench with one record bit flipped in the vectors
     - fails, as it must
   * - Unit testbench seed 1 with ``+verbose``, release 4.0 RTL against release 3.0's
     - identical output, with the metric and the 32 accumulators of all 96 estimates

The unit testbench does not check the metric itself. The comparison in the last row
does, and it failed with the shift m1 registered one cycle later than it is.
