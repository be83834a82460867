Quarry-PGD specification
========================

Quarry-PGD is an NR paging decoder with SSB-based resynchronisation, built as
one flat ASAP7 macro (sign-off level ``pgd``, top module ``pgd_top``). It lets
a handset modem keep its main receiver asleep in idle mode in cells without
TRS. Between paging occasions the SSB engine measures the serving cell's SSBs
and steers the front end's timing and frequency. At a paging occasion the
paging decoder de-rate-matches the demapper's LLRs, decodes one base graph 2
code block with layered offset min-sum, checks the CRC and streams the
transport block out. The two engines share nothing but the APB register file,
so an SSB can be measured while a block decodes.

The ports, registers and the behaviour seen at them are specified in
``doc/interface.rst``. This document covers the inside: the engines, their
budgets, the memories, the floorplan and the clocking. The Python model in
``model/`` is bit-exact with the RTL and follows this text.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Main clock ``clk``
     - release 4.0: 1.25 GHz (800 ps) at SS, 0.63 V, 100 C with 5% OCV; hold
       also at FF; uncertainty 30 ps setup, 8 ps hold. Releases 1.0 to 3.0:
       1.0625 GHz (941 ps), the same otherwise
   * - APB clock ``pclk``
     - 100 MHz, asynchronous
   * - Modes
     - ``func``; ``shift`` (scan shift at 100 MHz)
   * - Port budgets in ``func``
     - 380 ps for ``fe_*`` and ``llr_*``, 520 ps for ``dec_*``, 5 ns for
       ``apb_*``
   * - Decoder iteration
     - at most 800 ``clk`` cycles over all 42 layers
   * - SSB latency
     - record within 2,000 ``clk`` cycles of the last RE
   * - Loop convergence
     - from 2 kHz and 16 samples, under 50 Hz and one sample within four
       bursts
   * - Vt mix
     - SLVT on at most 28% of cells, LVT unrestricted
   * - Outline
     - rectangle, 1.6:1; release 2.x frozen at RTL freeze at 46% utilisation,
       release 3.0 a die of at most 38,360 um2 (see "Outline" below); release
       4.0 in release 3.0's die, pins and M7 bands, so that it drops in
   * - Routing
     - M1 to M7, a third of the M7 tracks kept for the top's buses; M8 and M9
       for power
   * - Static IR drop
     - 2% a rail, with 1.5 mW a large SRAM and 0.3 mW for the 64x28
   * - Bit slices
     - each lane register within 1.5 um of its scripted site after routing
   * - Idle power
     - at most 1.60 mW at TT, 0.7 V, 25 C (release 2.0), measured as in
       "Idle power" below
   * - Power of SSB tracking
     - one SSB period of ``ssb_track`` (4,000 ``clk`` cycles, idle power
       included) at most 17.182 nJ (release 1.2's), and at most 1.60 mW on
       average at one SSB every 20 ms, both at TT as in "Idle power" below
   * - Workload power
     - sign-off's workload power at most 44.4 mW (release 1.2's figure) at
       941 ps; release 4.0 at most 52.2 mW at 800 ps, the same energy a cycle
       (41.8 pJ)

Main sizes and margins
----------------------

One ``clk`` cycle is 800 ps in release 4.0 (941 ps before). Take away the
30 ps setup uncertainty and about 5% of derate on the path, and a
register-to-register stage has about 730 ps of logic and wire at SS (860 ps
at 941 ps). An SRAM read uses 218 ps of clock to data, so a read
stage has about 640 ps left for the wire from the macro pins to the read
register. The APP read stage is nothing but that wire, because the read
register sits in a slice at the macro pins.

A layer's last APP read address is clocked at cycle t. The data is in the read
register at t + 1, passes the two QSN stages and the check-node update, and
the first updated column is written at t + 8 in release 4.0 (t + 7 before),
after the lane's two-stage update and the transfer to the write register at
the macro pins. The architecture bounds this at 8 cycles, so release 4.0
uses the whole bound and no cycle is left. The decoder section gives the
stages in detail.

