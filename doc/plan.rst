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
     - 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C with 5% OCV; hold also at FF;
       uncertainty 30 ps setup, 8 ps hold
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
     - rectangle, 1.6:1, 46% utilisation at the first synthesis, frozen at RTL
       freeze
   * - Routing
     - M1 to M7, a third of the M7 tracks kept for the top's buses; M8 and M9
       for power
   * - Static IR drop
     - 2% a rail, with 1.5 mW a large SRAM and 0.3 mW for the 64x28
   * - Bit slices
     - each lane register within 1.5 um of its scripted site after routing

Main sizes and margins
----------------------

One ``clk`` cycle is 941 ps. Take away the 30 ps setup uncertainty and about
5% of derate on the path, and a register-to-register stage has about 860 ps
of logic and wire at SS. An SRAM read uses 218 ps of clock to data, so a read
stage has about 640 ps left for the wire from the macro pins to the read
register. The APP read stage is nothing but that wire, because the read
register sits in a slice at the macro pins.

A layer's last APP read address is clocked at cycle t. The data is in the read
register at t + 2, passes the two QSN stages and the check-node update, and
the first updated column is in the write register at t + 5 and written at
t + 6. The architecture bounds this at 8 cycles, so two cycles are left for an
extra stage if the layout needs one. The decoder section gives the stages in
detail.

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
     - column j at word j (52 of 64), lanes 0 to 31 in ``u_app0`` and 32 to 63
       in ``u_app1``, 8 bits a lane
   * - check-node store ``u_cn0``, ``u_cn1``
     - fakeram_256x128
     - 24-bit lane records, layer l at words 6l to 6l + 5 (252 of 256)

No macro has a reset value. The SSB engine keeps a valid flag for each index
and never reads the state of an index that is not valid, and the decoder reads
R_old as 0 in the first iteration of a job.

.. include:: plan_clocking.rst

.. include:: plan_ssb.rst

.. include:: plan_paging.rst

.. include:: plan_decoder.rst

.. include:: plan_back.rst
