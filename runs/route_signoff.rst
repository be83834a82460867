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