An iteration must take at most 800 cycles. Each layer reads and writes its six
check-node words (12 accesses of the single-port check-node macros), so 42
layers take at least 504 cycles on that port. The APP port sees 2 accesses a
edge, 394 cycles for the 197 edges of base graph 2. The schedule study in the
model counts the real figure with hazard stalls, and the bench measures it
(``bench_iteration_cycles``).

The SSB record must leave within 2,000 cycles of the last RE. The estimator
reads the 240 words of one half once, and the CORDIC, loop update and state
memory add about 160 cycles, so about 400 cycles are used. The SSB section
gives the figure the RTL reaches.

The design is planned at about 89,000 synthesized cells with 48 lanes, and
about 99,000 placed cells once the clock tree, hold and port buffers are in
(88,914 and 99,025 in run release-2, and 99,361 with the 501 spare cells in
release 1.0, run release-3). The limits set the size at 100,000
cells, and sign-off allows a synthesized netlist 1.5 times that.
The first estimate was about 63,000 cells at 64 lanes, already above the
50,000 then planned, and the first synthesis took 48 lanes as the count
nearest that plan. The table gives each unit as synthesized with every module
kept (run unit-sizes, ``make unit_sizes``) beside its first estimate. The
estimates are for 64 lanes, so the lanes' one is 19,200 cells at 48 lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - First estimate
     - Cells
     - Flops
     - Area (um2)
   * - decoder lanes
     - ``pgd_dec_cn_lane`` (48), ``pgd_dec_q_slots``
     - 25,600
     - 45,642
     - 9,954
     - 6,267
   * - QSN
     - ``pgd_dec_qsn``
     - 8,000
     - 4,949
     - 774
     - 760
   * - sequencer and scoreboard
     - ``pgd_dec_sequencer``, ``pgd_dec_bg2_rom``, ``pgd_dec_scoreboard``,
       ``pgd_dec_rotation``, ``pgd_dec_early_stop``, ``pgd_dec_core`` (own
       logic)
     - 3,000
     - 5,100
     - 600
     - 603
   * - APP memory interface
     - ``pgd_dec_app_mem``
     - 2,500
     - 1,950
     - 776
     - 307
   * - check-node memory interface
     - ``pgd_dec_cn_mem``
     - 3,500
     - 6,244
     - 1,686
     - 863
   * - de-rate-matcher
     - ``pgd_page_derate``, ``pgd_page_divider``, ``pgd_page_llr_input``
     - 6,000
     - 4,365
     - 801
     - 589
   * - output unit
     - ``pgd_page_output``
     - 2,000
     - 1,191
     - 314
     - 171
   * - job check and control
     - ``pgd_pager``, ``pgd_page_check``
     -
     - 659
     - 123
     - 86
   * - SSB input and correlator
     - ``pgd_ssb_input``, ``pgd_ssb_correlator``, ``pgd_ssb_gold``
     - 6,000
     - 14,295
     - 3,034
     - 2,091
   * - CORDIC and loops
     - ``pgd_ssb_cordic``, ``pgd_ssb_divider``, ``pgd_ssb_loop``
     - 4,000
     - 3,715
     - 652
     - 522
   * - SSB estimator control and correction port
     - ``pgd_ssb_estimator``, ``pgd_ssb_engine``
     -
     - 3,381
     - 865
     - 490
   * - APB and crossings
     - ``pgd_apb``, ``pgd_apb_registers``, ``pgd_apb_clk_side``,
       ``pgd_apb_window``, ``pgd_sync``, ``pgd_reset_sync``
     - 2,500
     - 2,183
     - 595
     - 313
   * - other
     - 11 ``pgd_clock_gate``, the access gating of the 7 SRAM wrappers, the
       scan-out tie with its 16 buffers and 4 gates at the top
     -
     - 46
     - 0
     - 5
   * - SRAM macros
     - 4 fakeram_256x128, 2 fakeram7_64x256, 1 fakeram7_64x28
     -
     - 7
     - 0
     - 8,614
   * - total
     -
     - about 63,000
     - 93,727
     - 20,174
     - 21,680

