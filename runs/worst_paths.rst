Worst paths
===========

Release 3.0
-----------

Run paths-30-1 is ``make worst_paths`` on release 3.0's layout (the build of
commit 1588996 that signoff-30-2 judged), with the views' SPEF. Slack in ps:

.. code-block:: text

   func at SS: worst slack max 46.6696, min 14.7538
   func at FF: worst slack max 226.9658, min 4.5994
   shift at SS: worst slack max 3877.6147, min 14.7538
   shift at FF: worst slack max 4373.8496, min 4.5994
   == register to register (max), func SS
         46.7 ps  u_ssb.u_estimator.u_correlator.square_in[1]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_correlator.metric[25]$_DFFE_PP_/D
   == clock gate enables (max), func SS
        231.2 ps  fe_corr_ready -> u_ssb.u_corr_gate.u_icg/ENA
        295.8 ps  u_ssb.u_input.pin_first$_DFFE_PP_/QN -> u_ssb.u_input.u_pin_gate.u_icg/ENA
   == all endpoints (min), func FF
          4.6 ps  u_pager.u_dec.g_lane[19].u_lane.final_signs[7]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[3].u_lane.final_signs[4]$_DFFE_PP_/SI
   == clock gate enables (min), func FF
         52.0 ps  fe_re_valid -> u_ssb.u_input.u_pin_gate.u_icg/ENA

The worst setup path is again the correlator's square to metric, now 13 ps
closer than in release 2.1, and the largest stage on it is a full adder's sum
(121.7 ps). The worst hold is a scan hop between two lanes' registers. The
gate enables keep their margins (+231 ps setup, +52 ps hold). The first run
stopped in the register-to-output class at a port whose net had been renamed,
and ``flow/worst_paths.tcl`` now passes such a stage as a port.

Release 2.1
-----------

Run paths-21-1 is ``make worst_paths`` on release 2.1's layout (the build of
commit 17502de that signoff-21-1 judged), with the views' SPEF, in the same
classes as paths-20-1 below. Slack in ps:

.. code-block:: text

   func at SS: worst slack max 59.8865, min 15.6797
   func at FF: worst slack max 223.5650, min 4.1212
   shift at SS: worst slack max 3249.3816, min 15.6797
   shift at FF: worst slack max 4030.3955, min 4.1212
   == register to register (max), func SS
         59.9 ps  u_ssb.u_estimator.u_correlator.square_in[2]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_correlator.metric[31]$_DFFE_PP_/D
   == clock gate enables (max), func SS
        232.4 ps  fe_corr_ready -> u_ssb.u_corr_gate.u_icg/ENA
        297.0 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app1.u_gate.u_icg/ENA
   == all endpoints (min), func FF
          4.1 ps  scan_in[9] -> u_pager.u_dec.u_cn_mem.staged_low[166]$_DFFE_PP_/SI
   == clock gate enables (min), func FF
         48.0 ps  fe_re_valid -> u_ssb.u_input.u_gate.u_icg/ENA
         79.2 ps  u_ssb.u_estimator.re_ce$_DFF_P_/QN -> u_ssb.u_re0.u_gate.u_icg/ENA

The worst setup path is the same correlator path as in release 2.0, 15 ps
better with the shorter tree. The worst hold is a scan input into a scan
flop's SI, 2.5 ps under release 2.0's. The gate enables keep their margins:
+232 ps for setup and +48 ps for hold (release 2.0: +214 ps and +29 ps), the
SRAM gates' enables among them now that those gates sit at their macros.

Release 2.0
-----------

The worst paths of release 2.0 (run paths-20-1) come from ``make
worst_paths`` on the layout of commit 82e15ed, which sign-off run
signoff-20-2 judged, with the views' SPEF. Its clock gates add two classes:
the gates' enables at SS for setup and at FF for hold, and the enables that
start at ports. Slack and stage delays are in ps.

