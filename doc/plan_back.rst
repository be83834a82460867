Clock tree, routing and hand-off views
======================================

The back end takes the placed ``pgd_top`` (``3_place.odb`` of the front of the
flow) through the clock tree, global and detailed routing, filler cells, the
final report and the GDS merge, and writes the views that the modem top needs.
It runs the ORFS stages with ``flow/config_back.mk`` as the design
configuration, which includes ``flow/config.mk`` and adds the settings below,
in its own work area (``build/back/orfs``, flow variant ``back``), so the
placed results are never overwritten.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Own scripts
     - Result in ``build/back``
   * - ``make cts``
     - clock tree and its repair
     - ``flow/cts.tcl``, ``flow/macro_tracks.tcl``, ``flow/cts_repair.tcl``
     - ``4_cts.odb``, ``4_cts.def``
   * - ``make grt``
     - global route and its repair
     - ``flow/groute_post.tcl``
     - ``5_1_grt.odb``, ``5_1_grt.def``
   * - ``make route``
     - detailed route, filler cells
     - ``flow/droute_post.tcl``
     - ``5_route.odb``, ``5_route.def``
   * - ``make final``
     - final report, DEF, netlist
     - ``flow/final_pre.tcl``, ``flow/final_post.tcl``
     - ``final/pgd_top.def``, ``final/pgd_top.v``
   * - ``make gds``
     - GDS merge
     -
     - ``final/pgd_top.gds``
   * - ``make views``
     - LEF, Liberty per mode and corner, SPEF, SDC, netlist
     - ``flow/views.tcl``, ``flow/views_lef.tcl``, ``flow/views_rcx.tcl``,
       ``flow/views_report.tcl``
     - ``views/``

Every stage writes ``pgd_STAGE.rpt`` into ``build/back/orfs/reports/asap7/pgd/back``
with the worst setup and hold slack and their totals, the worst ends of each
path group and the clock skew at both corners, and the cell area.
``BACK_PLACED`` names another folder to take the placed design from, and
``BACK_CPUS`` the cores that the runs are held to.

Clock tree
----------

The ``clk`` tree is rooted at the ``clk`` pin and built from SLVT buffers
(``BUFx16f`` at the root, ``BUFx4`` to ``BUFx12`` below it, no inverters).
SLVT buffers give a shorter tree than LVT ones, and every picosecond of
insertion delay costs 5% of itself in derate on each side of a path. The
builder is given the clock wires' values of M5 (``set_wire_rc -clock -layer
M5``), because the platform's default for clock wires is 51 ohm/um where M5
has 19, and a tree sized for the default comes out longer than it needs to be.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Why
   * - slew at the register pins, built at SS
     - 60 ps
     - the constraints limit the transition of every clock tree pin to 60 ps
       at every corner (since release 2.1); the builder aims only at the
       register pins, so the post-tree hook takes care of the rest
   * - skew bound
     - 30 ps
     - registers on port paths must lie within 30 ps (5% of the period is
       more) of the mean arrival
   * - longest unbuffered clock wire
     - 90 um
     - a single far leaf of an output-unit branch read 66 ps of slew at TT
       without it, and a shorter distance deepened the whole tree
   * - root and tree cells
     - ``BUFx16f_ASAP7_75t_SL``, ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12``
     - SLVT, see above
   * - registers a leaf drives
     - 64
     - left to itself the builder chose smaller clusters on release 4.1's
       placement (571 leaves where release 4.0 had 439, and one more level),
       and the longer free-running trunk raised idle power from 1.51 to
       1.73 mW; with 64 the tree has 468 leaves and the sizing step after
       the tree gives each leaf the drive it needs

The four unit clock gates (SSB engine, de-rate-matcher, decoder core, output
unit) are balanced against the free branches by the builder itself. ``pclk`` gets its own small tree (420 sinks, 17 buffers). Should the
builder leave ``pclk`` on its port net, the post-tree hook puts a buffer on it,
because sign-off does not count a port net as a tree.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked through the clock gate of its wrapper, and the builder
would put the seven SRAM clock pins on a macro tree of their own, balanced
early against the registers. The pins and their gates' clock inputs are
therefore taken off the tree before it is built, and joined again
afterwards:

