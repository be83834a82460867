Integration notes
=================

``pgd_top`` is a hard macro for the modem top. This page gives what the top
needs to place it, route over it, power it, time it and test it. The ports
and their behaviour are in the interface specification ("Quarry-PGD
interface").

Release 4.1 is the current release. It is release 4.0 with the SSB
correction of a waiting first beat mended, laid out again in the same
footprint, and release 4.0 is the 1.25 GHz grade of release 3.0: ``clk`` at
800 ps at SS in place of 941 ps, in release 3.0's die (246.672 x 154.980 um,
38,229 um2), pins, M7 bands and M8/M9 grid, with the same function at every
port, register map and ``ID`` (0x50474403). Release 4.0's RTL (freeze
f0c703c) moves work between cycles inside the decoder, the SSB correlator and
the de-rate matcher. Release 4.1's layout is built from commit ae95e1a, and
sign-off level ``pgd_fast`` signs it off (signoff-41-1: setup +15.7 ps at SS,
hold +3.8 ps at FF). The sections "Release 4.0 for the top" and "Release 4.1
for the top" below give what changed for the top. The figures further down this page are
release 3.0's (signoff-30-2, power-8 and the checks of its build) unless
release 4.0 or another run is named; release 3.0 was release 2.1's design
laid out again in the compact outline, with the tree builder no longer
reading the constraints' clock-path limit (run record "Release 3.0 layout
and sign-off").

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +46.7
     - +185.8
     - +227.0
     - +14.8
     - +11.4
     - +4.6
   * - ``shift``
     - +3,877.6
     - +4,195.8
     - +4,373.9
     - +14.8
     - +11.4
     - +4.6

The table gives signoff-30-2's worst slack in ps.