.. code-block:: text

   func at SS: worst slack max 44.4065
   func at SS: worst slack min 22.2660
   == register to register (max)
         44.4 ps  u_ssb.u_estimator.u_correlator.square_in[3]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_correlator.metric[25]$_DFFE_PP_/D
         44.7 ps  u_ssb.u_estimator.n_id[3]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_gold.sss_start_x1[0]$_DFFE_PP_/D
         45.3 ps  u_pager.u_derate.free_index[1]$_DFFE_PP_/QN -> u_pager.u_derate.u_divider.shifter[11]$_DFFE_PP_/D
         48.2 ps  u_ssb.u_estimator.n_id[3]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_gold.sss_start_x1[2]$_DFFE_PP_/D
         48.6 ps  u_ssb.u_estimator.n_id[3]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_gold.sss_start_x1[3]$_DFFE_PP_/D
     largest stages of the worst path:
         115.6 ps  _093110_/SN (FAx1_ASAP7_75t_L)
          79.2 ps  _092776_/SN (FAx1_ASAP7_75t_L)
          56.5 ps  _092773_/Y (AO332x1_ASAP7_75t_L)
          50.0 ps  _092758_/Y (AO221x2_ASAP7_75t_SL)
   == clock gate enables (max)
        214.3 ps  fe_corr_ready -> u_ssb.u_corr_gate.u_icg/ENA
        278.8 ps  fe_re_valid -> u_ssb.u_input.u_pin_gate.u_icg/ENA
        280.0 ps  fe_re_valid -> u_ssb.u_input.u_gate.u_icg/ENA
        312.7 ps  u_ssb.u_input.skid_valid$_DFF_P_/QN -> u_ssb.u_input.u_beat_gate.u_icg/ENA
        312.8 ps  u_ssb.u_input.skid_valid$_DFF_P_/QN -> u_ssb.u_input.u_write_gate.u_icg/ENA
   == clock gate enables from ports (max)
        214.3 ps  fe_corr_ready -> u_ssb.u_corr_gate.u_icg/ENA
        278.8 ps  fe_re_valid -> u_ssb.u_input.u_pin_gate.u_icg/ENA
        280.0 ps  fe_re_valid -> u_ssb.u_input.u_gate.u_icg/ENA

The worst register path, +44.4 ps, is again in the SSB correlator's metric
adder and the Gold sequence start, where release 1.0 had +45.7 ps and
+46.3 ps. A gate's enable is timed against the gate's clock pin, which sits
about 60 ps earlier in the tree than the leaves of its group, and every
enable still keeps over 200 ps. The two port enables
(``fe_corr_ready`` and ``fe_re_valid``) have 214 and 279 ps of their 561 ps.

.. code-block:: text

   func at FF: worst slack min 6.5912
   == clock gate enables (min)
         29.4 ps  u_ssb.u_estimator.u_loop_update.ram_ce$_DFF_P_/QN -> u_ssb.u_loop.u_gate.u_icg/ENA
         61.9 ps  fe_re_valid -> u_ssb.u_input.u_gate.u_icg/ENA
         65.1 ps  fe_re_valid -> u_ssb.u_input.u_pin_gate.u_icg/ENA
         80.1 ps  u_pager.u_dec.u_cn_mem.cn_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_cn_mem.u_cn0.u_gate.u_icg/ENA
         93.9 ps  u_apb.u_clk_side.job_start$_DFF_P_/QN -> u_pager.u_job_gate.u_icg/ENA
   shift at SS: worst slack max 2363.1985
   shift at SS: worst slack min 22.2660
   shift at FF: worst slack min 6.5912
   == scan enable (min), shift at FF
         24.2 ps  scan_en -> u_apb.u_clk_side.status_metric_word[6]$_DFFE_PP_/SE

Hold is met at FF in both modes (+6.6 ps, on scan hops as in release 1.0),
and the gate enables keep at least 29 ps of hold.

Release 1.0
-----------

These are the worst setup and hold paths of release 1.0 (run release-3,
commit f7feb22), from ``make worst_paths`` (``flow/worst_paths.tcl``) on the
twin clean build of the same commit, whose routed DEF and SPEF equal the
release run's byte for byte (rebuild-2 in ``runs/rebuild.rst``). The
report reads the routed DEF with the views' SPEF, which equals sign-off's
extraction, and the constraints of each mode with propagated clocks, in
OpenROAD. Its worst slacks equal sign-off's within 0.3 ps (setup +44.5 ps
at SS, hold +6.1 ps at FF). Slack and stage delays are in ps. A stage is the
delay from the pin before it, so a cell's output pin carries the cell's
delay and its input pin the wire's.

