Release 4.0: from 941 ps to 800 ps
==================================

Release 4.0 runs ``clk`` at 800 ps in release 3.0's footprint. Before
anything was changed, release 3.0's routed layout was timed at 800 ps with
every other constraint as signed off, and release 3.0's RTL was synthesized
and laid out at 800 ps in release 3.0's floorplan. These two records decided
which paths the RTL cuts and which the cell mix and sizing close
(specification, section "Release 4.0 timing plan").

Release 3.0 at 800 ps
---------------------

``make period_study`` (``flow/period_study.tcl``) reads a routed DEF with the
views' SPEF, replaces the period of ``clk`` in a copy of the functional
constraints and times the layout at SS. It sorts every failing endpoint by
unit and by class (register to register, into and out of the SRAMs, input to
register, register to output, clock-gate enables and the clk/pclk
crossings, whose bound follows the faster period) and prints the largest
stages of each class's and each unit's worst path.

Run period-30-941 timed release 3.0's layout (build of commit 1588996, equal
to ``releases/3.0.sums``) at its own 941 ps and gave the sign-off figure,
+46.7 ps on the correlator's metric, with no failing endpoint. Run
period-30-800 is the same layout at 800 ps:

.. code-block:: text

   period_study: clk period 800.000000 ps, corner SS, mode func, parasitics pgd_top_rc_nominal.spef
   worst slack max -94.33
   tns max -39421.5
   period_study: 1246 failing endpoints

.. list-table:: Failing endpoints of release 3.0 at 800 ps (period-30-800)
   :header-rows: 1

   * - Unit
     - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - ``u_ssb.u_estimator.u_correlator``
     - register to register
     - 340
     - -94.3
     - ``square_in`` to ``metric``: 14 by 14 square and 32-bit accumulate
   * - ``u_pager.u_check``
     - register to register
     - 10
     - -83.4
     - ``u_pager.tbs`` to ``kb_zc_held``
   * - ``u_pager.u_dec`` (lanes)
     - register to register
     - 722
     - -81.0
     - ``u_q_slots.free_slot_copy_q`` to a lane's ``new_value_q`` (stage 5)
   * - ``u_ssb.u_estimator.u_gold``
     - register to register
     - 15
     - -78.0
     - ``n_id`` to ``sss_start_x1``
   * - ``u_ssb.u_estimator.u_cordic``
     - register to register
     - 25
     - -77.5
     - ``select`` to ``x``
   * - ``u_pager.u_derate``
     - register to register
     - 17
     - -70.9
     - ``nfree`` to ``free_index``
   * - ``u_ssb.u_estimator.u_loop_update``
     - register to register
     - 26
     - -65.6
     - ``drift`` to ``drift`` (accumulate)
   * - ``u_pager.u_dec.u_sequencer``
     - register to register
     - 9
     - -61.7
     - ``read_edge_q`` to ``read_shift_q``
   * - ``u_pager.u_derate.u_divider``
     - register to register
     - 5
     - -60.4
     - ``free_index`` to ``shifter``
   * - ``u_ssb.u_estimator``
     - register to register
     - 12
     - -50.7
     - ``select`` to ``magnitude_slope_im``
   * - ``u_pager.u_dec.u_rotation``
     - register to register
     - 14
     - -39.3
     - ``column_second_q`` to ``delta``
   * - ``u_pager.u_output``
     - input to register
     - 32
     - -35.3
     - ``dec_ready`` to the output register's enables
   * - ``u_pager.u_derate.u_input``
     - input to register
     - 2
     - -18.0
     - ``llr_valid`` to the LLR entry
   * - ``u_apb.u_preset_clk.u_sync``
     - clk/pclk crossing
     - 1
     - -10.3
     - ``presetn`` to the first stage of its ``clk`` synchroniser
   * - ``u_ssb.u_estimator.u_divider``
     - register to register
     - 12
     - -7.5
     - ``magnitude`` to ``remainder``
   * - ``u_pager.u_derate.u_input``, ``u_pager.u_dec.u_cn_mem``
     - register to register
     - 1, 3
     - -2.0, -1.9
     -