The registers decide most of the size. The only register cell allowed is a
plain flop with an inverted output and no enable, and every register keeps
its name and polarity, so a register bit costs about three cells: the flop,
an inverter on its output and an AO32 that holds its value. In the flat
netlist of release-2 about 59,000 cells are of these three kinds. The units well above
their estimates are the ones that hold the most state:

- A decoder lane has 204 flops, because two layers are in flight. It holds
  the old record and message of the layer being read, its running minimum
  search, the finished search of the layer being written with its offset
  minimums, and a ten-slot Q store that both layers share. The flops, 258
  inverters and 164 AO32 gates make up 626 of its 938 cells. The estimate of
  400 cells a lane had a ten-entry Q FIFO and one layer at a time.
- The check-node memory interface stages a whole layer's records (48 lanes of
  24 bits, 1,152 flops), so that the next layer's records are read while the
  lanes still work on the current one, and the lanes take them at a layer
  change. With the 256 read and 256 write registers at the macro pins it
  holds 1,686 flops.
- In the sequencer group the base graph ROM alone is 2,499 cells of logic.
  The rotation table (52 columns of 6 bits with the reduction mod Zc) and the
  scoreboard's 52 column flags add 1,818 cells that the estimate left out.
- The correlator keeps 32 accumulators of 25 bits (slope and cross, real and
  imaginary, for each of the eight hypotheses), 800 flops with an adder each,
  and the Gold generator keeps a start state and a working state of 31 bits
  for both streams of every hypothesis (992 flops).
- The SSB estimator's control with the pending configuration, the record and
  the correction port, and the pager's job check and control, had no
  estimate.

The QSN, the APP interface, the de-rate-matcher, the output unit, the CORDIC
and loops and the APB are within their estimates. Kept borders stop
optimization across modules, so the run has 93,720 cells without the macros,
4,806 (5.4%) more than the flat synthesis of release-2 with the same 20,174
flops. The unit figures are therefore a little high, and the flat count is
the planned total.

Outline
-------

The block is a 1.6:1 rectangle with its core 1.08 um inside the die on every
side. Release 2.x froze it at RTL freeze, sized so that the cells and macros
of the first synthesis filled 46% of the core: core 274.482 x 171.180 um, die
276.642 x 173.340 um (47,953.1 um2). Release 3.0 is the same design in a die
at least 20% smaller, at most 38,360 um2, to lower the block's cost.

We derive the compact outline from what release 2.1 showed. Its synthesis has
12,780 um2 of cells and 8,818 um2 of macros. The tree, hold and port buffers,
taps and spare cells added 12% (24,112 um2 placed in release 2.1, 51% of its
core), and its global route used 21% of the routing resources, with the
fullest spot at 109% of what detailed routing can fill and no violation
after routing. The same cells in 80% of the area fill about 65% of the core
and use about 26% of the tracks, which leaves room below the 70% that the
floorplan check allows. The macros set the other bound: the check-node macro
stands on its APP macro with their pin edges in line, a stack of 130.8 um,
and the channel under the stacks carries the QSN and the wires between west
and east.

The compact outline is therefore the largest 1.6:1 core in whole row pairs
(0.54 um) whose die stays within 38,360 um2: 283 row pairs, core
244.512 x 152.820 um, die 246.672 x 154.980 um (38,229 um2, 79.7% of the
frozen die). The synthesis fills 57.8% of that core, and the channel under
the stacks is 22.0 um where release 2.1 had 40.4 um.