Setup in ``func`` at SS
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   == register to register (max)
         44.5 ps  u_pager.u_dec.u_q_slots.free_slot_copy_q[48]$_DFF_P_/QN -> u_pager.u_dec.g_lane[32].u_lane.new_value_q[0]$_DFFE_PP_/D
         45.7 ps  u_ssb.u_estimator.u_correlator.square_in[3]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_correlator.metric[31]$_DFFE_PP_/D
         46.3 ps  u_ssb.u_estimator.n_id[4]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_gold.sss_start_x1[2]$_DFFE_PP_/D
         46.4 ps  u_ssb.u_estimator.u_correlator.piece_product[3][0][7]$_DFF_P_/QN -> u_ssb.u_estimator.u_correlator.partial_product[3][23]$_DFF_P_/D
         46.6 ps  u_ssb.u_estimator.n_id[4]$_DFFE_PP_/QN -> u_ssb.u_estimator.u_gold.sss_start_x1[5]$_DFFE_PP_/D
     largest stages of the worst path:
          75.5 ps  _144253_/Y (XNOR2x2_ASAP7_75t_L)
          58.8 ps  _156480_/SN (FAx1_ASAP7_75t_L)
          47.9 ps  rebuffer1307/Y (BUFx3_ASAP7_75t_SL)
          47.1 ps  _122461_/Y (OA222x2_ASAP7_75t_L)
          46.5 ps  _156479_/CON (FAx1_ASAP7_75t_L)
   
   == input to register (max)
         92.2 ps  dec_ready -> u_pager.u_output.dec_last$_DFFE_PP_/D
         97.8 ps  dec_ready -> u_pager.u_output.stage_valid$_DFFE_PP_/D
        107.0 ps  dec_ready -> u_pager.u_output.dec_data[56]$_DFFE_PP_/D
        120.7 ps  dec_ready -> u_pager.u_output.dec_keep[4]$_DFFE_PP_/D
        121.2 ps  dec_ready -> u_pager.u_output.dec_data[11]$_DFFE_PP_/D
     largest stages of the worst path:
          43.5 ps  rebuffer11745/Y (INVx2_ASAP7_75t_SL)
          40.3 ps  _129792_/Y (AO33x2_ASAP7_75t_SL)
          33.9 ps  port_dec_ready14061/Y (BUFx4_ASAP7_75t_L)
          30.0 ps  _123816_/Y (OR2x6_ASAP7_75t_SL)
          22.3 ps  rebuffer2476/Y (INVx3_ASAP7_75t_SL)
   
   == register to output (max)
        129.6 ps  u_pager.u_output.dec_last$_DFFE_PP_/QN -> dec_last
        151.8 ps  u_pager.u_output.dec_valid$_DFFE_PP_/QN -> dec_valid
        193.0 ps  u_pager.u_dec.g_lane[44].u_lane.final_parity$_DFFE_PP_/QN -> scan_out[11]
        200.9 ps  u_pager.u_output.dec_data[63]$_DFFE_PP_/QN -> dec_data[63]
        201.5 ps  u_pager.u_output.dec_data[56]$_DFFE_PP_/QN -> dec_data[56]
     largest stages of the worst path:
          57.7 ps  load_slew10093/Y (BUFx2_ASAP7_75t_L)
          43.4 ps  output612/Y (BUFx2_ASAP7_75t_SL)
          36.5 ps  _103490_/Y (INVx2_ASAP7_75t_SL)
          34.8 ps  rebuffer2187/Y (BUFx2_ASAP7_75t_SL)
          11.6 ps  rebuffer2187/A (BUFx2_ASAP7_75t_SL)
   
   == into the SRAMs (max)
        197.6 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app0.u_macro/wd_in[190]
        203.1 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app0.u_macro/wd_in[191]
        203.7 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app1.u_macro/wd_in[155]
        205.9 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app1.u_macro/wd_in[161]
        209.7 ps  u_pager.u_dec.u_app_mem.access_ce_q$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.u_app1.u_macro/wd_in[41]
     largest stages of the worst path:
         100.2 ps  hold12040/Y (HB3xp67_ASAP7_75t_L)
          70.3 ps  rebuffer4999/Y (BUFx4f_ASAP7_75t_L)
          67.7 ps  rebuffer4998/Y (BUFx6f_ASAP7_75t_L)
          65.2 ps  rebuffer4997/Y (BUFx4f_ASAP7_75t_L)
          57.1 ps  _118947_/Y (AO32x1_ASAP7_75t_L)
   
   == out of the SRAMs (max)
        354.0 ps  u_ssb.u_loop.u_macro/rd_out[17] -> u_ssb.u_estimator.u_loop_update.count[1]$_DFFE_PP_/D
        389.3 ps  u_ssb.u_loop.u_macro/rd_out[17] -> u_ssb.u_estimator.u_loop_update.count[0]$_DFFE_PP_/D
        390.5 ps  u_ssb.u_loop.u_macro/rd_out[17] -> u_ssb.u_estimator.u_loop_update.count[5]$_DFFE_PP_/D
        391.4 ps  u_ssb.u_loop.u_macro/rd_out[17] -> u_ssb.u_estimator.u_loop_update.count[3]$_DFFE_PP_/D
        395.2 ps  u_ssb.u_loop.u_macro/rd_out[17] -> u_ssb.u_estimator.u_loop_update.count[2]$_DFFE_PP_/D
     largest stages of the worst path:
          41.3 ps  _094263_/Y (AND3x1_ASAP7_75t_L)
          40.0 ps  _094619_/Y (XNOR2x2_ASAP7_75t_L)
          36.3 ps  _094615_/Y (AND3x1_ASAP7_75t_L)
          36.2 ps  _094261_/Y (AND3x1_ASAP7_75t_L)
          33.8 ps  _125594_/Y (AO32x1_ASAP7_75t_L)
   
   == clock gate enables (max)
        295.8 ps  u_pager.u_dec.u_sequencer.running_q$_DFFE_PP_/QN -> u_pager.u_dec.u_gate.u_icg/ENA
        389.6 ps  u_pager.u_derate.state[2]$_DFFE_PP_/QN -> u_pager.u_derate_gate.u_icg/ENA
        428.3 ps  u_pager.u_output.state[0]$_DFFE_PP_/QN -> u_pager.u_output_gate.u_icg/ENA
        432.7 ps  u_apb.u_rst_clk.u_sync.sync_out$_DFF_P_/QN -> u_ssb.u_estimator_gate.u_icg/ENA
        436.1 ps  u_ssb.u_input.read_half$_DFFE_PP_/QN -> u_ssb.u_re1.u_gate.u_icg/ENA
     largest stages of the worst path:
          96.3 ps  _116702_/Y (AND5x1_ASAP7_75t_L)
          66.9 ps  _117251_/Y (AND4x2_ASAP7_75t_SL)
          56.0 ps  _098728_/Y (INVx1_ASAP7_75t_SL)
          32.1 ps  rebuffer9066/Y (INVx2_ASAP7_75t_SL)
          15.9 ps  _117252_/Y (INVx5_ASAP7_75t_SL)

