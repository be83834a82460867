// Lockstep bench of pgd_pager against release 1.2, with the decoder core stand-in in both
module tb_gating_pager;

  localparam int WORDS = 1 << 18;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;

  always #0.4705 clk = !clk;

  // Shared inputs
  logic        rst = 1'b1;
  logic        job_start = 1'b0;
  logic [9:0]  job_tbs = '0;
  logic        job_crc16 = 1'b0;
  logic [6:0]  job_zc = '0;
  logic [2:0]  job_ils = '0;
  logic [1:0]  job_rv = '0;
  logic [2:0]  job_qm = '0;
  logic [3:0]  job_max_iter = '0;
  logic [15:0] job_e = '0;
  logic        llr_valid = 1'b0;
  logic        llr_first = 1'b0;
  logic        llr_last = 1'b0;
  logic [47:0] llr_data = '0;
  logic        dec_ready = 1'b0;

  // Release 1.2
  logic        ref_job_busy;
  logic        ref_job_done;
  logic [3:0]  ref_job_iterations;
  logic        ref_job_crc_ok;
  logic        ref_job_parity_ok;
  logic [3:0]  ref_job_reject;
  logic [1:0]  ref_job_llr_code;
  logic [15:0] ref_job_iteration_cycles;
  logic        ref_llr_ready;
  logic        ref_dec_valid;
  logic [63:0] ref_dec_data;
  logic [7:0]  ref_dec_keep;
  logic        ref_dec_last;
  logic        ref_dec_crc_ok;

  ref_pgd_pager u_ref (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .job_start           (job_start),
    .job_tbs             (job_tbs),
    .job_crc16           (job_crc16),
    .job_zc              (job_zc),
    .job_ils             (job_ils),
    .job_rv              (job_rv),
    .job_qm              (job_qm),
    .job_max_iter        (job_max_iter),
    .job_e               (job_e),
    .job_busy            (ref_job_busy),
    .job_done            (ref_job_done),
    .job_iterations      (ref_job_iterations),
    .job_crc_ok          (ref_job_crc_ok),
    .job_parity_ok       (ref_job_parity_ok),
    .job_reject          (ref_job_reject),
    .job_llr_code        (ref_job_llr_code),
    .job_iteration_cycles(ref_job_iteration_cycles),
    .llr_valid           (llr_valid),
    .llr_ready           (ref_llr_ready),
    .llr_first           (llr_first),
    .llr_last            (llr_last),
    .llr_data            (llr_data),
    .dec_valid           (ref_dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (ref_dec_data),
    .dec_keep            (ref_dec_keep),
    .dec_last            (ref_dec_last),
    .dec_crc_ok          (ref_dec_crc_ok)
  );

  // Gated version
  logic        new_job_busy;
  logic        new_job_done;
  logic [3:0]  new_job_iterations;
  logic        new_job_crc_ok;
  logic        new_job_parity_ok;
  logic [3:0]  new_job_reject;
  logic [1:0]  new_job_llr_code;
  logic [15:0] new_job_iteration_cycles;
  logic        new_llr_ready;
  logic        new_dec_valid;
  logic [63:0] new_dec_data;
  logic [7:0]  new_dec_keep;
  logic        new_dec_last;
  logic        new_dec_crc_ok;

  pgd_pager u_new (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .job_start           (job_start),
    .job_tbs             (job_tbs),
    .job_crc16           (job_crc16),
    .job_zc              (job_zc),
    .job_ils             (job_ils),
    .job_rv              (job_rv),
    .job_qm              (job_qm),
    .job_max_iter        (job_max_iter),
    .job_e               (job_e),
    .job_busy            (new_job_busy),
    .job_done            (new_job_done),
    .job_iterations      (new_job_iterations),
    .job_crc_ok          (new_job_crc_ok),
    .job_parity_ok       (new_job_parity_ok),
    .job_reject          (new_job_reject),
    .job_llr_code        (new_job_llr_code),
    .job_iteration_cycles(new_job_iteration_cycles),
    .llr_valid           (llr_valid),
    .llr_ready           (new_llr_ready),
    .llr_first           (llr_first),
    .llr_last            (llr_last),
    .llr_data            (llr_data),
    .dec_valid           (new_dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (new_dec_data),
    .dec_keep            (new_dec_keep),
    .dec_last            (new_dec_last),
    .dec_crc_ok          (new_dec_crc_ok)
  );

`define COMPARE(name) \
  void'(gating_check::compare(`"name`", cycle, $bits(ref_``name), 128'(ref_``name), 128'(new_``name)))

  // Cases: job fields and the LLR frame of each
  logic [63:0] vectors [WORDS];
  int          case_count = 0;
  logic [63:0] case_code [MAX_CASES];
  logic [63:0] case_e [MAX_CASES];
  int          case_first_beat [MAX_CASES];
  int          case_beats [MAX_CASES];

  initial begin
    string path;
    int    index;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);
    index = 0;
    while (vectors[index] != 64'hffff_ffff_ffff_ffff) begin
      if (vectors[index][63:48] != 16'hca5e || case_count == MAX_CASES) begin
        $fatal(1, "bad case header %h at word %0d", vectors[index], index);
      end
      case_code[case_count] = vectors[index + 1];
      case_e[case_count] = vectors[index + 2];
      case_first_beat[case_count] = index + 3;
      case_beats[case_count] = int'(vectors[index][31:16]);
      index += 3 + int'(vectors[index][31:16]) + 2 * int'(vectors[index][15:0]);
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", path);
    end
  end

  // Run length and counts
  longint cycle = 0;
  longint cycles = 200000;
  bit     self_check;
  string  scope;
  int     resets = 0;
  int     starts = 0;
  int     starts_busy = 0;
  int     jobs_done = 0;
  int     rejected = 0;
  int     frames = 0;
  int     output_beats = 0;
  string  trace [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic llr_taken = 1'b0;

  always @(posedge clk) begin
    llr_taken <= llr_valid & ref_llr_ready;
  end

  // Source state
  int reset_left = 20;
  int job_case = -1;
  int frame_case = -1;
  int frame_left = 0;
  int frame_index = 0;
  int frame_start = 0;
  int frame_length = 0;
  bit frame_headless = 1'b0;
  int frame_wait = 0;
  int gap_percent = 20;
  int ready_percent = 100;

  // Job fields: a case of the model, a case with one field changed, or anything
  task automatic pick_job();
    int draw = $urandom_range(99);
    int chosen = $urandom_range(case_count - 1);
    job_tbs = case_code[chosen][9:0];
    job_crc16 = case_code[chosen][16];
    job_zc = case_code[chosen][38:32];
    job_ils = case_code[chosen][42:40];
    job_rv = case_code[chosen][45:44];
    job_qm = case_code[chosen][50:48];
    job_max_iter = case_code[chosen][59:56];
    job_e = case_e[chosen][15:0];
    job_case = chosen;
    if (draw >= 60 && draw < 80) begin
      job_case = -1;
      case ($urandom_range(5))
        0: job_tbs = 10'($urandom);
        1: job_zc = 7'($urandom);
        2: job_qm = 3'($urandom);
        3: job_e = 16'($urandom_range(9000));
        4: job_max_iter = 4'($urandom);
        default: job_rv = 2'($urandom);
      endcase
    end else if (draw >= 80) begin
      job_case = -1;
      {job_tbs, job_crc16, job_zc, job_ils, job_rv, job_qm, job_max_iter} = 30'($urandom);
      job_e = 16'($urandom_range(9000));
    end
  endtask

  // LLR frames: the case's own frame after a case job, otherwise random frames of about the
  // job's length, some without a first beat
  task automatic start_frame();
    int draw = $urandom_range(99);
    int gaps [4] = '{0, 0, 20, 60};
    frame_index = 0;
    frame_headless = 1'b0;
    frame_case = -1;
    if (job_case >= 0 && draw < 60) begin
      frame_case = job_case;
      frame_start = case_first_beat[job_case];
      frame_length = case_beats[job_case];
    end else if (draw < 85) begin
      frame_length = (int'(job_e) + 7) / 8 + $urandom_range(6) - 3;
    end else if (draw < 95) begin
      frame_length = $urandom_range(1100, 1);
    end else begin
      frame_length = $urandom_range(200, 1);
      frame_headless = 1'b1;
    end
    if (frame_length < 1) begin
      frame_length = 1;
    end
    frame_left = frame_length;
    gap_percent = gaps[$urandom_range(3)];
    frames++;
  endtask

  task automatic show_trace();
    for (int i = 7; i >= 0; i--) begin
      if (cycle >= i) begin
        $display("  %s", trace[(cycle - i) % 8]);
      end
    end
  endtask

  task automatic finish_run();
    int gates;
    gates = gating_check::report_gates({scope, ".u_new"}, {scope, ".u_ref"}, !self_check);
    $display("cycles %0d, resets %0d, job starts %0d (%0d while busy), jobs done %0d (%0d rejected), LLR frames %0d, output beats %0d",
             cycle, resets, starts, starts_busy, jobs_done, rejected, frames, output_beats);
    $display("mismatches %0d", gating_check::mismatches);
    if (gating_check::mismatches == 0 && gates == 0 && output_beats != 0) begin
      $display("GATING PASS pgd_pager");
      $finish;
    end else begin
      if (output_beats == 0) begin
        $display("no decoded beat was sent");
      end
      $display("GATING FAIL pgd_pager");
      $fatal(1, "lockstep of pgd_pager failed");
    end
  endtask

  initial begin
    scope = $sformatf("%m");
    self_check = $test$plusargs("self");
    void'($value$plusargs("cycles=%d", cycles));
  end

  always @(negedge clk) begin
    int known;

    // Compare
    known = gating_check::mismatches;
    `COMPARE(job_busy);
    `COMPARE(job_done);
    `COMPARE(job_iterations);
    `COMPARE(job_crc_ok);
    `COMPARE(job_parity_ok);
    `COMPARE(job_reject);
    `COMPARE(job_llr_code);
    `COMPARE(job_iteration_cycles);
    `COMPARE(llr_ready);
    `COMPARE(dec_valid);
    `COMPARE(dec_data);
    `COMPARE(dec_keep);
    `COMPARE(dec_last);
    `COMPARE(dec_crc_ok);
    if (known == 0 && gating_check::mismatches != 0) begin
      $display("inputs of the cycles up to the first mismatch:");
      show_trace();
    end

    // Activity
    if (!rst) begin
      jobs_done += int'(ref_job_done);
      rejected += int'(ref_job_done && ref_job_reject != 4'd0);
      output_beats += int'(ref_dec_valid & dec_ready);
    end

    if (cycle >= cycles) begin
      finish_run();
    end

    // Resets
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else begin
      rst = 1'b0;
      if ($urandom_range(40000) == 0) begin
        reset_left = $urandom_range(30, 1);
        resets++;
      end
    end

    // Job starts, now and then while a job runs
    job_start = 1'b0;
    if (!rst && $urandom_range(ref_job_busy ? 3000 : 600) == 0) begin
      job_start = 1'b1;
      starts++;
      starts_busy += int'(ref_job_busy);
      pick_job();
    end else if ($urandom_range(20) == 0) begin
      // Fields change between starts too
      {job_tbs, job_crc16, job_zc, job_ils, job_rv, job_qm, job_max_iter} = 30'($urandom);
      job_e = 16'($urandom);
    end

    // Output handshake
    if ($urandom_range(999) == 0) begin
      int percents [3] = '{100, 70, 30};
      ready_percent = percents[$urandom_range(2)];
    end
    dec_ready = $urandom_range(99) < ready_percent;

    // LLR beats, each held until it is taken
    if (!llr_valid || llr_taken) begin
      llr_valid = 1'b0;
      if (frame_left == 0) begin
        if (frame_wait > 0) begin
          frame_wait--;
        end else begin
          start_frame();
          frame_wait = ($urandom_range(1) == 0) ? 0 : $urandom_range(300);
        end
      end
      if (frame_left > 0 && $urandom_range(99) >= gap_percent) begin
        llr_valid = 1'b1;
        if (frame_case >= 0) begin
          llr_first = vectors[frame_start + frame_index][49];
          llr_last = vectors[frame_start + frame_index][48];
          llr_data = vectors[frame_start + frame_index][47:0];
        end else begin
          llr_first = !frame_headless && frame_index == 0;
          llr_last = frame_left == 1;
          llr_data = 48'({$urandom, $urandom});
        end
        frame_index++;
        frame_left--;
      end
    end

    trace[(cycle + 1) % 8] = $sformatf(
        "cycle %0d: rst %b job_start %b (tbs %0d zc %0d qm %0d e %0d iter %0d) llr_valid %b first %b last %b (%0d of %0d frame beats presented) dec_ready %b",
        cycle + 1, rst, job_start, job_tbs, job_zc, job_qm, job_e, job_max_iter, llr_valid, llr_first, llr_last,
        frame_index, frame_length, dec_ready);
  end

endmodule
