// Register file, clock-domain crossings and reset synchronisers
//
// Each reset pin is synchronised into both clocks. The register file runs on
// pclk from presetn, the clk end of the crossings from rst_n, and the engines
// get the clk-domain rst_n as their reset.
module pgd_apb #(
  parameter logic [31:0] SSB_THRESHOLD_RESET = 32'h0080_0000,
  parameter logic [31:0] LOOP_TIMING_RESET = 32'h0001_0703,
  parameter logic [31:0] LOOP_FREQ_RESET = 32'h0001_0703,
  parameter logic [31:0] LOOP_COUPLING_RESET = 32'hFEAE_F52D
) (
  // Clocks and reset pins
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        rst,
  output logic        rst_both,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Pager
  output logic        job_start,
  output logic [9:0]  job_tbs,
  output logic        job_crc16,
  output logic [6:0]  job_zc,
  output logic [2:0]  job_ils,
  output logic [1:0]  job_rv,
  output logic [2:0]  job_qm,
  output logic [3:0]  job_max_iter,
  output logic [15:0] job_e,
  input  logic        job_busy,
  input  logic        job_done,
  input  logic [3:0]  job_iterations,
  input  logic        job_crc_ok,
  input  logic        job_parity_ok,
  input  logic [3:0]  job_reject,
  input  logic [1:0]  job_llr_code,
  input  logic [15:0] job_iteration_cycles,

  // SSB engine
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [9:0]  cfg_n_id,
  output logic [2:0]  cfg_serving,
  output logic [31:0] cfg_threshold,
  output logic [11:0] cfg_spacing,
  output logic [31:0] cfg_loop_timing,
  output logic [31:0] cfg_loop_freq,
  output logic [31:0] cfg_loop_coupling,
  output logic [7:0]  cfg_stale,
  output logic        restore_valid,
  output logic [31:0] restore_timing,
  output logic [31:0] restore_freq,
  input  logic [7:0]  status_valid,
  input  logic [2:0]  status_last_index,
  input  logic        status_last_missed,
  input  logic [31:0] status_metric,
  input  logic        event_update,
  input  logic        event_missed,
  input  logic        event_partial,
  input  logic        event_accepted,
  input  logic [31:0] accepted_timing,
  input  logic [31:0] accepted_freq,
  input  logic [2:0]  accepted_ssb
);

  // Reset synchronisers
  logic clk_preset;
  logic pclk_rst;
  logic pclk_clk_reset;

  pgd_reset_sync u_rst_clk (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  pgd_reset_sync u_preset_clk (
    .clk      (clk),
    .reset_n  (presetn),
    .test_mode(test_mode),
    .rst      (clk_preset)
  );

  // Both resets at once, in clk, clear what a reset of one domain alone keeps
  assign rst_both = rst & clk_preset;

  pgd_reset_sync u_preset_pclk (
    .clk      (pclk),
    .reset_n  (presetn),
    .test_mode(test_mode),
    .rst      (pclk_rst)
  );

  pgd_reset_sync u_rst_pclk (
    .clk      (pclk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .rst      (pclk_clk_reset)
  );

  // Crossing nets
  logic        job_toggle;
  logic        cfg_toggle;
  logic        cfg_ack;
  logic        restore_toggle;
  logic        restore_ack;
  logic [31:0] corr_timing;
  logic [31:0] corr_freq;
  logic [2:0]  corr_ssb;
  logic        done_toggle;
  logic        done_ack;
  logic        busy;
  logic [3:0]  done_iterations;
  logic        done_crc_ok;
  logic        done_parity_ok;
  logic [3:0]  done_reject;
  logic [1:0]  done_llr_code;
  logic [15:0] done_cycles;
  logic        status_toggle;
  logic        status_ack;
  logic [3:0]  status_events;
  logic [7:0]  status_valid_flags;
  logic [2:0]  status_index;
  logic        status_missed;
  logic [31:0] status_metric_word;
  logic [2:0]  record_ssb;

  // pclk side
  pgd_apb_registers #(
    .SSB_THRESHOLD_RESET(SSB_THRESHOLD_RESET),
    .LOOP_TIMING_RESET  (LOOP_TIMING_RESET),
    .LOOP_FREQ_RESET    (LOOP_FREQ_RESET),
    .LOOP_COUPLING_RESET(LOOP_COUPLING_RESET)
  ) u_registers (
    .pclk              (pclk),
    .rst               (pclk_rst),
    .clk_reset         (pclk_clk_reset),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .job_toggle        (job_toggle),
    .job_tbs           (job_tbs),
    .job_crc16         (job_crc16),
    .job_zc            (job_zc),
    .job_ils           (job_ils),
    .job_rv            (job_rv),
    .job_qm            (job_qm),
    .job_max_iter      (job_max_iter),
    .job_e             (job_e),
    .done_toggle       (done_toggle),
    .done_ack          (done_ack),
    .busy              (busy),
    .done_iterations   (done_iterations),
    .done_crc_ok       (done_crc_ok),
    .done_parity_ok    (done_parity_ok),
    .done_reject       (done_reject),
    .done_llr_code     (done_llr_code),
    .done_cycles       (done_cycles),
    .cfg_toggle        (cfg_toggle),
    .cfg_ack           (cfg_ack),
    .restore_toggle    (restore_toggle),
    .restore_ack       (restore_ack),
    .cfg_enable        (cfg_enable),
    .cfg_n_id          (cfg_n_id),
    .cfg_serving       (cfg_serving),
    .cfg_threshold     (cfg_threshold),
    .cfg_spacing       (cfg_spacing),
    .cfg_loop_timing   (cfg_loop_timing),
    .cfg_loop_freq     (cfg_loop_freq),
    .cfg_loop_coupling (cfg_loop_coupling),
    .cfg_stale         (cfg_stale),
    .corr_timing       (corr_timing),
    .corr_freq         (corr_freq),
    .corr_ssb          (corr_ssb),
    .status_toggle     (status_toggle),
    .status_ack        (status_ack),
    .status_events     (status_events),
    .status_valid_flags(status_valid_flags),
    .status_index      (status_index),
    .status_missed     (status_missed),
    .status_metric_word(status_metric_word),
    .record_timing     (restore_timing),
    .record_freq       (restore_freq),
    .record_ssb        (record_ssb)
  );

  // clk side
  pgd_apb_clk_side u_clk_side (
    .clk                 (clk),
    .rst                 (rst),
    .preset              (clk_preset),
    .scan_en             (scan_en),
    .job_toggle          (job_toggle),
    .cfg_toggle          (cfg_toggle),
    .restore_toggle      (restore_toggle),
    .cfg_ack             (cfg_ack),
    .restore_ack         (restore_ack),
    .corr_timing         (corr_timing),
    .corr_freq           (corr_freq),
    .corr_ssb            (corr_ssb),
    .done_toggle         (done_toggle),
    .done_ack            (done_ack),
    .busy                (busy),
    .done_iterations     (done_iterations),
    .done_crc_ok         (done_crc_ok),
    .done_parity_ok      (done_parity_ok),
    .done_reject         (done_reject),
    .done_llr_code       (done_llr_code),
    .done_cycles         (done_cycles),
    .status_toggle       (status_toggle),
    .status_ack          (status_ack),
    .status_events       (status_events),
    .status_valid_flags  (status_valid_flags),
    .status_index        (status_index),
    .status_missed       (status_missed),
    .status_metric_word  (status_metric_word),
    .record_timing       (restore_timing),
    .record_freq         (restore_freq),
    .record_ssb          (record_ssb),
    .job_start           (job_start),
    .job_busy            (job_busy),
    .job_done            (job_done),
    .job_iterations      (job_iterations),
    .job_crc_ok          (job_crc_ok),
    .job_parity_ok       (job_parity_ok),
    .job_reject          (job_reject),
    .job_llr_code        (job_llr_code),
    .job_iteration_cycles(job_iteration_cycles),
    .cfg_valid           (cfg_valid),
    .restore_valid       (restore_valid),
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

endmodule