Every group has room. The worst, register to register, is a decoder path
from the QSN's free-slot register into a lane's new value. Its largest
stages are an ``XNOR2x2``, the sum and carry of a full adder (``FAx1``)
and an ``OA222x2``: the lane's offset min-sum update, where the check-node
message is formed and compared. The SSB correlator's accumulation
(``square_in`` to ``metric``) and the Gold sequence start follow
within 2 ps, so no single unit limits the clock. Inputs to registers have
92 ps and more, outputs 130 ps, SRAM inputs 198 ps, SRAM outputs 354 ps
and the clock gates' enables 296 ps.

If the margin had to grow, the next steps would be, in order: let the
repair use more SLVT cells on the lane and correlator paths (5% of the cells
are SLVT against a limit of 28%), swap the lanes' ``FAx1`` adders for
faster gate-level adders at synthesis, and give the lanes' result registers
useful skew from the tree. Each costs leakage or hold cells, and none is
needed for the 941 ps target.

Hold in ``func`` at FF
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   == all endpoints (min)
          6.4 ps  u_pager.u_dec.u_app_mem.app_write_q[161]$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.app_write_q[167]$_DFF_P_/SI
          6.5 ps  u_pager.u_dec.g_lane[45].u_lane.search_idx[1]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[45].u_lane.search_min2[3]$_DFFE_PP_/SI
          6.6 ps  u_pager.u_dec.g_lane[15].u_lane.final_signs[6]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[15].u_lane.final_idx_record[1]$_DFFE_PP_/SI
          7.0 ps  u_ssb.u_estimator.re_ce$_DFF_P_/QN -> u_ssb.u_re1.u_macro/ce_in
          7.1 ps  u_pager.u_dec.g_lane[14].u_lane.search_signs[9]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[4].u_lane.final_min1[4]$_DFFE_PP_/SI

