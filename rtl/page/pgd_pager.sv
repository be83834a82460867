// Paging decoder: job control around the de-rate-matcher, the decoder core and the output unit.
// A job's fields are held from its start, checked in the next two cycles, and then passed to the
// de-rate-matcher, which either loads the APP memory or drops one frame for a rejected job.
// The core is started once the APP is loaded, and the output unit streams the block after it.
// The job ends when the output is taken and the LLR frame has ended, whichever is later.
module pgd_pager #(parameter int LANES = pgd_pkg::LANES) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Job
  input  logic               job_start,
  input  logic [9:0]         job_tbs,
  input  logic               job_crc16,
  input  logic [6:0]         job_zc,
  input  logic [2:0]         job_ils,
  input  logic [1:0]         job_rv,
  input  logic [2:0]         job_qm,
  input  logic [3:0]         job_max_iter,
  input  logic [15:0]        job_e,
  output logic               job_busy,
  output logic               job_done,
  output logic [3:0]         job_iterations,
  output logic               job_crc_ok,
  output logic               job_parity_ok,
  output logic [3:0]         job_reject,
  output logic [1:0]         job_llr_code,
  output logic [15:0]        job_iteration_cycles,

  // LLRs
  input  logic               llr_valid,
  output logic               llr_ready,
  input  logic               llr_first,
  input  logic               llr_last,
  input  logic [47:0]        llr_data,

  // Decoded data
  output logic               dec_valid,
  input  logic               dec_ready,
  output logic [63:0]        dec_data,
  output logic [7:0]         dec_keep,
  output logic               dec_last,
  output logic               dec_crc_ok
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CHECK_SIZE,
    LOAD,
    DECODE,
    OUTPUT,
    FINISH
  } phase_t;

  phase_t phase;

  // Job fields, size check, status and sequence, clock gated while idle. The check's
  // pipeline runs on the gated clock too, and it takes the new fields at the edge that
  // leaves CHECK, one cycle before job_reject samples it.
  logic job_clk;

  pgd_clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_start | job_busy | job_done | rst),
    .scan_en  (scan_en),
    .gated_clk(job_clk)
  );

  // Job fields, held for the whole job
  logic [9:0]  tbs;
  logic        crc16;
  logic [6:0]  zc;
  logic [2:0]  ils;
  logic [1:0]  rv;
  logic [2:0]  qm;
  logic [3:0]  max_iter;
  logic [15:0] e;
  logic [3:0]  reject;

  // The job check reads its own copy of zc, so that its products do not wait for the wide
  // zc tree of the core.
  logic [6:0]  check_zc;

  always_ff @(posedge job_clk) begin
    if (job_start && phase == IDLE) begin
      tbs <= job_tbs;
      crc16 <= job_crc16;
      zc <= job_zc;
      check_zc <= job_zc;
      ils <= job_ils;
      rv <= job_rv;
      qm <= job_qm;
      max_iter <= job_max_iter;
      e <= job_e;
    end
  end

  pgd_page_check #(.LANES(LANES)) u_check (
    .clk     (job_clk),
    .tbs     (tbs),
    .crc16   (crc16),
    .zc      (check_zc),
    .ils     (ils),
    .qm      (qm),
    .max_iter(max_iter),
    .e       (e),
    .reject  (reject)
  );

  // De-rate-matcher, clock gated while idle
  logic derate_active;
  logic derate_busy;
  logic derate_loaded;
  logic derate_finished;
  logic [1:0] derate_llr_code;
  logic derate_clk;
  logic load_ce;
  logic load_we;
  logic [5:0] load_col;
  logic [LANES*8-1:0] load_wdata;
  logic [LANES*8-1:0] load_rdata;

  pgd_clock_gate u_derate_gate (
    .clk      (clk),
    .enable   (derate_active | derate_busy | rst),
    .scan_en  (scan_en),
    .gated_clk(derate_clk)
  );

  pgd_page_derate #(.LANES(LANES)) u_derate (
    .clk       (derate_clk),
    .rst       (rst),
    .active    (derate_active),
    .discard   (job_reject != 4'd0),
    .tbs       (tbs),
    .crc16     (crc16),
    .zc        (zc),
    .rv        (rv),
    .qm        (qm),
    .e         (e),
    .busy      (derate_busy),
    .app_loaded(derate_loaded),
    .finished  (derate_finished),
    .llr_code  (derate_llr_code),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_data  (llr_data),
    .load_ce   (load_ce),
    .load_we   (load_we),
    .load_col  (load_col),
    .load_wdata(load_wdata),
    .load_rdata(load_rdata)
  );

  // Decoder core
  logic        core_start;
  logic        core_done;
  logic [3:0]  core_iterations;
  logic        core_parity_ok;
  logic [15:0] core_iteration_cycles;
  logic        hd_req;
  logic [3:0]  hd_col;
  logic        hd_valid;
  logic [LANES-1:0] hd_bits;

  pgd_dec_core #(.LANES(LANES)) u_dec (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .zc              (zc),
    .ils             (ils),
    .max_iter        (max_iter),
    .load_ce         (load_ce),
    .load_we         (load_we),
    .load_col        (load_col),
    .load_wdata      (load_wdata),
    .load_rdata      (load_rdata),
    .start           (core_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done            (core_done),
    .iterations      (core_iterations),
    .parity_ok       (core_parity_ok),
    .iteration_cycles(core_iteration_cycles),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .hd_valid        (hd_valid),
    .hd_bits         (hd_bits)
  );

  // Output unit, clock gated while idle
  logic output_active;
  logic output_busy;
  logic output_finished;
  logic output_crc_ok;
  logic output_clk;

  pgd_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_active | output_busy | rst),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  pgd_page_output #(.LANES(LANES)) u_output (
    .clk       (output_clk),
    .rst       (rst),
    .active    (output_active),
    .tbs       (tbs),
    .crc16     (crc16),
    .zc        (zc),
    .busy      (output_busy),
    .finished  (output_finished),
    .crc_ok    (output_crc_ok),
    .hd_req    (hd_req),
    .hd_col    (hd_col),
    .hd_valid  (hd_valid),
    .hd_bits   (hd_bits),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_keep  (dec_keep),
    .dec_last  (dec_last),
    .dec_crc_ok(dec_crc_ok)
  );

  // Job sequence
  logic derate_seen;
  logic output_seen;

  always_ff @(posedge job_clk) begin
    if (rst) begin
      phase <= IDLE;
      job_busy <= 1'b0;
      job_done <= 1'b0;
      derate_active <= 1'b0;
      output_active <= 1'b0;
      core_start <= 1'b0;
      derate_seen <= 1'b0;
      output_seen <= 1'b0;
    end else begin
      job_done <= 1'b0;
      core_start <= 1'b0;

      if (derate_active && derate_finished) begin
        derate_active <= 1'b0;
        derate_seen <= 1'b1;
      end

      if (output_active && output_finished) begin
        output_active <= 1'b0;
        output_seen <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (job_start) begin
            phase <= CHECK;
            job_busy <= 1'b1;
            derate_seen <= 1'b0;
            output_seen <= 1'b0;
          end
        end
        CHECK: phase <= CHECK_SIZE;
        CHECK_SIZE: begin
          phase <= LOAD;
          derate_active <= 1'b1;
        end
        LOAD: begin
          if (job_reject != 4'd0) begin
            phase <= FINISH;
          end else if (derate_loaded) begin
            phase <= DECODE;
            core_start <= 1'b1;
          end
        end
        DECODE: begin
          if (core_done) begin
            phase <= OUTPUT;
            output_active <= 1'b1;
          end
        end
        OUTPUT: begin
          if (output_seen) begin
            phase <= FINISH;
          end
        end
        default: begin
          if (derate_seen && (output_seen || job_reject != 4'd0)) begin
            phase <= IDLE;
            job_busy <= 1'b0;
            job_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Status, valid from the end of a job until the next start
  always_ff @(posedge job_clk) begin
    if (rst || (phase == IDLE && job_start)) begin
      job_reject <= '0;
      job_llr_code <= '0;
      job_iterations <= '0;
      job_parity_ok <= 1'b0;
      job_iteration_cycles <= '0;
      job_crc_ok <= 1'b0;
    end else begin
      if (phase == CHECK_SIZE) begin
        job_reject <= reject;
      end
      if (derate_active && derate_finished) begin
        job_llr_code <= derate_llr_code;
      end
      if (phase == DECODE && core_done) begin
        job_iterations <= core_iterations;
        job_parity_ok <= core_parity_ok;
        job_iteration_cycles <= core_iteration_cycles;
      end
      if (output_active && output_finished) begin
        job_crc_ok <= output_crc_ok;
      end
    end
  end

endmodule
