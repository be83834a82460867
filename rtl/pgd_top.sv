// Paging decoder with SSB resynchronisation, top level
module pgd_top (
  // Main clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Front-end REs
  input  logic        fe_re_valid,
  output logic        fe_re_ready,
  input  logic        fe_re_first,
  input  logic [47:0] fe_re_data,

  // Timing and frequency corrections
  output logic        fe_corr_valid,
  input  logic        fe_corr_ready,
  output logic [31:0] fe_corr_timing,
  output logic [31:0] fe_corr_freq,
  output logic [2:0]  fe_corr_ssb,

  // Demapper LLRs
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [47:0] llr_data,

  // Decoded transport block
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic [7:0]  dec_keep,
  output logic        dec_last,
  output logic        dec_crc_ok,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Register file, crossings and resets
  logic        rst;
  logic        rst_both;
  logic        job_start;
  logic [9:0]  job_tbs;
  logic        job_crc16;
  logic [6:0]  job_zc;
  logic [2:0]  job_ils;
  logic [1:0]  job_rv;
  logic [2:0]  job_qm;
  logic [3:0]  job_max_iter;
  logic [15:0] job_e;
  logic        job_busy;
  logic        job_done;
  logic [3:0]  job_iterations;
  logic        job_crc_ok;
  logic        job_parity_ok;
  logic [3:0]  job_reject;
  logic [1:0]  job_llr_code;
  logic [15:0] job_iteration_cycles;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [9:0]  cfg_n_id;
  logic [2:0]  cfg_serving;
  logic [31:0] cfg_threshold;
  logic [11:0] cfg_spacing;
  logic [31:0] cfg_loop_timing;
  logic [31:0] cfg_loop_freq;
  logic [31:0] cfg_loop_coupling;
  logic [7:0]  cfg_stale;
  logic        restore_valid;
  logic [7:0]  status_valid;
  logic [2:0]  status_last_index;
  logic        status_last_missed;
  logic [31:0] status_metric;
  logic        event_update;
  logic        event_missed;
  logic        event_partial;
  logic        event_accepted;
  logic [31:0] accepted_timing;
  logic [31:0] accepted_freq;
  logic [2:0]  accepted_ssb;

  pgd_apb u_apb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .rst                 (rst),
    .rst_both            (rst_both),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .job_start           (job_start),
    .job_tbs             (job_tbs),
    .job_crc16           (job_crc16),
    .job_zc              (job_zc),
    .job_ils             (job_ils),
    .job_rv              (job_rv),
    .job_qm              (job_qm),
    .job_max_iter        (job_max_iter),
    .job_e               (job_e),
    .job_busy            (job_busy),
    .job_done            (job_done),
    .job_iterations      (job_iterations),
    .job_crc_ok          (job_crc_ok),
    .job_parity_ok       (job_parity_ok),
    .job_reject          (job_reject),
    .job_llr_code        (job_llr_code),
    .job_iteration_cycles(job_iteration_cycles),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_n_id            (cfg_n_id),
    .cfg_serving         (cfg_serving),
    .cfg_threshold       (cfg_threshold),
    .cfg_spacing         (cfg_spacing),
    .cfg_loop_timing     (cfg_loop_timing),
    .cfg_loop_freq       (cfg_loop_freq),
    .cfg_loop_coupling   (cfg_loop_coupling),
    .cfg_stale           (cfg_stale),
    .restore_valid       (restore_valid),
    .restore_timing      (),
    .restore_freq        (),
    .status_valid        (status_valid),
    .status_last_index   (status_last_index),
    .status_last_missed  (status_last_missed),
    .status_metric       (status_metric),
    .event_update        (event_update),
    .event_missed        (event_missed),
    .event_partial       (event_partial),
    .event_accepted      (event_accepted),
    .accepted_timing     (accepted_timing),
    .accepted_freq       (accepted_freq),
    .accepted_ssb        (accepted_ssb)
  );

  // Paging decoder
  pgd_pager #(
    .LANES(pgd_pkg::LANES)
  ) u_pager (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .job_start           (job_start),
    .job_tbs             (job_tbs),
    .job_crc16           (job_crc16),
    .job_zc              (job_zc),
    .job_ils             (job_ils),
    .job_rv              (job_rv),
    .job_qm              (job_qm),
    .job_max_iter        (job_max_iter),
    .job_e               (job_e),
    .job_busy            (job_busy),
    .job_done            (job_done),
    .job_iterations      (job_iterations),
    .job_crc_ok          (job_crc_ok),
    .job_parity_ok       (job_parity_ok),
    .job_reject          (job_reject),
    .job_llr_code        (job_llr_code),
    .job_iteration_cycles(job_iteration_cycles),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_first           (llr_first),
    .llr_last            (llr_last),
    .llr_data            (llr_data),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (dec_data),
    .dec_keep            (dec_keep),
    .dec_last            (dec_last),
    .dec_crc_ok          (dec_crc_ok)
  );

  // SSB engine
  pgd_ssb_engine u_ssb (
    .clk               (clk),
    .rst               (rst),
    .rst_both          (rst_both),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_n_id          (cfg_n_id),
    .cfg_serving       (cfg_serving),
    .cfg_threshold     (cfg_threshold),
    .cfg_spacing       (cfg_spacing),
    .cfg_loop_timing   (cfg_loop_timing),
    .cfg_loop_freq     (cfg_loop_freq),
    .cfg_loop_coupling (cfg_loop_coupling),
    .cfg_stale         (cfg_stale),
    .restore_valid     (restore_valid),
    .status_valid      (status_valid),
    .status_last_index (status_last_index),
    .status_last_missed(status_last_missed),
    .status_metric     (status_metric),
    .event_update      (event_update),
    .event_missed      (event_missed),
    .event_partial     (event_partial),
    .event_accepted    (event_accepted),
    .accepted_timing   (accepted_timing),
    .accepted_freq     (accepted_freq),
    .accepted_ssb      (accepted_ssb),
    .fe_re_valid       (fe_re_valid),
    .fe_re_ready       (fe_re_ready),
    .fe_re_first       (fe_re_first),
    .fe_re_data        (fe_re_data),
    .fe_corr_valid     (fe_corr_valid),
    .fe_corr_ready     (fe_corr_ready),
    .fe_corr_timing    (fe_corr_timing),
    .fe_corr_freq      (fe_corr_freq),
    .fe_corr_ssb       (fe_corr_ssb)
  );

  // The layout flow stitches the scan chains
  assign scan_out = 16'd0;

endmodule