Four of the five end on the scan input (``SI``) of a scan flop, fed
straight from its neighbour on the chain: a scan hop, timed in ``func``
too, because the flop's hold check on ``SI`` does not depend on
``scan_en``. The other, fourth in the list, is the chip enable of an RE buffer SRAM
(``u_ssb.u_re1.u_macro/ce_in``), a macro pin. None is at a port or a
synchroniser. The margin is the repair's 8 ps hold margin less the
difference between the flow's extraction and sign-off's. Each picosecond of
hold margin costs about 350 hold cells, most of them on scan hops.

Shift, at SS and FF
~~~~~~~~~~~~~~~~~~~

``scan_en`` is free in ``shift`` and timed at the 10 ns shift period
with a 5 ns port budget. Its worst setup path and the worst setup endpoint
of the mode are the same, and the worst hold of the mode is the SRAM chip
enable above.

.. code-block:: text

   shift, SS
   worst slack max 3197.3379
   worst slack min 21.9000
   == scan enable (max)
       3197.3 ps  scan_en -> u_pager.u_dec.g_lane[5].u_lane.search_min2[3]$_DFFE_PP_/SE
       3197.4 ps  scan_en -> u_pager.u_dec.g_lane[5].u_lane.search_min2[2]$_DFFE_PP_/SE
       3197.6 ps  scan_en -> u_pager.u_dec.g_lane[3].u_lane.new_value_q[0]$_DFFE_PP_/SE
       3197.8 ps  scan_en -> u_pager.u_dec.g_lane[5].u_lane.search_min2[4]$_DFFE_PP_/SE
       3198.0 ps  scan_en -> u_pager.u_dec.g_lane[5].u_lane.final_offset2[4]$_DFFE_PP_/SE
     largest stages of the worst path:
         107.7 ps  rebuffer10734/Y (HB1xp67_ASAP7_75t_L)
         102.1 ps  rebuffer10735/Y (HB1xp67_ASAP7_75t_L)
          98.2 ps  rebuffer10733/Y (HB1xp67_ASAP7_75t_L)
          86.9 ps  rebuffer6921/Y (HB1xp67_ASAP7_75t_L)
          78.2 ps  rebuffer4544/Y (HB1xp67_ASAP7_75t_L)
   == scan enable (min)
         30.4 ps  scan_en -> u_pager.u_derate.nfree[3]$_DFFE_PP_/SE
         30.6 ps  scan_en -> u_pager.u_dec.u_early_stop.iterations[1]$_DFFE_PP_/SE
         30.6 ps  scan_en -> u_pager.u_dec.u_early_stop.iterations[2]$_DFFE_PP_/SE
         32.3 ps  scan_en -> u_pager.crc16$_DFFE_PP_/SE
         33.2 ps  scan_en -> u_pager.tbs[4]$_DFFE_PP_/SE

   shift, FF
   worst slack max 4011.9224
   worst slack min 6.0815
   == all endpoints (min)
          6.1 ps  u_ssb.u_estimator.re_ce$_DFF_P_/QN -> u_ssb.u_re1.u_macro/ce_in
          6.4 ps  u_pager.u_dec.u_app_mem.app_write_q[161]$_DFF_P_/QN -> u_pager.u_dec.u_app_mem.app_write_q[167]$_DFF_P_/SI
          6.5 ps  u_pager.u_dec.g_lane[45].u_lane.search_idx[1]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[45].u_lane.search_min2[3]$_DFFE_PP_/SI
          6.6 ps  u_pager.u_dec.g_lane[15].u_lane.final_signs[6]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[15].u_lane.final_idx_record[1]$_DFFE_PP_/SI
          7.1 ps  u_pager.u_dec.g_lane[14].u_lane.search_signs[9]$_DFFE_PP_/QN -> u_pager.u_dec.g_lane[4].u_lane.final_min1[4]$_DFFE_PP_/SI
   == scan enable (min)
         18.9 ps  scan_en -> u_pager.crc16$_DFFE_PP_/SE
         19.6 ps  scan_en -> u_pager.u_derate.nfree[3]$_DFFE_PP_/SE
         20.0 ps  scan_en -> u_pager.tbs[6]$_DFFE_PP_/SE
         20.5 ps  scan_en -> u_pager.tbs[5]$_DFFE_PP_/SE
         20.9 ps  scan_en -> u_pager.u_dec.u_early_stop.iterations[1]$_DFFE_PP_/SE

The scan-enable network meets the shift period by more than 3 ns at SS, and
its shortest path, to the scan-enable pin of a pager register, holds by
18.9 ps at FF.