No path into or out of the SRAMs failed (worst +44.7 ps into the APP
macro's write data), no clock-gate enable failed (worst +90.2 ps, from
``fe_corr_ready``) and no register-to-output path failed: the worst output
in ``func`` is ``scan_out[12]`` at +71.5 ps, and every ``dec_*`` output had
more. ``dec_ready`` into the output register's enables had +105.7 ps at
941 ps (period-30-941) and -35.3 ps at 800 ps. The histogram of setup
slack at 800 ps, in 20 ps bins:

.. code-block:: text

   bin (ps)   -100  -80  -60  -40  -20    0   20   40   60   80   100
   endpoints    15  107  308  422  394  525  525  751  907 1451  1437

The worst register-to-register path spends most of its time in adders: on
the correlator's path a full adder's sum output takes 121.7 ps, and 38
points make up 1,094 ps of arrival. In the lanes, the slot select of the Q
store and the min1/min2 choice (an ``OA222x2`` of 94.3 ps) come before the
L_new add.

Release 3.0's RTL laid out at 800 ps
------------------------------------

Run fast-A synthesized release 3.0's RTL at 800 ps and placed it in release
3.0's floorplan, then built the tree and routed it globally with the
release 3.0 flow (build folders ``build/fastA`` and ``build/fastA_back``).
Synthesis reported -173.4 ps by ideal clocks and fan-out wires. The
placement (run period-fastA-place, the study on the placed DEF with ideal
clocks) failed 467 endpoints:

.. list-table:: Failing endpoints of fast-A's placement at 800 ps
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
   * - ``u_pager.u_dec`` (lanes, stage 5)
     - 417
     - -105.9
   * - ``u_ssb.u_estimator.u_correlator``
     - 24
     - -105.4
   * - ``u_pager.u_dec.u_rotation``
     - 9
     - -58.4
   * - ``u_pager.u_derate`` (``zc`` to ``k0_free``)
     - 6
     - -57.6
   * - sequencer, gold, job check, check-node memory
     - 11
     - -7.3 to -3.1

After the tree and its repair, the flow's global route read -11.8 ps and
-28 ps of TNS on three endpoints: ``rst_n`` to the decoder's clock gate,
which exists only because the flow leaves ``test_mode`` free, the status
gate's enable at -5.8 ps, and one lane's ``q_value_q`` at -3.4 ps. The
repairs bought this with cells and threshold voltage:

.. list-table:: Cell mix at global route
   :header-rows: 1

   * - Run
     - Cells
     - SLVT share
     - Leakage at TT (mW)
   * - release 3.0 at 941 ps
     - 99,729
     - 4.00%
     - 1.030
   * - fast-A at 800 ps
     - 104,861
     - 9.79%
     - 1.075

Leakage is from ``report_power`` at TT with no activity on the global-route
databases, SRAM views included (0.902 mW of both). Each percent of SLVT
cost about 8 uW of leakage.

