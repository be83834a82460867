First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit 9b56a6c, ``tools/synth.tcl``
at the slow corner, LVT and SLVT, registers kept by name) decided ``LANES``.
The plan sets it within 48 to 64 by the cell count nearest the planned
50,000, because the memories are sized for 64 lanes and the customer accepts
48 to 96.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, with macros)
     - Worst slack (ps, estimate)
   * - 64
     - 103,499
     - 22,145
     - 23,376
     - -131
   * - 48
     - 86,547
     - 18,193
     - 20,829
     - -128

Both counts are far above the plan's 63,000. The decoder core alone gave
63,525 cells at 64 lanes, against an estimate of about 40,000, because two
layers are in flight: each lane holds a staging record, the running and the
finished minimum search and ten Q slots, 182 registers in all. The SSB
engine gave 19,820 against 10,000, most of it in the eight hypothesis
accumulators of the correlator. 48 lanes is nearest the planned size, so
``LANES`` is 48. The decoder then takes Zc up to 48 and transport blocks up
to 360 bits with CRC24A (368 with CRC16), which the customer's range of 48 to
96 lanes allows. Both counts stay under the sign-off ceiling of 100,000 cells
and its 1.5 times allowance for synthesis.

The worst path at 64 lanes ran from ``fe_corr_ready`` through a fanout of 68
to the accepted-record registers of the SSB engine. The placer buffers such a
net, and at placement the path met timing, so the RTL was left as it was.

Not done here: a per-unit count at 48 lanes with hierarchy kept. The decoder
figures above come from the decoder synthesized alone.