* the gate becomes an ``ICGx8DC_ASAP7_75t_SL`` and is placed 0.5 um outside
  the halo beside the SRAM clock pin. The largest gate drives the 25 fF pin
  in 33 ps at SS, where an ``ICGx4`` took 62 ps and, routed, up to 74 ps
  (an ``ICGx1`` 35 um away took 390 ps and clocked the SRAM 230 ps after its
  registers),
* the gate is fed by a ``BUFx8_ASAP7_75t_SL`` of its own, placed halfway
  between the gate and the driver of the feeding net, so that neither net is
  longer than half the way. The feed is the net one level above the input of
  the leaf nearest to the gate (a leaf drives registers or other gates'
  clock pins, of the gate's own tree) when that net's driver lies within
  90 um, so that the buffer and the gate stand in for two tree stages, and
  otherwise the leaf's input itself.

In release 2.0 the gates took part in the tree where placement had put
them and were moved afterwards, and the RE buffers' and loop state's gates
hung on free-running nets of about 165 um (82 ps at SS). A later SRAM clock
would cost hold buffers on every SRAM input, which needs 50 ps of hold at
every corner. With the gate on a leaf net and buffers alone, the repair
after the tree added 6,780 hold buffers. With the gate one level up and the
delay cells of the next section it adds about 3,000.

Tree drivers
~~~~~~~~~~~~

The builder aims its slew at the register pins with its own wire estimate,
and in release 2.0 the inner nets of the decoder's gated tree, each a BUFx8
or BUFx12 driving 20 to 28 leaf buffers, came out at up to 77 ps at SS once
routed. After the SRAM gates join, the hook globally routes the block and
reads every clock net's slew at the slow corner from that route, which read
2 to 6 ps over the routed figure (the placement estimate read those nets
20 ps under it). A driver whose loads read over 54 ps takes the next size
(``BUFx4`` to ``BUFx16f``). The aim was 58 ps up to release 3.0; on release
4.0's first layout one tree buffer input so sized read 61.4 ps at SS after
routing with sign-off's extraction, so the aim is now 54 ps (run record
"Release 4.0: from 941 ps to 800 ps"). An inner net of more than 16 tree buffers is
instead split in two by position, the second half driven by a copy of the
driver placed beside it, which adds no stage. Made larger, such drivers
loaded the net above over the limit, and copies moved to their halves'
centres lengthened it. The step repeats with a new global route until
nothing changes, at most four rounds; in release 2.1 it made 252 drivers
larger and split twelve nets, in three rounds, and in release 3.0 192 drivers
and ten nets, in four rounds. The settings are
``PGD_CLOCK_SIZING_SLEW``, ``PGD_CLOCK_SPLIT_LOADS`` and
``PGD_CLOCK_SIZES`` in ``flow/config_back.mk``, and ``make clock_slew_grt``
prints the slews of the global-routed tree.

