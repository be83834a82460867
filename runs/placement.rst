Placement at 941 ps
===================

Each run is ``make place`` (two synthesis passes, floorplan, placement) at
four threads, judged by ``flow/report_timing.tcl``: SS corner, mode ``func``
with ``scan_en`` and ``test_mode`` held at 0, ideal clocks, placement
parasitics, 30 ps uncertainty and 5% derate. The trial target was a WNS no
worse than -47 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst group
   * - place-1
     - 2b3fef0
     - 86,258
     - -91.7
     - -778
     - 
     - APP write slice ``app_write_q``
   * - place-2
     - 29df397
     - 
     - -47.5
     - -255
     - 
     - output unit ``state``, SSB correlator
   * - place-3
     - 940766c
     - 87,527
     - -127.8
     - -18,666
     - 297
     - SSB loop update, Q-slot allocator, lanes
   * - place-4
     - dbaa09f
     - 
     - -105.5
     - -749
     - 8
     - one lane, ``new_value_q``
   * - place-5
     - ca024b4
     - 89,089
     - -40.0
     - -204
     - 7
     - one lane, ``new_value_q``

place-1. Every failing path ended at the APP write registers, which the
slice script fixes at the APP macro pins::

    u_q_slots.free_slot_q[4] -> fanout-48 buffer -> OA222 -> AND4 -> XOR -> ... -> app_write_q[232]/D
    arrival 974 ps, required 882 ps, slack -91.7 ps

The write stage selected the Q slot, formed R_new with the offset, added it
to Q and then crossed from the lanes to the macro edge, about 27 cells and
the wire. The lanes now register L_new and the slice only copies it. A
layer's first write-back moves from 6 to 7 cycles after its last read (bound
8) and the worst iteration from 539 to 551 cycles.

place-2. ``dec_ready`` has a 520 ps input budget and reached the output
unit's state through five gates; it now sets a one-bit flag. The run used a
floorplan left by an earlier run for its second synthesis, which a clean
checkout does not have, so the flow now makes that floorplan itself from a
first synthesis pass (place-3 on).

place-3. With the first pass in place the netlist changed and 297 endpoints
failed. The SSB loop update put the index select, a barrel shift and a
32-bit add in one cycle (-128 ps), the choice of hypothesis an 8:1 mux,
absolute values, a four-operand add and a compare (-62 ps), and the
decoder's sequencer looked up the next write position in the base graph ROM
without a register and drove all 48 lanes from one position register through
a 250 ps buffer tree (-94 and -69 ps). Each of these was split into
registered steps, and the decoder's write controls are now decoded a cycle
ahead and copied for each group of eight lanes. SSB results stay bit for bit
and the record now leaves 525 cycles after the last RE in the unit bench.

place-4 and place-5. The remaining path ran from a lane's ``final_idx``
through the min select, the offset subtract and the 8-bit add to
``new_value_q``, with a weak driver on ``final_idx``, which also fed the
check-node record at the macro pins. The record now takes its own copy of the
index, and the offsets and the sign product are registered when the search
ends. place-5 met the trial target, and its synthesis froze the outline
(274.482 x 171.180 um).

Not judged here: clocks, hold, and the shift mode. Those come from the back
end and the sign-off runs. The same RTL placed twice has moved single paths
by up to 70 ps between runs, so a figure of one run is not a margin.
