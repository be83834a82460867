Back end and the first whole sign-off
=====================================

route-1 took the frozen placement (commit 90e96c6, outline 274.482 x
171.180 um) through the clock tree, repair at SS and FF, global and detailed
routing, fill and the GDS merge (``make final gds``, four threads, about five
minutes). The flow's own figures after the final extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - after the tree, before repair
     - -18.5
     - -1,300
     - +12.0
   * - global route
     - +16.5
     - 0
     - +12.0
   * - final
     - +22.9
     - 0
     - +3.7

The router left no violations. The clock slew at the typical corner peaked at
50.4 ps (limit 60), and the port registers of ``clk`` lay within 10.5 ps of
their mean arrival (289.7 ps at SS, 179.3 ps at FF).

signoff-1 ran the whole ``signoff`` command on route-1 (``signoff run
signoff/pgd.toml -D back=build/backrf -j 8``, 26 minutes). 24 checks passed,
among them slack in both modes at SS and FF (setup +33.6 ps, hold +2.1 ps),
clocks, electrical limits but one, gate simulation from random starts,
coverage, power (44.7 mW on the workload), IR drop, routing, DRC and LVS. Five
failed::

    FAIL  equiv        fail registers: 1 of 20183 registers' next states differ from the synthesised netlist: u_ssb.u_loop.u_gate.u_icg
                       fail macros: 1 of 1123 macro inputs differ from the synthesised netlist: u_ssb.u_loop.u_macro/clk
    FAIL  rtl          the same two points against the RTL
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: dec_ready
    FAIL  crossings    fail other/rst_n: presetn: matches no crossing that an earlier entry has not taken
    ERROR record       runs/signoff.csv has no row for pgd

Equivalence. The back end moves each SRAM's clock gate beside its macro and
feeds it from the nearest leaf of the clock tree, so that the SRAM is clocked
with the registers around it. It took the nearest leaf of any tree, and for
the loop-state SRAM that was a leaf of the SSB estimator's gated clock, so
the SRAM would only have been clocked while the estimator ran. The script now
takes only leaves of the tree that fed the gate (``flow/cts_repair.tcl``,
commit 7c70959). In route-2 the loop-state gate sits 52.6 um from its leaf,
on the main tree, and the APP and check-node gates stay on the decoder's
gated tree, as the RTL has them.

Port buffer. Timing repair after the tree folded the input buffer of
``dec_ready`` into the logic behind it. The buffers at the ports are now kept
out of repair (``flow/cts.tcl``).

Crossings. The configuration had an entry of scheme ``other`` for the resets
in mode ``shift``, but sign-off does not search that mode for crossings, so
the entry matched nothing. It was removed.

Record. The first run with ``--record`` writes ``runs/signoff.csv``.

route-2 is route-1 with these fixes. Its flow figures: setup +23.1 ps, hold
+4.4 ps, no router violations, 18 overflowing global-route edges that the
detailed router resolved. The project's own checks passed on it (``make
check_routed scan_shift``): lane registers at most 0.270 um from their
sites, 1,450 of 4,323 M7 tracks (33.5%) free in the ten bands, every pin on
its edge, 5.2% SLVT cells, and all 16 chains shifting clean at 10 ns.

signoff-2 ran the whole command on route-2. 27 checks passed; setup +28.6
ps, hold +4.3 ps. One failed::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: dec_ready

Keeping the port buffers out of repair had not helped, because the
placement had already left ``dec_ready`` without a buffer. The step after the
tree now puts a buffer on any input port that reaches logic directly and
keeps it out of later repairs (``flow/cts_repair.tcl``, commit c96e252). The
hold margin of the flow's repair went from 12 to 8 ps at the same time, the
constraints' own hold uncertainty, which saved about 1,400 hold cells.

route-3 is route-2 with that step (setup +16.8 ps, hold +6.6 ps by the
flow, 33 global-route edges over their derated capacity and no router
violations, 99,316 placed cells). signoff-3 ran the whole command on it
(``signoff run signoff/pgd.toml -D back=build/backrf3 -j 8 --record``, 25
minutes) and ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (signoff-3)
     - Value
   * - setup slack, func SS / TT / FF
     - +26.6 / +179.9 / +221.9 ps
   * - hold slack, func SS / TT / FF
     - +16.2 / +13.2 / +6.1 ps
   * - clock latency, skew, slew at TT
     - 289.8 ps at SS, 15.8 ps, 43.6 ps
   * - port skew
     - 7.9 ps
   * - power on the workload
     - 44.7 mW (macros 16.2, clock 6.3, leakage 1.1)
   * - static IR drop
     - 7.4 mV, 1.06% of 0.7 V
   * - DRC, router
     - 0 violations, 50,115 markers in rules that stock blocks break too
   * - coverage, mutants
     - 99.5% lines, 98.5% branches; 90% and 90% caught

Notes from signoff-3 that are not misses: paths through the SRAM macros and
the power figures rest on the macros' typical-only views, so they are
estimates; the deck ran on 101 of the die's 504 windows; 24 of 61,852 RTL
compare points (the correlator's metric) rest on 20,000 random cycles rather
than a proof.

release-1 rebuilt the design from a clean checkout of 2fb746f in a folder
of its own (``make place check_floorplan check_floorplan_fails equiv final gds
views check_routed check_routed_fails scan_shift scan_shift_fails``, then the
sign-off command with ``--record``). The clean build does not repeat the
working tree's netlist: its synthesis gave 88,921 cells against 89,089, and
its placement missed the trial target (WNS -61.7 ps, TNS -441 ps, against
-40.0 and -204 ps in place-5). The cause was not traced; the working tree
had built its first synthesis pass incrementally over several commits. Its routed result met the
flow's timing (setup +48.0 ps, hold +0.5 ps, no router violations), and the
project's checks passed on it.

release-1's sign-off then failed one item::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[15]

Repair had folded those ports' buffers into the logic again. The step after
repair now checks every port once more and buffers any that drives, or is
driven by, anything but a buffer (a register also counts for an input), and
keeps the buffer out of later changes (commit 5992c75). On the clean build
this added 61 buffers; the flow's final figures were setup +18.4 ps, hold
+7.1 ps and no router violations.

release-2 is that clean build with this step: the checkout of 2fb746f with
``flow/cts_repair.tcl`` of 5992c75, which differs from 2fb746f only in that
file and in documents. The back end, the views and the project's checks were
rerun, then ``signoff run signoff/pgd.toml -j 8 --record`` (27 minutes)::

    PASS  slack        33 of 33 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +30.7 ps at SS, hold +6.4 ps at FF (+22.2 ps at SS), clock slew
45.4 ps, skew 21.2 ps, port skew 11.0 ps, IR drop 1.05%, power 44.5 mW,
88,914 synthesized and 99,025 placed cells. ``runs/signoff.csv`` holds its
figures. The project's checks on the same layout: lane registers at most
0.270 um from their sites, 1,450 of 4,323 M7 tracks (33.5%) free in the
bands, all pins on their edges, 5.0% SLVT cells, and all 16 chains shifting
clean. A landing run of ``make ci`` on a clone of 133084a passed 11 of 11
steps in 22 minutes.
