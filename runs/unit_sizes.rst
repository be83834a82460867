Size by unit at 48 lanes
========================

unit-sizes is ``make unit_sizes`` (``tools/synth_units.tcl``) on commit
2929820, whose RTL is the one frozen at 90e96c6. It synthesizes the whole
design once with every module kept, outside the release flow, with the same
LVT and SLVT slow-corner libraries, barred cells, register policy and
functional constraints as the release synthesis, and reads the floorplan of
the second synthesis pass (here the one of a clean rebuild of the same
commit). It took 7 s at four threads. The cells of each instance are summed
into the units of the specification's main sizes, and what fits none goes to
"other". The report is in ``build/size/units`` (``units.txt`` by unit,
``instances.txt`` by instance).

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate (64 lanes)
     - Cells
     - Flops
     - Area (um2)
   * - decoder lanes
     - 25,600
     - 45,642
     - 9,954
     - 6,266.9
   * - QSN
     - 8,000
     - 4,949
     - 774
     - 759.7
   * - sequencer and scoreboard
     - 3,000
     - 5,100
     - 600
     - 602.7
   * - APP memory interface
     - 2,500
     - 1,950
     - 776
     - 307.1
   * - check-node memory interface
     - 3,500
     - 6,244
     - 1,686
     - 862.7
   * - de-rate-matcher
     - 6,000
     - 4,365
     - 801
     - 589.0
   * - output unit
     - 2,000
     - 1,191
     - 314
     - 171.0
   * - job check and control
     -
     - 659
     - 123
     - 86.3
   * - SSB input and correlator
     - 6,000
     - 14,295
     - 3,034
     - 2,090.9
   * - CORDIC and loops
     - 4,000
     - 3,715
     - 652
     - 522.2
   * - SSB estimator control and correction port
     -
     - 3,381
     - 865
     - 489.5
   * - APB and crossings
     - 2,500
     - 2,183
     - 595
     - 312.7
   * - other (clock gates, SRAM wrappers, scan-out tie and buffers)
     -
     - 46
     - 0
     - 5.4
   * - SRAM macros
     -
     - 7
     - 0
     - 8,613.8
   * - total
     - about 63,000
     - 93,727
     - 20,174
     - 21,679.9

The modules of each unit are listed in the Quarry-PGD specification, section
"Main sizes and margins". The lanes take the slot allocator, the sequencer
group takes the base graph ROM, the rotation table, early stop and the
core's own glue, and the de-rate-matcher takes the LLR input and its divider.
Some lines of ``instances.txt``::

    u_pager/u_dec/g_lane[0].u_lane     decoder lanes                 938   204   128.8
    u_pager/u_dec/u_cn_mem             check-node memory interface  6244  1686   862.7
    u_pager/u_dec/u_sequencer/u_rom    sequencer and scoreboard     2499     0   242.0
    u_pager/u_dec/u_rotation           sequencer and scoreboard     1556   348   214.6
    u_ssb/u_estimator/u_correlator     SSB input and correlator     9346  1631  1326.1
    u_ssb/u_estimator/u_gold           SSB input and correlator     3967  1098   621.4

Against the flat synthesis of the release flow (release-2, same RTL and
scripts), the kept borders add 4,806 cells (5.4%) and no flop:

.. list-table::
   :header-rows: 1

   * -
     - Flat (release-2)
     - Kept hierarchy (unit-sizes)
   * - cells without the macros
     - 88,914
     - 93,720
   * - flops
     - 20,174
     - 20,174
   * - area with the macros (um2)
     - 21,398.7
     - 21,679.9

Most of the size is in registers. The only register cell left by the barred
list is a plain flop with an inverted output and no enable, and every
register keeps its name and polarity, so each bit costs the flop, an
inverter and an AO32 that holds its value. In the flat netlist 20,174 flops,
21,122 INVx1 and 17,813 AO32x1 make up about 59,000 of the cells. Four units
are well above their estimates, each because of the state it holds:

- Decoder lanes (2.4 times the 19,200 that the estimate gives for 48 lanes).
  Two layers are in flight, so each lane has the old record and message of
  one layer, the running search, the finished search of the other layer with
  its offset minimums, record index and parity, and a ten-slot Q store
  addressed by slot: 204 flops and 938 cells a lane.
- Check-node memory interface (1.8 times). It stages a whole layer's records
  (48 times 24 bits, 1,152 flops) beside the 256 read and 256 write registers
  at the macro pins.
- Sequencer and scoreboard (1.7 times). The base graph ROM is 2,499 cells of
  logic, and the rotation table with its reduction mod Zc and the scoreboard
  add 1,818 cells that the estimate did not hold.
- SSB input and correlator (2.4 times). The 32 hypothesis accumulators of 25
  bits with their adders and the 32 Gold states of 31 bits (start and working
  state for both streams of eight hypotheses) take 1,792 flops.

The SSB estimator's control and port and the pager's job control had no
estimate. The other units are within theirs. The specification's size
sections now give these figures as the planned size.

A first trial let logic cross the module borders and gave 91,240 cells with
the macros, but 3,992 cells landed in the core's own level and 770 in the two
APP wrappers, so the units could not be told apart. It was not used.

The script stops when a unit gets no cells, because a renamed instance would
otherwise move its cells to another row without notice. A copy with the QSN
pattern renamed stopped with "no cells in unit QSN". Not done: the timing of
this netlist was not looked at, and the extra cells of the kept borders were
not split by unit.
