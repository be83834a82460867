// SSB engine: RE buffer, estimator and correction port.
// The input side writes SSBs into the two RE buffer halves, and the estimator measures each
// full half and updates the loops of the index it finds, each on its own gated clock. The held
// configuration and the correction words have gates of their own, so an idle engine clocks only
// a few control flops. Records for the serving index leave on fe_corr, and after a clk reset the
// engine waits for restore_valid before it accepts REs.
module pgd_ssb_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_both,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [9:0]  cfg_n_id,
  input  logic [2:0]  cfg_serving,
  input  logic [31:0] cfg_threshold,
  input  logic [11:0] cfg_spacing,
  input  logic [31:0] cfg_loop_timing,
  input  logic [31:0] cfg_loop_freq,
  input  logic [31:0] cfg_loop_coupling,
  input  logic [7:0]  cfg_stale,

  input  logic        restore_valid,

  output logic [7:0]  status_valid,
  output logic [2:0]  status_last_index,
  output logic        status_last_missed,
  output logic [31:0] status_metric,
  output logic        event_update,
  output logic        event_missed,
  output logic        event_partial,
  output logic        event_accepted,
  output logic [31:0] accepted_timing,
  output logic [31:0] accepted_freq,
  output logic [2:0]  accepted_ssb,

  input  logic        fe_re_valid,
  output logic        fe_re_ready,
  input  logic        fe_re_first,
  input  logic [47:0] fe_re_data,

  output logic        fe_corr_valid,
  input  logic        fe_corr_ready,
  output logic [31:0] fe_corr_timing,
  output logic [31:0] fe_corr_freq,
  output logic [2:0]  fe_corr_ssb
);

  // Configuration, held until the estimator takes it between SSBs
  logic        cfg_pending;
  logic        cfg_taken;
  logic        pending_enable;
  logic [9:0]  pending_n_id;
  logic [2:0]  pending_serving;
  logic [31:0] pending_threshold;
  logic [11:0] pending_spacing;
  logic [31:0] pending_loop_timing;
  logic [31:0] pending_loop_freq;
  logic [31:0] pending_loop_coupling;
  logic [7:0]  pending_stale;
  logic        config_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
      pending_enable <= 1'b0;
    end else begin
      if (cfg_valid) begin
        cfg_pending <= 1'b1;
        pending_enable <= cfg_enable;
      end else if (cfg_taken) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  pgd_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (cfg_valid | rst),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (cfg_valid) begin
      pending_n_id <= cfg_n_id;
      pending_serving <= cfg_serving;
      pending_threshold <= cfg_threshold;
      pending_spacing <= cfg_spacing;
      pending_loop_timing <= cfg_loop_timing;
      pending_loop_freq <= cfg_loop_freq;
      pending_loop_coupling <= cfg_loop_coupling;
      pending_stale <= cfg_stale;
    end
  end

  // Restored and accepted correction
  logic restored;
  logic record_load;
  logic corr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      restored <= 1'b0;
      event_accepted <= 1'b0;
    end else begin
      event_accepted <= fe_corr_valid & fe_corr_ready;
      if (restore_valid) begin
        restored <= 1'b1;
      end
    end
  end

  // The accepted record and the port words share one gate
  pgd_clock_gate u_corr_gate (
    .clk      (clk),
    .enable   ((fe_corr_valid & fe_corr_ready) | record_load | rst | rst_both),
    .scan_en  (scan_en),
    .gated_clk(corr_clk)
  );

  // The front end keeps applying its correction through a clk reset alone, so only a reset of
  // both domains clears this copy. A copy taken back from pclk would miss a record accepted
  // just before the reset.
  always_ff @(posedge corr_clk) begin
    if (rst_both) begin
      accepted_timing <= '0;
      accepted_freq <= '0;
      accepted_ssb <= '0;
    end else if (fe_corr_valid & fe_corr_ready) begin
      accepted_timing <= fe_corr_timing;
      accepted_freq <= fe_corr_freq;
      accepted_ssb <= fe_corr_ssb;
    end
  end

  // Input and RE buffer
  logic [1:0]   half_full;
  logic         read_half;
  logic         release_half;
  logic         write_ce;
  logic         write_half;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         re_ce;
  logic [7:0]   re_addr;
  logic [127:0] re_rdata;
  logic [127:0] half_rdata [2];

  logic [1:0] half_new_cfg;
  logic       receiving_old;

  pgd_ssb_input u_input (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (pending_enable),
    .cfg_pending    (cfg_pending),
    .cfg_taken      (cfg_taken),
    .restored       (restored),
    .accepted_timing(accepted_timing),
    .accepted_freq  (accepted_freq),
    .fe_re_valid    (fe_re_valid),
    .fe_re_ready    (fe_re_ready),
    .fe_re_first    (fe_re_first),
    .fe_re_data     (fe_re_data),
    .release_half   (release_half),
    .half_full      (half_full),
    .read_half      (read_half),
    .event_partial  (event_partial),
    .half_new_cfg   (half_new_cfg),
    .receiving_old  (receiving_old),
    .write_ce       (write_ce),
    .write_half     (write_half),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // Each half is written by the input or read by the estimator, never both at once.
  logic       re0_write;
  logic       re1_write;
  logic [7:0] re0_addr;
  logic [7:0] re1_addr;

  assign re0_write = write_ce & !write_half;
  assign re1_write = write_ce & write_half;
  assign re0_addr = re0_write ? write_addr : re_addr;
  assign re1_addr = re1_write ? write_addr : re_addr;

  pgd_sram_256x128 u_re0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (re0_write | (re_ce & !read_half)),
    .we     (re0_write),
    .addr   (re0_addr),
    .wdata  (write_data),
    .rdata  (half_rdata[0])
  );

  pgd_sram_256x128 u_re1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (re1_write | (re_ce & read_half)),
    .we     (re1_write),
    .addr   (re1_addr),
    .wdata  (write_data),
    .rdata  (half_rdata[1])
  );

  assign re_rdata = read_half ? half_rdata[1] : half_rdata[0];

  // Estimator on its own gated clock
  logic        estimator_clk;
  logic        estimator_busy;
  logic        estimator_enable;
  logic        loop_ce;
  logic        loop_we;
  logic [5:0]  loop_addr;
  logic [27:0] loop_wdata;
  logic [27:0] loop_rdata;
  logic        record_withdraw;
  logic [31:0] record_timing;
  logic [31:0] record_freq;
  logic [2:0]  record_ssb;

  assign estimator_enable = estimator_busy | cfg_pending | half_full[read_half] | rst;

  pgd_clock_gate u_estimator_gate (
    .clk      (clk),
    .enable   (estimator_enable),
    .scan_en  (scan_en),
    .gated_clk(estimator_clk)
  );

  pgd_ssb_estimator u_estimator (
    .clk               (estimator_clk),
    .rst               (rst),
    .cfg_pending       (cfg_pending),
    .cfg_taken         (cfg_taken),
    .cfg_enable        (pending_enable),
    .cfg_n_id          (pending_n_id),
    .cfg_serving       (pending_serving),
    .cfg_threshold     (pending_threshold),
    .cfg_spacing       (pending_spacing),
    .cfg_loop_timing   (pending_loop_timing),
    .cfg_loop_freq     (pending_loop_freq),
    .cfg_loop_coupling (pending_loop_coupling),
    .cfg_stale         (pending_stale),
    .half_ready        (half_full[read_half]),
    .half_new_cfg      (half_new_cfg[read_half]),
    .receiving_old     (receiving_old),
    .release_half      (release_half),
    .re_ce             (re_ce),
    .re_addr           (re_addr),
    .re_rdata          (re_rdata),
    .loop_ce           (loop_ce),
    .loop_we           (loop_we),
    .loop_addr         (loop_addr),
    .loop_wdata        (loop_wdata),
    .loop_rdata        (loop_rdata),
    .busy              (estimator_busy),
    .record_load       (record_load),
    .record_withdraw   (record_withdraw),
    .record_timing     (record_timing),
    .record_freq       (record_freq),
    .record_ssb        (record_ssb),
    .status_valid      (status_valid),
    .status_last_index (status_last_index),
    .status_last_missed(status_last_missed),
    .status_metric     (status_metric),
    .event_update      (event_update),
    .event_missed      (event_missed)
  );

  pgd_sram_64x28 u_loop (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (loop_ce),
    .we     (loop_we),
    .addr   (loop_addr),
    .wdata  (loop_wdata),
    .rdata  (loop_rdata)
  );

  // Correction port
  always_ff @(posedge clk) begin
    if (rst) begin
      fe_corr_valid <= 1'b0;
    end else if (record_load) begin
      fe_corr_valid <= 1'b1;
    end else if (record_withdraw | fe_corr_ready) begin
      fe_corr_valid <= 1'b0;
    end
  end

  always_ff @(posedge corr_clk) begin
    if (record_load) begin
      fe_corr_timing <= record_timing;
      fe_corr_freq <= record_freq;
      fe_corr_ssb <= record_ssb;
    end
  end

endmodule