fast-A was then routed and finished (no router violation) and its views
extracted. Timed as sign-off extracts it (run period-fastA-routed, the study
on its final DEF and the views' SPEF), it met 800 ps with +10.3 ps and no
failing endpoint; the flow's own final report read +5.1 ps setup and +6.9 ps
hold at FF. So release 3.0's RTL closes at 800 ps by sizing alone, but only
through 5,132 more cells and 5.8 more points of SLVT than release 3.0, with
a placement 106 ps short.

The idle cost of that mix was measured with ``make power_scenarios``, both
runs with the bench at 800 ps:

.. list-table:: Power at 800 ps, TT, typical SRAM views
   :header-rows: 1

   * - Run
     - Layout
     - SLVT share
     - Idle (mW)
     - One SSB period (nJ)
     - Average at one SSB every 20 ms (mW)
   * - power-30-800
     - release 3.0 (release-rebuild of ``a995a07``)
     - 4.00%
     - 1.4520
     - 11.2200
     - 1.4523
   * - power-fastA
     - fast-A
     - 9.79%
     - 1.5083
     - 11.3756
     - 1.5087

Release 3.0 at 941 ps idled at 1.398 mW (power-8); the faster clock alone
adds 0.054 mW. fast-A's repairs add another 0.056 mW, about 10 uW for each
point of SLVT with its extra cells, and leave 0.092 mW to the bound of
1.60 mW.

The power check also gained a test of the runs' clock: with release 3.0's
dumps, which the bench made at 941 ps, against the constraints at 800 ps, it
failed as it must (``make power_scenarios`` on ``build/pw``):

.. code-block:: text

   clock: the run clocked clk at 941.00 ps, the constraints at 800.00 ps
   power_scenarios: FAIL idle: the run clocked clk at 941.00 ps, not at the constrained period
   power_scenarios: FAIL ssb_track: the run clocked clk at 941.00 ps, not at the constrained period

The RTL cuts
------------

The three cuts of the timing plan (specification, "Release 4.0 timing
plan") were written in separate working trees, each placed with release
3.0's floorplan and timed by ``make period_study`` on the placement, and
then merged. Placement figures move by tens of picoseconds between
netlists even on unchanged logic (the DMRS products of the correlator read
from -32 to +66 ps across the SSB trials), so only the merged result
counts.

.. list-table:: Placement at 800 ps, SS, ideal clocks
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells
     - Placed WNS (ps)
     - Failing endpoints
   * - fast-A
     - release 3.0
     - 89,339
     - -105.9
     - 467
   * - fast-B
     - the decoder cut alone (commit ``27b971b``)
     - 91,469
     - -19.6
     - not counted
   * - fast-C
     - all three cuts (commit ``f0c703c``)
     - 92,125
     - -70.2
     - 7

fast-C's seven endpoints (run period-fastC-place) are one lane's
``q_value_q`` bits from the pager's ``zc`` (worst -9.7 ps, the only
register-to-register paths), ``dec_ready`` into the output unit's
``stage_valid`` (-70.2 ps) and ``scan_out[14]`` (-40.5 ps). The two port
paths wait for the buffers that the repair after the tree puts in: fast-C
met setup after the tree by +17.1 ps. The RTL froze at commit ``f0c703c``.

fast-B stopped at global route, where the flow's guard found -38.5 ps. The
path ran from ``rst_n`` through the test-mode bypass into the decoder's
clock gate (and -31.1 ps from ``test_mode`` into the output unit's gate).
These paths exist only with ``test_mode`` high, which sign-off holds at 0 in
``func`` and times in ``shift`` at 10 ns; the flow leaves both test pins free
so that shift paths get hold repair, and so timed them at 800 ps against the
gates' early clock. ``flow/flow_func.sdc`` now leaves their setup out in the
flow alone.

.. list-table:: fast-C through the back end (the flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
   * - after the tree and its repair
     - +17.1
     - 
   * - global route
     - +18.8
     - 
   * - final, router's extraction
     - +20.5
     - +5.8

Timed as sign-off extracts it (run period-fastC-routed), fast-C met 800 ps
with +14.3 ps and no failing endpoint. It has 105,330 cells with 7.35% SLVT
(fast-A: 104,861 and 9.79%). ``make place`` and ``make views`` in the main
build from commit ``f0c703c`` gave a final DEF byte for byte equal to
fast-C's, which is release 4.0's layout (section "Release 4.0 layout and
sign-off").

Tests of the cuts
-----------------

On the merged RTL: the decoder unit bench at 48 and 64 lanes with the new
read-to-write-back assertion (1,657 layers, each at 8 cycles; the planted
write-back at t + 9 rejected), ``tests/lockstep/run_pager.sh`` (344 jobs
done and 56 cut by resets, largest ``JOB_CYCLES`` 569 against 551 in
release 3.0), ``tests/lockstep/run_ssb.sh`` (3,761 SSBs, record latency 321
to 524 cycles on both sides), ``tests/gating/run.sh`` (all five benches,
the job check and the de-rate matcher cycle by cycle against release 1.2's),
``tests/unit/page/check_equal.sh`` (0 differences over 2,097,152 job
fields), the formal proof of ``tests/formal/cn_stage``, and sign-off's
function checks on level ``pgd_fast`` (run fast-function):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 410 s
   figures: bench_iteration_cycles=569 bench_ssb_latency_cycles=569 mutants_percent=93.3 control_mutants_percent=95.0

Coverage fell from 99.48% of lines and 98.24% of branches (release 3.0,
signoff-30-rebuild) to 99.28% and 98.05%. The new unreached items are the
job check's Kb cases for 9 and 10 columns, which need a lifting size over 48
and so are rejected earlier at 48 lanes (release 3.0's two K' comparisons
for the same sizes were unreached as well), and the rotation's same-column
bypass, which no job of the benches reaches. The job check's equality test
above covers the first over every input; the bypass has no test. Of the 30
mutants, two survived against one in release 3.0: the known
``pgd_dec_cn_mem.sv`` reset value of the read flag (now line 97, the proved
one of line 92), and a new one at ``pgd_dec_cn_lane.sv:135``, bit 3 of
``old_idx`` stuck at 0 on a record load. The top-level bench decodes through
it, because min-sum still converges, but the decoder unit bench fails on it
(case 5 hard decisions differ), run on a copy with the mutation. The locked
bench can't take that test, so the figure stays at 93.3%, and the mutant is
listed as open.

Release 4.0 layout and sign-off
-------------------------------

The first main build of the frozen RTL (commit ``f0c703c`` and the spare
grid, equal to fast-C) passed every project check but one: ``make
check_clock_slew`` found one tree buffer input at 61.4 ps at SS, a pin that
the tree sizing had held to 58 ps at global route. The tree drivers are now
sized to 54 ps at global route (``PGD_CLOCK_SIZING_SLEW``), and the back end
was run again from the tree (commit ``516657a``): every pin of both trees in
both modes stays within 58.7 ps at SS and 49.1 ps at FF (22,341 pins), and
the flow's final report read setup +23.8 ps and hold +7.0 ps.

The whole sign-off run signoff-40-1 of level ``pgd_fast`` on that layout,
with ``--record``, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 390 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... synth_cells=92118 die_area_um2=38229 core_area_um2=37366 cell_area_um2=15886 wire_length_um=7.0907e+05
            power_mw=50.647 period_ns=0.8 setup_slack_ns=0.018143 hold_slack_ns=0.006266 ...
   SIGNOFF PASS pgd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: 105,170 placed cells, 21,176 registers, IR drop 1.14%
(8.0 mV), clock slew at the register pins 38.9 ps at TT, port-register
skew 17.3 ps (limit 40 ps at 800 ps), shift setup +3.34 ns, 0 DRC and
router violations, 50.65 mW on the workload (40.5 pJ a cycle, bound
41.8 pJ). ``make check_routed`` counts 7,624 SLVT cells of 105,170 (7.25%).

Worst paths by class (run paths-40, ``make worst_paths`` on the views'
SPEF, SS and ``func``):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup slack (ps)
     - Path
   * - input to register
     - +18.1
     - ``dec_ready`` to ``u_output.dec_data[52]``
   * - register to register
     - +34.2
     - ``u_estimator.select[0]`` to ``u_cordic.y[29]``
   * - register to output
     - +78.2
     - ``u_output.dec_crc_ok`` to its pin
   * - clock gate enables
     - +105.7
     - ``fe_corr_ready`` to the correction gate
   * - into the SRAMs
     - +139.1
     - APP write data
   * - out of the SRAMs
     - +301.1
     - loop memory to ``u_loop_update.count``

The block's worst path is now the one that the interface fixes in place,
``dec_ready`` into the output register's enables in the same cycle, with
the output register at the ``dec_*`` pins. Hold at FF is worst on scan
paths into the new pipeline registers (+6.3 ps).

The flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make slack_compare`` (run slack-40) gave, in ps:

.. code-block:: text

   # mode   corner side     flow RC  views RC  sign-off  flow - sign-off
     func   FF     setup     113.36    112.71    112.74             0.62
     func   FF     hold        6.99      6.27      6.27             0.72
     func   SS     setup      16.11     17.99     18.14            -2.03
     func   SS     hold       21.73     21.98     22.01            -0.28

On the same SPEF the layout timer matches sign-off within 0.2 ps. The
router's extraction reads setup 2.0 ps worse at SS (5 to 10 ps in releases
2.1 and 3.0) and hold 0.7 ps better at FF. The margins stay at 5 ps for
setup and 8 ps for hold.

Power
~~~~~

``make power_scenarios`` on release 4.0's routed netlist, the bench clocked
at 800 ps (run power-40):

.. code-block:: text

   clock: the run clocked clk at 800.00 ps, the constraints at 800.00 ps
   period energy 11.5336 nJ over 4000 cycles, bound 17.182 nJ
   average 1.5128 mW at one SSB every 20 ms, bound 1.60 mW
   idle power 1.5125 mW, bound 1.60 mW

Against release 3.0 at 800 ps (power-30-800, 1.452 mW idle), the cuts, the
new registers and the 7.25% of SLVT cost 0.061 mW in idle, less than
fast-A's sizing alone (1.508 mW at 9.79% SLVT) would have with the extra
registers on top.

The footprint
~~~~~~~~~~~~~

The die, core, pin script, M7 bands and M8/M9 grid are release 3.0's.
``make check_lef_pins`` compares the hand-off LEF with a table written from
release 3.0's rebuilt LEF (``releases/3.0.pins``): the size and all 369
pins, power pins included, are equal shape for shape, and a copy with
``dec_ready`` moved one track fails. The spare grid is now set from the
core, 6 by 4 clusters on the compact core, and placement's ``spares.tsv``
lists 501 spare cells (release 3.0: 447, release 2.1: 501).

The APB logic
~~~~~~~~~~~~~

``make apb_fanout`` (run apb-40 on release 4.0's DEF, apb-30 on release
3.0's) gives where the APB registers sit against the ``apb_*`` pins, whose
centre is on the east edge at (246.6, 40.2) um:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Centre, 4.0 (um)
     - From the pins (um)
     - Centre of the registers it feeds
   * - ``u_apb.u_registers`` (``pclk``)
     - 420
     - (69.6, 72.7)
     - 209.5
     - 248 registers of other units, 25.7 um away
   * - ``u_apb.u_clk_side`` (``clk``)
     - 173
     - (64.5, 81.1)
     - 223.0
     - 410 registers, 8.9 um away

In release 3.0 the register file sat at (70.2, 63.3), 27 um from the 241
registers it feeds. The configuration words cross from ``pclk`` to ``clk``
into the engines' registers, and those crossings are bound by 800 ps now,
while the APB pins have 5 ns of budget. Placement puts the register file by
its fan-out, and we keep it there: moved to the pins, every configuration
word would cross about 200 um inside the 800 ps bound instead of 26 um,
to gain time on ports that have 5 ns. The one crossing that starts at a pin,
``presetn`` into its ``clk`` synchroniser (-10.3 ps in release 3.0's layout
at 800 ps), is buffered by the repair and met in signoff-40-1 (+59 ps at global route in fast-B).

The models in OpenSTA
~~~~~~~~~~~~~~~~~~~~~

``make models_opensta`` (run models-opensta-40) times the four models and
the flat block both in OpenSTA. Every port of ``dec_*`` and every output
agree within 1.4 ps. The models are pessimistic on APB inputs, by up to
15.9 ps on ``apb_pwdata`` hold at SS and 9.4 ps at FF, and by 5.3 to 5.6 ps
of hold on a few ``fe_*`` inputs; release 1.0's measurement gave up to
25 ps. The cause is the one that run views-1 found, cells with
state-dependent arcs on the deep APB decode paths, which the router's timer
bounds over all their states. The APB ports have 5 ns of budget and the
``fe_*`` hold errors are pessimistic, so the pessimism was not reduced.

The release run
~~~~~~~~~~~~~~~

Run release-40 was ``make signoff SIGNOFF_ARGS="--release -v"`` in a clean
checkout of commit ``fa396b0``, beside the locked files. It built release
4.0 from the RTL, ran every project check with its faulty copy, found the
build equal to ``releases/4.0.sums`` and gave ``SIGNOFF PASS`` with the
release bars, in 49 minutes:

.. code-block:: text

   check_release PASSED: build/back equals releases/4.0.sums, 11 files
   SIGNOFF PASS pgd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier run of the same target in a clean checkout of commit ``f84f29d``
(release-40a) passed too, with 28 checks: its folder had no locked files
beside it, so the lock check had nothing to compare. CI (``.ci/run``) passed
its 24 steps on a clean clone of ``fa396b0`` in 24 minutes (run ci-40), and
again on commit ``f73c38f`` (run ci-40b), whose pager lockstep bench holds
``JOB_CYCLES`` to the specification's 569 cycles.
