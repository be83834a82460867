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