Release 1.0 (run release-3, commit 58b7b35, whose layout commit f7feb22
builds) was the first layout. Releases 1.1 and 1.2 change only metal on M1
to M4 in the register file (run records "Release 1.1 ECO" and "Release 1.2
ECO"), and release 1.2 mends the erratum below. Release 2.0 is a new RTL
revision of release 1.2 with the same function, register map and ``ID``,
clock-gated where the block idles, laid out again from synthesis in the
outline that was frozen at RTL freeze. Release 2.1 keeps release 2.0's RTL
and placement and builds the clock trees again, so that every pin of both
trees stays within 60 ps of transition (run record "Release 2.1 layout and
sign-off"). It passed sign-off in run signoff-21-1, with setup +59.9 ps at SS
and hold +4.1 ps at FF. Release 2.1 stays the released layout of sign-off
level ``pgd``, and ``make release_rebuild RELEASE=2.1`` rebuilds it from its
release commit 4f2baf2 (run release-rebuild-3, equal to
``releases/2.1.sums``).

Outline and pins
----------------

The die is 246.672 x 154.980 um, with the core 1.08 um inside it on every
side (core 244.512 x 152.820 um), and the LEF gives ``SIZE 246.672 BY
154.98``. Releases 1.0 to 2.1 have the frozen outline, die 276.642 x
173.340 um and core 274.482 x 171.180 um. The specification's outline
section ("Quarry-PGD specification", section "Outline") derives the compact
one. In signoff-30-2 the block has 99,729 placed cells with 15,250 um2 of
cell area, which fill 64.8% of the core with the macros, and 706,073 um of
wire (release 2.1 in signoff-21-1: 99,883 cells, 15,119 um2, 51.3% and
692,421 um).

Signal pins are M4 rectangles of 0.084 x 0.024 um on the die edge, 208 on
the west edge and 159 on the east edge (``make check_routed`` on the final
DEF), in release 2.1's order. Neighbouring
pins lie 0.720 or 0.768 um apart on the west edge and 0.912 or 0.960 um on
the east edge (release 2.1: 0.816 or 0.864 um, and 1.056 or 1.104 um). The
table lists each edge from the top down, with the y of the pin centres in
the final DEF. The west pins are centred at x = 0.042 um and the east pins
at x = 246.630 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - y (um)
   * - west
     - ``fe_re_*``
     - 51
     - 153.180 to 116.604
   * - west
     - ``fe_corr_*``
     - 69
     - 115.884 to 66.156
   * - west
     - ``clk``
     - 1
     - 65.436
   * - west
     - ``rst_n``
     - 1
     - 64.716
   * - west
     - ``llr_*``
     - 52
     - 63.948 to 26.652
   * - west
     - ``scan_en``
     - 1
     - 25.932
   * - west
     - ``test_mode``
     - 1
     - 25.212
   * - west
     - ``scan_in``, ``scan_out``
     - 32
     - 24.492 to 1.788
   * - east
     - ``dec_*``
     - 76
     - 152.940 to 81.324
   * - east
     - ``pclk``
     - 1
     - 80.364
   * - east
     - ``presetn``
     - 1
     - 79.404
   * - east
     - ``apb_*``
     - 81
     - 78.444 to 2.028

Release 4.0 for the top
~~~~~~~~~~~~~~~~~~~~~~~

The footprint is unchanged. ``make check_lef_pins`` holds the LEF's size
and all 369 pins, power pins included, to release 3.0's shape for shape, and
the M7 bands keep 1,290 of 3,854 tracks open as before. A top that places
release 3.0 places release 4.0 in the same spot and routes to the same pins.

What changes is time:

- ``clk`` runs at 800 ps. The port budgets stay in absolute time: 380 ps
  outside the block for ``fe_*`` and ``llr_*``, 520 ps for ``dec_*`` and
  5 ns for ``apb_*``, so the block's share of each port path is 141 ps
  shorter and the top's is unchanged. The hand-off SDC of mode ``func``
  creates ``clk`` at 800 ps.
- The clock latency at SS is 248 ps to the registers' mean arrival
  (signoff-40-1), and the port-register skew is 17.3 ps.
- Every port carries release 3.0's transactions in the same order and at
  release 3.0's rates. The decoder's iteration takes 569 cycles
  (455 ns) where release 3.0 took 551 (518 ns), so a decoded block comes out
  sooner in time but later in cycles, and ``JOB_CYCLES`` reads up to 569.
  The SSB record still leaves 569 cycles after the last RE (455 ns).
  ``llr_ready`` rises the same number of cycles after ``job_start`` as
  before. The interface specification ("Quarry-PGD interface", section
  "Cycle timing by release") gives what is held by rule.
- Power on the workload is 50.65 mW at 800 ps (40.5 pJ a cycle, release
  3.0: 43.53 mW, 41.0 pJ), and the block idles at 1.513 mW (run power-40).
  The supply grid and its pins are release 3.0's; static IR drop is 1.14%.

Release 4.1 for the top
~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 takes release 4.0's place without a change at the top. Its LEF
has the same size and all 369 pins of release 3.0, shape for shape (``make
check_lef_pins``), and the constraints, port budgets and clock latency are
release 4.0's (253 ps at SS to the registers' mean arrival, port-register
skew 15.9 ps, signoff-41-1). Latencies in cycles are unchanged.

- An SSB is measured against the last record that the front end accepted
  before the edge that took the SSB's first beat at the pins. Releases 1.0 to
  4.0 took a record accepted while that beat waited for a buffer half, so
  their records after such an SSB differ from release 4.1's by up to the
  accepted step ("Release notes", section "Erratum of releases 1.0 to
  4.0"). Every other transaction is release 4.0's.
- Power on the workload is 50.80 mW (40.6 pJ a cycle), and the block idles
  at 1.496 mW (run power-41). Static IR drop is 1.30%.

Software cannot tell release 4.1 from release 4.0, since ``ID`` and the
register map are the same. The top tells them apart by the delivered files,
every digest in ``releases/4.1.sums`` differing from ``releases/4.0.sums``,
and in the netlist by the registers ``u_ssb.u_input.pin_correction`` and
``skid_correction``, which release 4.0 lacks.

Telling release 4.0 from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software cannot tell release 4.0 from release 3.0: ``ID``, the register
map and the transactions at every port are the same, and only cycle counts
such as ``JOB_CYCLES`` differ with the workload. The abstract cannot either,
since its size and pins are equal. The top tells them apart by the delivered
files: every digest in ``releases/4.0.sums`` differs from
``releases/3.0.sums``, the hand-off SDC of ``func`` has ``create_clock
-name clk -period 800``, and the timing models hold the faster arcs. In the
netlist, release 4.0 has registers that release 3.0 lacks, for example each
lane's ``new_magnitude_q`` and ``new_sign_q`` and the correlator's
``piece_codes``, and it carries 501 spare cells where release 3.0 has 447.

Telling release 3.0 from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software cannot tell releases 1.2, 2.0, 2.1 and 3.0 apart, because ``ID``,
the register map and the behaviour of every port are the same. The top tells
release 3.0 from release 2.1 by its abstract. The LEF's ``SIZE`` is
246.672 BY 154.98 where release 2.1's is 276.642 BY 173.34, and the pins,
the M7 bands and the M9 straps lie at other positions. Every one of the
eleven hand-off files differs from release 2.1's, and ``releases/3.0.sums``
shares no digest with ``releases/2.1.sums``, so the digests of the delivered
files tell the two apart as well. In the netlist, the split tree
buffers of release 3.0 end in ``_cts_split`` where release 2.1's end in
``_split``, and release 3.0 has 447 spare cells where release 2.1 has 501.

Routing over the block
----------------------

The block routes its signals on M2 to M7, and its power on M1 to M9. The top
may route over the block only in the ten vertical M7 bands, which are kept
free for the top's front-end buses. Each band runs the full die height and
is open in the LEF: its M7 OBS covers only the block's own M7 shapes, which
are signal wires and the power straps between the bands. M8 and M9 carry the
block's power straps and pins, and everything else on M1 to M9 is OBS.

The bands keep a third of the block's M7 tracks for the top. In release 3.0
each band is 8.256 um wide with 129 tracks, at a pitch of 24.667 um, so the
bands hold 1,290 of the 3,854 M7 tracks (``m7_bands.txt`` of the layout).
In releases 1.0 to 2.1 each band was 9.280 um wide with 145 tracks, 1,450 of
4,323.

``make check_lef_bands`` counts the M7 tracks that the hand-off LEF leaves
free of OBS and pins, with the spacing of the technology LEF around each
shape. The check fails when a band has a blocked track or when fewer than a
third of the tracks are free. In release 3.0's LEF every one of the 129
tracks of each band is free, with 24 more between the bands, 1,314 of 3,854
in all (34.1%), so the check passes by 29 tracks. Release 2.1's LEF left
1,560 of 4,323 free (36.1%), 110 of them between the bands. ``make
check_routed`` also finds no block wire on a band track in the final DEF.

.. list-table::
   :header-rows: 1

   * - Band
     - x1 (um)
     - x2 (um)
   * - 1
     - 8.176
     - 16.432
   * - 2
     - 32.816
     - 41.072
   * - 3
     - 57.520
     - 65.776
   * - 4
     - 82.160
     - 90.416
   * - 5
     - 106.864
     - 115.120
   * - 6
     - 131.504
     - 139.760
   * - 7
     - 156.208
     - 164.464
   * - 8
     - 180.848
     - 189.104
   * - 9
     - 205.488
     - 213.744
   * - 10
     - 230.192
     - 238.448

Power
-----

VDD and VSS come in on M9 straps (1.6 um wide, 21.6 um pitch), which are the
block's power pins. Release 3.0 has 12 straps of each rail, where release
2.x has 13. They run from y = 1.071 um to 153.909 um, the VDD straps centred
at x = 7.68 um and every 21.6 um up to 245.28 um, and the VSS straps at
x = 5.08 um up to 242.68 um. M8 straps run under them, and M7 straps between
the bands connect M8 to the M5 and M6 straps of the core grid. The top must
connect every M9 strap.

Static IR drop at the typical corner, with the workload's activity and the
stated SRAM power (1.5 mW for each large macro, 0.3 mW for the 64x28) added
to the macros' own Liberty power, fed from every M9 strap:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop, signoff-30-2
     - Release 2.1 (signoff-21-1)
     - Limit
   * - VDD
     - 7.26 mV (1.04%)
     - 7.09 mV (1.01%)
     - 2%
   * - VSS
     - 7.11 mV (1.02%)
     - 6.25 mV (0.89%)
     - 2%

In signoff-30-2 the worst drop of both rails lies at the loop memory
(``u_ssb.u_loop.u_macro``) in the south-west corner of the block, and in
signoff-21-1 it lay at the first RE buffer. The top's own drop to the M9
straps adds to these figures.

The specification sets four power targets at the typical corner (TT,
0.7 V, 25 C). The block must draw at most 1.60 mW idle. One SSB period of
the testbench's ``ssb_track`` run (4,000 ``clk`` cycles, idle power
included) must take at most 17.182 nJ, which is what release 1.2 takes, and
with one SSB every 20 ms the block must average at most 1.60 mW. Sign-off's
workload must stay at or below release 1.2's 44.4 mW. The energy of an SSB
above the idle power is still reported, but it no longer has a bound.

The table gives the figures in mW. The workload comes from sign-off's power
check, with the activity of an RTL simulation of the bench's ``workload``
test (a paging job with SSB tracking), and its SRAM column adds the stated
9.3 mW for the seven macros to their views' own power. The groups are
sign-off's own (``-v`` prints them). Idle and SSB tracking come from
gate-level simulations of the routed netlist in run power-8 (``make
power_scenarios``) and hold only the SRAM views' own power, most of it their
flat leakage. Release 2.1's rows come from signoff-21-1 and power-7. The
rows of releases 2.0 and 1.2 are their routed netlists under today's
testbench (runs power-6 and release12-power, in the run record "Power of an
idle block and of SSB tracking"). Every figure that includes the SRAMs is an
estimate, because their views are typical only.

.. list-table::
   :header-rows: 1

   * - Activity
     - Clock tree and gates
     - Registers
     - Logic
     - SRAMs
     - Total
   * - workload, sign-off (signoff-30-2)
     - 5.99
     - 16.62
     - 4.71
     - 16.21
     - 43.53
   * - workload, release 2.1 (signoff-21-1)
     - 5.99
     - 16.67
     - 4.57
     - 16.20
     - 43.43
   * - idle, every clock gate closed, clocks running (power-8)
     - 0.300
     - 0.116
     - 0.080
     - 0.902
     - 1.398
   * - idle, release 2.1 (power-7)
     - 0.296
     - 0.123
     - 0.089
     - 0.902
     - 1.409
   * - idle, release 2.0 (power-6)
     - 0.352
     - 0.125
     - 0.087
     - 0.902
     - 1.466
   * - idle, release 1.2 (release12-power)
     - 0.631
     - 1.225
     - 0.098
     - 0.902
     - 2.857
   * - SSB tracking alone, one SSB every 3.76 us (simulated, power-8)
     - 0.564
     - 0.943
     - 0.378
     - 1.259
     - 3.145
   * - SSB tracking alone, one SSB every 20 ms (power-8)
     - 0.300
     - 0.116
     - 0.080
     - 0.902
     - 1.398
   * - SSB tracking alone, one SSB every 20 ms, release 2.1 (power-7)
     - 0.296
     - 0.123
     - 0.089
     - 0.902
     - 1.410

In power-8 one SSB period takes 11.84 nJ with the idle power included
(2.12 nJ in the clock tree and gates, 3.55 nJ in the registers, 1.42 nJ in
the logic and 4.74 nJ in the SRAMs), against the bound of 17.182 nJ. Release
2.1 takes 11.85 nJ (power-7) and release 2.0 12.10 nJ (power-6). Above the
idle block one SSB takes 6.57 nJ, where release 2.1 takes 6.55 nJ and release
1.2 6.43 nJ. Since release 2.0 the SSB input's registers are clocked only
during an SSB, so their clocking is part of each SSB's energy and not of the
idle figure. At one SSB every 20 ms the tracking adds about 0.3 uW, and the
block averages 1.398 mW.

In idle, 37 registers on each clock stay clocked (synchronisers, toggles and
single control flops), and the 25 clock gates (21 on ``clk``, 4 on ``pclk``)
stop all the others. Besides the clock pins of these registers and gates,
the idle power is the SRAM views' leakage (0.902 mW), the clock tree above
the gates and the leakage of the cells. Release 3.0 draws 0.011 mW less than
release 2.1 in idle. Its registers and logic draw 0.015 mW less, most of it
leakage, and its routed netlist has 3,992 SLVT cells where release 2.1's has
4,647 (``make check_routed``). Its clock group draws 0.004 mW more, with 57
tree buffers above the gates where release 2.1 has 51 (next section). Release
2.1 drew 0.057 mW less than release 2.0, nearly all of it in the clock
group, because its trees had fewer buffers above the gates.
Leakage at SS would be several times these typical figures, and none of the
simulations has cell delays, so glitch power is left out.

Clocks
------

``clk`` and ``pclk`` each have their own tree inside the block, rooted at
the pin. The tree of ``clk`` reaches about 20,000 registers and the seven
SRAMs, that of ``pclk`` 420 registers. Since release 2.0 each tree has clock
gates, 21 on ``clk`` and 4 on ``pclk``, and feeds the free-running registers
beside them. The specification's clocking plan ("Clocks, resets and
crossings", section "Clock gating") gives the gates and the groups of
registers behind them, and ``doc/images/pgd_clock_tree.png`` shows them in
the routed layout of release 3.0.
The port registers behind gates (the SSB input's pin register, the correction
port words and the APB read data) are balanced with the free ones.

Every pin of both trees stays within 60 ps of transition at SS and FF in
both modes, the buffers, the gates and the register and SRAM clock pins
alike. ``make check_clock_slew`` on the build of release 3.0 reads
56.5 ps at worst at SS, on register clock pins of the APP write data, and
41.2 ps at FF, on a buffer of the decoder's gated tree, over 21,471 pins in
either mode (release 2.1: 56.0 ps and 48.5 ps over 21,449 pins, where
release 2.0 had 151 pins over 60 ps at SS). Sign-off's own clock check holds
only the register clock pins, at TT, where signoff-30-2 read 42.1 ps at
worst, as did signoff-21-1.

The trees of release 3.0 are built as release 2.1's, with one change. The
tree builder aims at its own limit of 60 ps at the register pins, and while
it builds the tree the clock paths keep the libraries' limit of 320 ps. The
steps after it read the constraints again and hold 60 ps. With the
constraints' limit loaded, the builder made 660 buffers on ``clk`` in place
of 551 on release 3.0's placement, and idle rose to 1.678 mW, over the bound
(run record "Release 3.0 layout and sign-off"). The trees keep release 2.1's
SRAM gates and feeds and its sizing of the tree drivers:

* Each of the seven SRAM clock gates is an ``ICGx8DC_ASAP7_75t_SL`` (release
  2.0: ``ICGx4``) placed at its macro's clock pin.
* Each SRAM gate is fed by a ``BUFx8_ASAP7_75t_SL`` of its own, placed halfway
  between the gate and the tree. The buffer is named after the gate's instance,
  with underscores for its dots and ``_feed`` at the end, for example
  ``u_ssb_u_re0_u_gate_u_icg_feed``.
* An inner net of many tree buffers whose loads read too slow at a sizing
  step is split in two, each half driven by its own copy of the driver. The
  copy's name tells the step: ``_cts_split`` after the tree,
  ``_cts_repair_split`` after the repair that follows it and ``_grt_split``
  after the global route. In release 3.0 ten inner nets of the decoder's
  gated tree were split, all after the tree, so the final DEF has ten
  ``*_cts_split`` buffers and none of the other two. Release 2.1 split
  twelve, and their copies end in ``_split``.

The builder made 551 buffers on ``clk`` and 52 on ``pclk`` (release 2.1: 552
and 38 in its rebuild release-rebuild-3), and it gives the latency of
``clk`` as 292.1 to 303.8 ps and that of ``pclk`` as 197.9 to 199.8 ps
(release 2.1: 280.2 to 291.8 ps and 206.8 to 210.5 ps).
``flow/clock_tree_picture.py`` on the final DEF counts 31 buffers above the
gates on ``clk`` and 26 on ``pclk`` (release 2.1: 38 and 13).

Both modes of the constraints carry ``set_max_transition 60
-clock_path [all_clocks]`` (in ps), and so do the hand-off SDC files of
releases 2.1 and 3.0. A top that reads them therefore holds the block's
clock pins to 60 ps as well.

The top balances its own tree against the arrival at the port registers,
the registers that an input reaches or that drive an output. The table gives
their mean arrival and its spread, from the pin, without the constraints'
derates, in release 3.0's models of each mode and corner
(``views/pgd_top_timing.txt`` of the build of release 3.0). Release 2.1's
file gives its own table. The gated port registers are counted with the free
ones. In ``shift`` every scan flop is a port register, because each one lies
on a chain from ``scan_in`` to ``scan_out``. In signoff-30-2 the port
registers of ``clk`` in ``func`` lie within 14.3 ps of the mean clock
arrival at SS, against sign-off's bar of 47.05 ps (5% of the period).
Sign-off's port skew over both modes is 18.8 ps (signoff-21-1: 13.8 ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Port registers
     - Mean (ps)
     - Spread (ps)
   * - ``func``
     - SS
     - ``clk``
     - 398
     - 236.0
     - 230.9 to 259.2
   * - ``func``
     - SS
     - ``pclk``
     - 266
     - 169.0
     - 167.6 to 169.8
   * - ``func``
     - FF
     - ``clk``
     - 398
     - 153.7
     - 149.9 to 167.5
   * - ``func``
     - FF
     - ``pclk``
     - 266
     - 111.1
     - 109.6 to 113.6
   * - ``shift``
     - SS
     - ``clk``
     - 19,761
     - 246.0
     - 164.7 to 264.5
   * - ``shift``
     - SS
     - ``pclk``
     - 420
     - 168.8
     - 167.6 to 169.8
   * - ``shift``
     - FF
     - ``clk``
     - 19,761
     - 160.1
     - 111.6 to 172.2
   * - ``shift``
     - FF
     - ``pclk``
     - 420
     - 111.1
     - 109.6 to 113.6

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronised
inside, and each must stay low for at least 40 ns with both clocks running.
Both are timed as inputs of their own clock (``rst_n`` to ``clk``,
``presetn`` to ``pclk``). At power-up both must be low together for at least
two ``clk`` cycles, because only that clears the engine's copy of the accepted
correction, which ``CORR_*`` show in release 1.2.

Erratum of releases 1.0 and 1.1: after an ``rst_n`` reset whose pin falls
close to an acceptance of a record on ``fe_corr_*``, so that the reset drops
the record's status word before ``pclk`` takes it, ``CORR_TIMING``,
``CORR_FREQ`` and ``CORR_SSB`` keep the record before it until the next
acceptance, while the front end applies the newer one. In the bench run
``reset_corr`` on release 1.1 the words were wrong when the pin fell from two
``clk`` cycles before the acceptance to four after it.
Software that must know the applied correction after an ``rst_n`` reset
should not trust ``CORR_*`` on these releases until the next
``EVENTS.corr_accepted``. Release 1.2 holds the last accepted record there
once ``STATUS.clk_reset`` reads 0, and reads 0x50474403 in ``ID``.
Releases 2.0, 2.1 and 3.0 behave as release 1.2 and read the same ``ID``.

Port timing
-----------

The constraints give each port a budget counted from the mean clock arrival
at the port registers: 380 ps for ``fe_*``, ``llr_*``, ``rst_n``, ``scan_*``
and ``test_mode``, 520 ps for ``dec_*`` and 5 ns for ``apb_*`` in mode
``func``, and 5 ns for every port in ``shift``. Every input is registered
next to its pin and every output comes from a register. The budgets assume
that a ``BUFx4_ASAP7_75t_L`` drives each input, and a load of 4 fF on each
output, 10 fF on ``dec_*``.

The models carry the port timing of the routed block. They are written
without the driving cell, because the model writer would count the clock
pin's driver into every arc, and the top times its own drivers. The table
gives the worst arc of each port group in release 1.0's models, at an ideal
clock edge and input slew, with the outputs at the loads above. Input setup
and hold are the models' check values, so a larger value is worse. Each
release's arcs differ, and the ``pgd_top_timing.txt`` among each release's
hand-off files gives the same table for that release's own models. For
release 3.0 that is ``views/pgd_top_timing.txt`` of its build.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Clock
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
     - Worst port at SS
   * - ``fe_*``, ``llr_*``
     - input setup
     - ``clk``
     - 88.7
     - 31.9
     - 88.7
     - 31.9
     - ``llr_valid``
   * - ``fe_*``, ``llr_*``
     - input hold
     - ``clk``
     - 162.9
     - 118.1
     - 162.9
     - 118.1
     - ``fe_re_data[26]``
   * - ``fe_*``, ``llr_*``
     - clock to output, late
     - ``clk``
     - 422.2
     - 245.0
     - 422.2
     - 245.0
     - ``fe_corr_timing[25]``
   * - ``fe_*``, ``llr_*``
     - clock to output, early
     - ``clk``
     - 349.2
     - 210.8
     - 349.2
     - 210.8
     - ``fe_corr_freq[30]``
   * - ``dec_*``
     - input setup
     - ``clk``
     - 37.1
     - 14.3
     - 37.1
     - 14.3
     - ``dec_ready``
   * - ``dec_*``
     - input hold
     - ``clk``
     - 135.8
     - 94.5
     - 135.8
     - 94.5
     - ``dec_ready``
   * - ``dec_*``
     - clock to output, late
     - ``clk``
     - 486.2
     - 284.3
     - 486.2
     - 284.3
     - ``dec_last``
   * - ``dec_*``
     - clock to output, early
     - ``clk``
     - 339.2
     - 204.7
     - 339.2
     - 204.7
     - ``dec_data[33]``
   * - ``apb_*``
     - input setup
     - ``pclk``
     - 715.8
     - 360.6
     - 715.8
     - 360.6
     - ``apb_paddr[5]``
   * - ``apb_*``
     - input hold
     - ``pclk``
     - 9.1
     - 15.4
     - 9.1
     - 15.4
     - ``apb_pwdata[29]``
   * - ``apb_*``
     - clock to output, late
     - ``pclk``
     - 323.0
     - 183.1
     - 323.0
     - 183.1
     - ``apb_pslverr``
   * - ``apb_*``
     - clock to output, early
     - ``pclk``
     - 205.9
     - 110.9
     - 205.9
     - 110.9
     - ``apb_prdata[23]``
   * - scan, test and resets
     - input setup
     - ``clk``
     - 18.2
     - -14.8
     - 1496.6
     - 785.4
     - ``scan_in[14]``, in ``shift`` ``scan_en``
   * - scan, test and resets
     - input setup
     - ``pclk``
     - 48.6
     - 22.2
     - 873.9
     - 490.5
     - ``presetn``, in ``shift`` ``scan_en``
   * - scan, test and resets
     - input hold
     - ``clk``
     - 196.3
     - 130.0
     - 196.3
     - 130.0
     - ``scan_in[8]``
   * - scan, test and resets
     - input hold
     - ``pclk``
     - 56.9
     - 56.2
     - 56.9
     - 56.2
     - ``scan_in[15]``
   * - scan, test and resets
     - clock to output, late
     - ``clk``
     - 516.1
     - 311.5
     - 516.1
     - 311.5
     - ``scan_out[10]``
   * - scan, test and resets
     - clock to output, late
     - ``pclk``
     - 236.8
     - 146.3
     - 236.8
     - 146.3
     - ``scan_out[15]``
   * - scan, test and resets
     - clock to output, early
     - ``clk``
     - 319.8
     - 189.6
     - 319.8
     - 189.6
     - ``scan_out[2]``
   * - scan, test and resets
     - clock to output, early
     - ``pclk``
     - 220.0
     - 140.6
     - 220.0
     - 140.6
     - ``scan_out[15]``

``make check_models`` compares every port arc of each model with flat timing
of the routed block in the router's timer at the same corner and mode, with
the same SPEF and constraints. On the build of release 3.0 all 2,918 port
checks of the four models lie within 1% or 2 ps (0.53 ps at most), and the
check fails on the FF model of ``func`` compared with flat timing at SS,
with 666 faults. Release 1.0's checks lay within 0.7 ps, with 714 arcs in
the failing case, and release 2.1's within 0.6 ps, with 719. Three paths are
not compared, because flat timing bounds them by the crossings'
``set_max_delay -ignore_clock_latency``, which a check arc can't express:
``presetn`` to the ``clk`` registers, ``rst_n`` to the ``pclk`` registers
and, in ``shift``, ``scan_en`` to the ``pclk`` synchronisers. The models
time them against the clock as ordinary inputs.

The router's timer bounds the delay of a cell with state-dependent arcs
(such as ``AO331x1`` and ``OA331x1``) by the extremes over all its states,
while the open timer that sign-off runs takes fewer of them. The models
therefore carry that bound. Read against the open timer's flat timing of the
same SPEF, the models of run views-1 are pessimistic on a few inputs with
deep logic behind them: at FF, input hold by up to 14.6 ps
(``apb_paddr[0]``), 5.9 ps on ``fe_re_first`` and 2.6 ps on ``dec_ready``,
and at SS by up to 25.4 ps (``apb_paddr[0]``). Outputs and the other inputs
agree within 1.3 ps. No later run repeats this comparison.

Parasitics
----------

The kit gives one set of extraction rules, and sign-off extracts every corner
with it, so the SS and FF SPEF of a sign-off run are the same. The block
therefore ships one SPEF, ``pgd_top_rc_nominal.spef``, extracted from the
final DEF as sign-off extracts it, and both the SS and the FF models rest on
it. In release 3.0 its nets add up to 110.3 pF, which equals sign-off's
wire capacitance at every corner in signoff-30-2. The router's own
extraction of the same layout (``6_final.spef``) gives 120.4 pF, so the
flow's own slack figures differ from sign-off's. The flow's final setup at
SS in ``func`` is +41.3 ps, against sign-off's +46.7 ps (run record
"Release 3.0 layout and sign-off"). Release 2.1 had 106.7 pF (signoff-21-1)
against the router's 116.7 pF (in its rebuild release-rebuild-3).

Scan
----

The block is full scan with 16 chains of scan flops (``SDFHx1``), stitched
by location after global placement. Each chain runs from ``scan_in[N]`` to
``scan_out[N]`` and shifts on the rising edge. The scan flops' output is
inverted, so a chain inverts its data once for every flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0
     - ``clk``
     - 1,316
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 14
     - ``clk``
     - 1,317
     - ``scan_in[1:14]``, ``scan_out[1:14]``
   * - 15
     - ``pclk``
     - 420
     - ``scan_in[15]``, ``scan_out[15]``

The tester drives both clocks at the shift period of 10 ns and holds
``test_mode`` at 1 for the whole test. In ``test_mode`` each synchronised
reset is replaced by its pin, so that a pattern can reset the logic
directly, and both reset pins are held still through shift and capture.
``scan_en`` at 1 shifts and at 0 captures. It also forces every clock gate
open (its ``SE`` pin), so that every scan flop shifts, and blocks each SRAM's
chip enable, so that the memories keep their contents through shift. The
mode ``shift`` of the constraints times ``scan_en`` as a signal at the shift
period, because it switches between shift and capture at the shift clock.
In functional use both ``scan_en`` and ``test_mode`` must be held at 0.

``make scan_shift`` shifts a pattern through all 16 chains of the routed
netlist in the simulator and checks each chain's length and data
(``tools/scan_shift.sh``). On the build of release 3.0 it passed on all 16
chains and 20,174 flops. ``make scan_shift_fails`` shows the same run
failing on a netlist with two chains crossed. No ATPG patterns are made
here.

Spare cells
-----------

The block carries spare cells for metal-only ECOs, all LVT, with their
inputs tied low by a ``TIELOx1`` of their cluster and their outputs open.
The specification's back-end section gives their clusters and the steps of
an ECO. Placement writes their positions into ``spares.tsv`` beside its
results.

Release 4.0 sets the core grid from the core, with a pitch of 45 um at
most, which gives 6 by 4 core clusters on the compact core, and carries 501
spare cells (placement's ``spares.tsv``), as many as release 2.1. None is
used. A cluster can build a two-input AND, OR, NAND or NOR, an inverter or
buffer, or a 2:1 mux from the ``AO22x1`` with a spare inverter on its select,
so a metal-only ECO can change a decode term, gate an enable or invert a
signal near any cell of the core.

Release 3.0 places its own spare cells after global placement, with the same
script as release 2.0 (``flow/spares.tcl``), and none of them is used. Its
final DEF holds 447 spare cells in 76 clusters, and in its hand-off netlist
each of the 371 spares besides the tie cells has its inputs tied low and its
output open. The script lays the core clusters on a grid of about 45 um,
which gives 5 by 3 clusters on the compact core where the frozen core had 6
by 4, so release 3.0 has 54 spare cells fewer than release 2.x.

.. list-table::
   :header-rows: 1

   * - Group
     - Clusters
     - Cells of a cluster
   * - decoder lanes
     - 48, one a lane
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AO22x1`` and the tie cell
   * - SSB engine
     - 13
     - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``INVx1``,
       ``INVx2``, ``BUFx2``, ``AO22x1`` and the tie cell
   * - core grid
     - 24, 6 by 4 in releases 2.x and 4.0 (release 3.0: 15, 5 by 3)
     - ``NAND2x2``, ``NOR2x2``, ``INVx2``, ``BUFx2``, ``AO22x1`` and the
       tie cell

Releases 1.0 to 1.2 carry 501 spare cells. Release 1.1 uses six of them,
the ``NAND2x2``, ``NOR2x2`` and ``AO22x1`` of the core clusters
``spare_core_1_0`` and ``spare_core_1_1``, and release 1.2 uses the
``AO22x1``, ``NAND2x1``, ``INVx2`` and ``NOR2x1`` of
``spare_ssb_estimator_1`` and ties ``spare_core_1_0_4`` back, so 492 are
left. Releases 2.0 and 2.1 hold the changes of those ECOs in their RTL and
place 501 spare cells of their own in 85 clusters, all of them free.

Hand-off files
--------------

``make views`` writes the files of release 3.0 into ``build/back/views``,
and the GDS into ``build/back/final``. Their digests are in
``releases/3.0.sums``, which ``make release30_table`` wrote from the build
of commit 1588996, and ``make check_release30`` compares a build with it.
Earlier releases are built from their own commits. ``make release_rebuild
RELEASE=2.1`` exports commit 4f2baf2 and rebuilds release 2.1, and
``RELEASE=2.0`` exports commit f7ec49f and builds release 2.0.
``RELEASE=1.2`` exports commit 022c9ae and builds releases 1.0, 1.1 and 1.2
there, in its ``build/back``, ``build/eco1`` and ``build/eco2``. Each release
has its own table in ``releases/``. Release 1.2's files are of the same
kinds as release 1.1's, and those of releases 2.0 to 3.0 are of the same
kinds again. The table names the files as release 3.0 has them under
``build/back``.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``final/pgd_top.gds``
     - layout, with the SRAMs as empty cells of their LEF names
   * - ``views/pgd_top.lef``
     - abstract for placement and routing at the top, M7 bands open
   * - ``views/pgd_top.v``
     - routed netlist, for flat timing, gate-level simulation and LVS at the
       top
   * - ``views/pgd_top_rc_nominal.spef``
     - parasitics of the routed block, for every corner
   * - ``views/pgd_top_func_ss.lib``, ``views/pgd_top_func_ff.lib``
     - timing models of mode ``func`` at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``views/pgd_top_shift_ss.lib``, ``views/pgd_top_shift_ff.lib``
     - timing models of mode ``shift``, with the scan ports and ``scan_en``
   * - ``views/pgd_func.sdc``, ``views/pgd_shift.sdc``
     - releases 1.1 to 3.0: constraints of each mode, each complete in
       itself. They hold the periods as numbers and count the port budgets
       from a reference pin, the register nearest the mean clock arrival of
       this layout at SS and FF. They keep the ``BUFx4_ASAP7_75t_L`` driving
       cell, behind which the budgets were signed off. Releases 2.0 to 3.0
       name registers of their own layouts as reference pins, and those of
       releases 2.1 and 3.0 also limit every clock pin to 60 ps of
       transition.
   * - ``views/pgd_func.sdc``, ``views/pgd_shift.sdc``,
       ``views/pgd_common.sdc``
     - release 1.0: constraints of both modes, as signed off. They read the
       sign-off command's ``at_mean_arrival`` helper from a path of the
       build machine and read each other by a relative path, so the top
       cannot read them as they are. Release 1.1 replaces them.
   * - ``views/pgd_top_timing.txt``
     - clock insertion at the port registers and the worst port arcs of each
       model, from which this page's tables of release 3.0 are taken

Release 3.0's SDC files count the budgets of ``clk`` from
``u_pager.u_derate.cache[209]$_DFFE_PP_/CLK`` and those of ``pclk`` from
``u_apb.u_registers.cfg_loop_coupling[2]$_DFFE_PP_/CLK``. The SDC writer
gives the mean arrival over all registers of each clock as 260.6 ps at SS
and 165.2 ps at FF on ``clk``, and 184.7 ps and 117.0 ps on ``pclk``. In the
checks of the build of release 3.0 both files passed ``make
check_views_sdc`` with 365 port delays each. Release 2.1's files counted
from other registers of its own layout, whose mean arrivals were 254.3 ps
and 163.6 ps on ``clk`` and 185.3 ps and 119.0 ps on ``pclk``.

The release 1.1 constraints were read with the views netlist in a plain
OpenSTA session with no error, every port delayed and no unconstrained
endpoint (``make check_views_sdc``). On the release 1.0 layout they time
every internal path as sign-off's constraints do. Port paths differ by up
to 1.65 ps at FF, because sign-off picks the reference pin at each corner
and these files name one pin for both corners.

The SRAMs have typical-only timing and power views. Every path into or out of
them is derated by 10% in place of 5% and is an estimate at SS and FF, and so
are the models' arcs that pass through them (none of the port arcs does, since
every port is registered). All power and IR drop figures include the SRAMs
and are estimates.

Earlier releases are told apart in the same way as release 3.0 from release
2.1. Release 2.1 shares release 2.0's placement but not its clock trees or
its routing, so every one of its hand-off files differs from release 2.0's
(``releases/2.1.sums`` against ``releases/2.0.sums``). Its netlist has the
``ICGx8DC_ASAP7_75t_SL`` SRAM gates and their ``_feed`` buffers, where
release 2.0's has ``ICGx4_ASAP7_75t_SL`` gates and no feed buffer. Release
2.0's netlist has clock gate instances that release 1.2's lacks, such as
``u_ssb.u_input.u_pin_gate.u_icg`` and
``u_apb.u_registers.u_config_gate.u_icg``. Release 2.0 is a new layout and
not an ECO of release 1.2, so its GDS, LEF, netlist, SPEF and models all
differ from release 1.2's (``releases/1.2.sums`` against
``releases/2.0.sums``), while its pins, outline and M7 bands are release
1.2's. Under today's testbench release 2.1 draws 1.409 mW idle (power-7),
release 2.0 1.466 mW (power-6) and release 1.2 2.857 mW (release12-power).