Repair after the tree resizes registers and moves cells under the tree, and
so does the repair after the global route. The same sizing step therefore
runs again after each of them, the second time on the global route itself
with incremental rerouting, after which the route guides are written again.
Every stage of the flow reads the constraints with the clock transition limit
of 60 ps, as sign-off, the project's checks and the hand-off SDC do, except
the tree builder itself. With the limit loaded the builder holds the register
pins to it with a margin of about a tenth (53.8 ps at most, run
tree-30-limit), so it built 660 buffers in place of 551 on release 3.0's
placement, and idle power rose from 1.398 mW to 1.678 mW, over the bound of
1.60 mW (runs compact-A2 and compact-G in the run record "Release 3.0 layout
and sign-off"). The builder aims at its own ``-max_slew`` of 60 ps anyway, so the
pre-tree hook sets the clock paths to the libraries' 320 ps, and the post-tree
hook reads the constraints again before the sizing step and the repair.
Release 2.1 left the limit out of the whole flow to keep release 2.0's
placement, which the compact outline of release 3.0 does not keep.

Input buffers
~~~~~~~~~~~~~

Sign-off wants a buffer, an inverter or a register as the first cell behind
every switching input. The post-tree hook gives any input port that reaches
logic straight a ``BUFx4_ASAP7_75t_L`` under ``set_dont_touch``, so that
later repairs keep it. On the current placement this is ``dec_ready``.

Constraints after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the tree stands, ``constraints/pgd_func.sdc`` is read again with
``::clock_tree_built`` set, so the port budgets count from the mean clock
arrival at the registers, and the clocks are propagated. The layout flow
leaves ``scan_en`` and ``test_mode`` free, so that the shift paths get hold
repair. That also times paths that exist in no mode, and four exceptions in
``flow/cts_repair.tcl`` take them out again:

* every path from ``test_mode``, because it is held in both modes,
* setup from ``rst_n`` to every ``pclk`` register but the first stage of the
  ``rst_n`` synchroniser on ``pclk`` (``u_apb.u_rst_pclk.u_sync``), because
  the other registers are joined only through the reset bypass, which
  ``test_mode`` keeps off in the functional mode,
* setup from ``presetn`` to every ``clk`` register and clock gate outside the
  register file but the first stage of the ``presetn`` synchroniser on ``clk``
  (``u_apb.u_preset_clk.u_sync``), for the same reason,
* setup from ``scan_en``, which switches only in the shift mode, where its
  budget is 5 ns.

The two synchronisers' first stages keep their setup bound, the crossing
bound of one ``clk`` period, as in sign-off.

From release 4.0 the flow reads ``flow/flow_func.sdc``, which sources the
functional constraints and leaves out setup from ``rst_n`` and
``test_mode`` into the clock gates' enables at every stage. At 800 ps those
test-mode bypass paths, timed against the gates' early clock, stopped the
global route of the first decoder cut at -38.5 ps, while sign-off removes
them in ``func`` and times them in ``shift`` at 10 ns.

The exceptions are written into the stage's SDC and stay for the later stages.

Repair
~~~~~~

Timing is repaired at the slow and the fast corner together (``CORNERS =
slow fast``, each with the SRAM views), aiming at 5 ps of setup slack and 12
ps of hold slack. The delay cells ``HB1xp67`` to ``HB4xp67`` are freed for the
hold repair after the tree. They are barred with the other small cells of the
library, but one of them replaces three or four buffers.

Macro grid
----------

The router reaches an SRAM pin only along an M4 track through it, and the
macros of the placed design stand 24 to 36 nm off that grid. Before the tree,
``flow/macro_tracks.tcl`` moves each macro by the least step onto the grid and
moves the power grid's M4 to M5 vias over its pins along. Where a check-node
SRAM stands on an APP SRAM, the APP SRAM goes down by whole tracks until 72 nm
are free between them, which is the M4 spacing of wide metal, and keeps the
end-of-line room of the wire into the check-node SRAM's lowest pin. The script
does nothing on a floorplan that is on the grid and keeps that room.

Routing and finishing
---------------------

Global and detailed routing use M2 to M7. The M7 bands are routing
obstructions in the placed database and are kept. After detailed routing,
``flow/droute_post.tcl`` walks every signal wire on M7 and stops the flow if
one lies in a band. A global route is taken on to detailed routing only if it
has no overflow beyond what the detailed router can fill and setup is within
20 ps of being met. ``flow/groute_post.tcl`` stops the flow when the worst
setup slack at global route is below ``PGD_GRT_SLACK_LIMIT`` (-20 ps), before
the detailed router is started. ASAP7 has no antenna rules, so the antenna
repair after each route finds nothing. The rows are filled with the platform's filler and
decap cells. Metal fill is not added.

The final report reads the extracted parasitics once for each corner (the
platform has one set of extraction rules, so both read the same file). It
gives M8 and M9 the resistance of the extraction rules (8.4e-3 and 8.9e-3
ohm/um), without which the drop analysis stops. Clock slew, port skew and
every other limit are judged by the sign-off command alone, so the flow has no
check of its own for them.

Spare cells
-----------

Changes after release are made in the metal layers alone, so the block
carries 501 spare cells for them, about 0.5% of its cells. ``flow/spares.tcl``
creates them after global placement, once the scan chains are stitched, and
the detailed placement of the front end legalises them with the other cells.
They stand in small clusters. In each cluster one ``TIELOx1`` drives every
input, so no input floats and VDD and VSS stay on supply pins. The outputs are
left open. The spares, their tie cells and the tie nets are ``dont_touch``,
which keeps the repairs of the later stages off them.

Each cluster is centred by the placed cells it serves and then put on the
nearest stretch of row that holds it whole, so a centre that falls on a macro
moves to the macro's edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Centres
     - Clusters
     - Spares of a cluster
   * - ``lanes``
     - the median position of each decoder lane's cells
       (``u_pager.u_dec.g_lane[N]``)
     - 48
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AO22x1``
   * - ``ssb``
     - one for every 500 cells of each SSB engine unit of 150 cells or more,
       at the median of an equal slice of the unit by x
     - 13
     - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``INVx1``,
       ``INVx2``, ``BUFx2``, ``AO22x1``
   * - ``core``
     - a grid of 6 by 4 over the core, about 45 um apart
     - 24
     - ``NAND2x2``, ``NOR2x2``, ``INVx2``, ``BUFx2``, ``AO22x1``

With their tie cells the groups hold 240, 117 and 144 cells, all LVT. Every
lane has a cluster of its own because a fix in the lane logic has to be made
in all 48 copies. The kit has no two-input multiplexer, so ``AO22x1`` stands
in for one, with a spare inverter on its select.

There are no spare flip-flops. The floorplan check wants every scan flop on
a chain, and a spare ``SDFHx1`` with its inputs tied would stand outside
every chain. Its clock pin would have to be tied too, because a
``dont_touch`` flop on a clock net stops the tree builder. A spare flop was
not tried in sign-off's equivalence check.

A cluster is named after its lane, unit or grid point (``lane7``,
``ssb_estimator_correlator_2``, ``core_3_1``). Its spares are
``spare_CLUSTER_N``, its tie cell ``spare_CLUSTER_tie`` and the tie net
``spare_CLUSTER_low``. Placement writes ``spares.tsv`` beside its results with
the instance, cell, position and group of each spare. The positions are those
before legalisation.

An ECO takes the nearest spare of the kind it needs and proceeds as follows:

#. Clear ``dont_touch`` on the spare and on its tie net. The database refuses
   to change a pin of a ``dont_touch`` cell or to connect one to a
   ``dont_touch`` net.
#. Move the spare's inputs from the tie net to the nets of the new logic, and
   put its output on the loads that it is to drive.
#. Destroy the wires of every net whose pins changed and route them again
   between ``global_route -start_incremental`` and ``-end_incremental``,
   followed by ``detailed_route``.
#. Run sign-off with a ``[frozen]`` section that names the released database
   as the start and keeps ``base_layers``. It shows that no cell moved or
   changed.

Views
-----

The views are written from the routed database, each in a session of its own.
A timing model is written for each mode and corner, in a session that loads
that corner alone, because with both loaded the fast model took the slow
clock-to-output. The model reads a copy of its mode's constraints without
``set_driving_cell``, because the model would otherwise count the clock
port's driver into every arc.

The kit has one set of extraction rules, and sign-off extracts every corner
with it. ``flow/views_rcx.tcl`` extracts the final DEF in OpenROAD with those
rules and the platform's via resistances, as sign-off does, and both corners'
models rest on that one SPEF. The router's own extraction gives about 9% more
capacitance, so it is used only inside the flow.

The ten M7 bands are routing blockages in the database, so that the router
leaves them free, and the abstract writer would copy them into the LEF's OBS,
where they would keep the top out of the bands as well. ``flow/views_lef.tcl``
removes the band blockages in its own session, which never writes the
database back, and then writes the abstract.

.. list-table::
   :header-rows: 1

   * - File in ``build/back/views``
     - Contents
   * - ``pgd_top.lef``
     - abstract of the routed block, M7 bands open
   * - ``pgd_top_func_ss.lib``, ``pgd_top_func_ff.lib``,
       ``pgd_top_shift_ss.lib``, ``pgd_top_shift_ff.lib``
     - timing models by mode and corner
   * - ``pgd_top.v``
     - final netlist, without filler and tap cells
   * - ``pgd_top_rc_nominal.spef``
     - extracted parasitics, one RC set for every corner
   * - ``pgd_func.sdc``, ``pgd_common.sdc``, ``pgd_shift.sdc``
     - constraints by mode
   * - ``pgd_top_timing.txt``
     - clock insertion at the port registers and the worst port arcs of each
       model (``flow/views_report.tcl``)

Two checks of the views run before sign-off. ``make check_lef_bands`` reads
the LEF and counts, band by band and over the die, the M7 tracks that no OBS
or pin shape blocks, keeping the technology's spacing around each shape. It
fails if a band has a blocked track or fewer than a third of the tracks are
free. ``make check_models`` times every port of each model in a wrapper and
compares each input's setup and hold and each output's clock-to-output delay
with flat timing of the routed netlist in the same mode and corner, within 1%
or 2 ps. Both checks have a ``_fails`` twin that must fail: the LEF with one
band's blockage put back, and the FF model of ``func`` against flat timing at
SS.

Results
-------

The figures below come from the placed design of the frozen outline (7 SRAMs,
95,566 cells and 6,009 taps before the tree). The flow's own figures use the
estimated wires up to global route and the extracted ones at the end. Setup is
at SS, hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - Final
   * - worst setup slack
     - -18.1
     - +9.1
     - +16.8
   * - total negative setup slack
     - -1,342
     - 0
     - 0
   * - worst hold slack
     - +8.0
     - +8.0
     - +6.6
   * - hold cells added
     - 2,244
     - 1,239
     -
   * - cell and macro area (um2)
     - 23,868
     - 24,137
     - 24,137

Global routing ended with 17 gcell edges 17 tracks over their derated
capacity, all with free tracks, and 0.1% of the die above what the detailed
router can fill. The detailed route closed with no violations, and no signal
wire lies in an M7 band. The ``clk`` tree has 19,761 sinks and 584 buffers,
with a latency of 312 to 319 ps at SS and 7 ps of skew by the builder's
estimate. Every register on a port path lies within 10 ps of the mean arrival
of its clock, and no clock pin is over 60 ps of slew at TT. The routed block
has about 99,300 cells at 51% of the core, close to the sign-off ceiling of
100,000. Of its 3,482 hold cells, 2,175 stand on scan hops between
neighbouring registers and 1,023 at SRAM inputs. 5.8% of the cells are SLVT.
Sign-off reads +26.6 ps of setup slack and +6.1 ps of hold slack on this
layout, and its size, electrical, slack and routing checks pass. The whole back
end, from the placed design to the views, takes about three minutes on four
cores.

Release 3.0 runs the same back end on the compact outline (run record
"Release 3.0 layout and sign-off", layout of commit 1588996). The builder
made 551 buffers for ``clk`` with a latency of 292 to 304 ps at SS, the
sizing step then made 192 drivers larger and split ten nets, and the repairs
added 2,128 hold cells after the tree and 1,395 at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route
     - Final
   * - worst setup slack
     - +42.0
     - +31.1
     - +41.3
   * - worst hold slack
     - +5.6
     - +5.2
     - +5.0
   * - cell and macro area (um2)
     - 23,882
     - 24,218
     - 24,218

Sign-off reads +46.7 ps of setup slack and +4.6 ps of hold slack on it
(signoff-30-2).