The floorplan stays release 2.1's, laid along the data flow. The RE buffers
and the loop memory sit west by the ``fe_*`` pins, with the SSB engine
beside them. The APP and check-node stacks face each other across the
decoder column (26% of the core width), with the lane registers in bit slices
at their data pins and the QSN, the decoder control and the paging chain
between and under them. An east strip (10%) holds the rest of the lanes and
the paths to the ``dec_*`` and ``apb_*`` pins. The ten M7 bands still keep a
third of the M7 tracks for the top (1,290 of 3,854), and the M8 and M9
straps keep their 21.6 um pitch, 12 of each rail across the narrower die. Six floorplans were placed
and routed globally on this outline (run record "Release 3.0 floorplans on
the compact outline"), and release 2.1's arrangement gave the cleanest route.

Release 4.0 timing plan
-----------------------

Release 4.0 runs ``clk`` at 800 ps in release 3.0's die, pins and bands. We
planned it from two records (run record "Release 4.0: from 941 ps to
800 ps"). Release 3.0's routed layout, timed at 800 ps with every other
constraint unchanged (period-30-800), failed 1,246 endpoints, worst
-94.3 ps, almost all of them register to register: the correlator's metric
(-94.3 ps), the job check (-83.4 ps), the decoder lanes' stage 5 (-81.0 ps,
722 endpoints), the gold start states, the CORDIC, the de-rate matcher, the
loop update, the sequencer and the rotation (-78 to -39 ps). Only one port
path failed, ``dec_ready`` into the output register's enables (-35.3 ps),
and one crossing, ``presetn`` into its ``clk`` synchroniser (-10.3 ps). No
SRAM path, clock-gate enable or output failed. Release 3.0's RTL
synthesized and laid out at 800 ps (fast-A) placed 106 ps short, but the
flow's sizing after the tree closed it (+10.3 ps routed) with 5.8 more
points of SLVT and 5,132 more cells, which cost 0.056 mW of idle power.

The plan is therefore to cut in the RTL the paths that placement misses by
more than about 5% of the period, so that sizing has little left to buy with
SLVT, and to leave the rest to the cell mix and sizing.

.. list-table:: What closes each path at 800 ps
   :header-rows: 1
   :widths: 22 42 36

   * - Path
     - Closed by
     - Cost
   * - Decoder lanes, stage 5 (-105.9 ps placed)
     - RTL: the Q store read, the min1/min2 choice and R_new's sign are
       registered in stage 5 and the L_new add moves to a new stage 6, so
       the write-back comes at t + 8. The scoreboard, write decision, flags
       and early stop move with it (decoder section).
     - one cycle of the 8-cycle read-to-write-back bound, none left;
       iteration 569 cycles (551); with the two rows below 826 registers
   * - Decoder rotation (-58.4 ps) and QSN to Q (-58.8 ps, hidden behind
       stage 5)
     - RTL without a new cycle: the rotation table is read a cycle early,
       the QSN's fine steps are registered one-hot for each group of eight
       lanes
     - in the 826 registers above
   * - Correlator metric (-105.4 ps placed)
     - RTL: the squares are formed in pieces over three stages
       (SSB section)
     - about 105 registers; the metric settles 3 cycles later, still about
       200 cycles before the selection reads it, so the SSB record keeps
       its 569 cycles
   * - De-rate matcher and job check (-57.6 ps placed, -83.4 ps routed in
       release 3.0)
     - RTL without a new cycle: own copies of ``zc``, K' and k0
       registered, row starts and slot order a step ahead (paging section)
     - 71 registers, no cycle at any port
   * - Gold start states, CORDIC, loop update, estimator and divider
       (-78 to -7 ps routed in release 3.0)
     - the gold states registered from ``n_id`` in the RTL; the rest
       sizing and threshold voltage
     - fast-A closed them by sizing
   * - ``dec_ready`` into the output register's enables
     - layout: the output register at the ``dec_*`` pins and the
       ``dec_ready`` net buffered as a tree, as the interface requires
     - buffers only
   * - ``presetn`` into its ``clk`` synchroniser (bound 800 ps as the
       crossing bound follows the faster clock)
     - layout: repair buffers the pin's wire
     - buffers only
   * - Everything else under 40 ps short
     - sizing and SLVT
     - about 10 uW of idle power for each point of SLVT (power-fastA);
       0.092 mW is left to the bound of 1.60 mW

The SLVT share is a budget as well as a limit: at most 28% of cells, but the
idle bound allows about nine more points than fast-A's 9.8%. The workload
bar of 52.2 mW is release 3.0's 44.4 mW held as energy a cycle (41.8 pJ);
release 3.0's 43.53 mW is 51.2 mW at 800 ps, so the new registers and the
sizing for speed have about 1 mW.

RTL freeze
~~~~~~~~~~

With the three cuts in, the RTL of commit ``f0c703c`` placed with release
3.0's floorplan (run fast-C, ``make period_study`` on the placed layout with
ideal clocks) fails 7 endpoints: the worst register-to-register path is
-9.7 ps (1.2% of the period, a lane's ``q_value_q`` from ``zc``), and the
two port paths that placement can't yet buffer are ``dec_ready`` into the
output unit's ``stage_valid`` (-70.2 ps) and ``scan_out[14]`` (-40.5 ps).
Both port paths closed after the tree (fast-C met setup at CTS by
+17.1 ps). The RTL froze there; a later RTL change needs a reason from a
report, a review or a failing test.

Idle power
----------

Between paging occasions the block is idle or tracking SSBs, so its idle
power is what the modem pays in the field. We measure it on the routed
netlist with sign-off's SPEF at TT, 0.7 V, 25 C. The testbench run ``idle``
configures both engines, holds ``fe_corr_ready`` high and then sends nothing
for 20,000 ``clk`` cycles with both clocks running. The simulator dumps the
cell pins over that window, and the layout tool's power analysis reads the
dump (``make power_scenarios``). The SRAMs have typical-only views, so their
0.902 mW of leakage, and every total, is an estimate.

Release 1.2 drew 2.845 mW idle, and 1.150 mW of it was the clock pins of
1,281 registers that no gate stopped. Release 2.0 gates those groups
("Clock gating" in the clocking plan) and must stay at or below 1.60 mW.

The run ``ssb_track`` sends 16 SSBs of the serving cell, one every 4,000
``clk`` cycles, and is measured the same way. What the modem pays for is the
energy of one such period, idle power included, and release 2.0 must not take
more than release 1.2 did. Under the present testbench release 1.2 drew
2.8567 mW idle and took 6.4294 nJ above idle for one SSB (run
release12-power). A period of 4,000 cycles of 941 ps is 3.764 us, so release
1.2 took 2.8567 mW x 3.764 us + 6.4294 nJ = 17.182 nJ, which is the bound.
The figure holds for that spacing only, and the check fails if the testbench
ran SSBs at another one. Release 4.0 keeps the bound at 800 ps, where the
period is 3.2 us, and every run of the check clocks the bench at the period of
the constraints (the check fails if a run's window and cycle count give
another). In the field an SSB
comes every 20 ms, and the block must then average at most 1.60 mW, which is
the idle power plus the energy above idle spread over 20 ms. The energy above
idle is still reported but has no bound of its own.

The first target for release 2.0 bounded that energy above idle at 6.47 nJ
(run power-2). It charged release 2.0 for the 305 registers of the SSB input,
which release 1.2 clocked in every cycle and so counted as idle power, while
release 2.0 clocks them only during an SSB. The energy of the whole period
replaced it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - RE buffer halves ``u_re0``, ``u_re1``
     - fakeram_256x128
     - four REs a word (96 of 128 bits), 240 words an SSB
   * - loop state ``u_loop``
     - fakeram7_64x28
     - eight 28-bit words for each of the eight SSB indices
   * - APP ``u_app0``, ``u_app1``
     - fakeram7_64x256
     - column j at word j (52 of 64), lanes 0 to 23 in ``u_app0`` and 24 to 47
       in ``u_app1``, 8 bits a lane (192 of 256 bits)
   * - check-node store ``u_cn0``, ``u_cn1``
     - fakeram_256x128
     - 24-bit lane records, layer l at words 6l to 6l + 5 (252 of 256), lanes
       0 to 23 in ``u_cn0`` and 24 to 47 in ``u_cn1`` (576 of a layer's 768
       bits)

No macro has a reset value. The SSB engine keeps a valid flag for each index
and never reads the state of an index that is not valid, and the decoder reads
R_old as 0 in the first iteration of a job.

.. include:: plan_clocking.rst

.. include:: plan_ssb.rst

.. include:: plan_paging.rst

.. include:: plan_decoder.rst

.. include:: plan_back.rst
