// Unit testbench of pgd_pager: replays the paging vectors through the ports
module tb_pager;

  localparam int LANES = pgd_pkg::LANES;
  localparam int WORDS = 1 << 18;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        job_start = 1'b0;
  logic [9:0]  job_tbs = '0;
  logic        job_crc16 = 1'b0;
  logic [6:0]  job_zc = '0;
  logic [2:0]  job_ils = '0;
  logic [1:0]  job_rv = '0;
  logic [2:0]  job_qm = '0;
  logic [3:0]  job_max_iter = '0;
  logic [15:0] job_e = '0;
  logic        job_busy;
  logic        job_done;
  logic [3:0]  job_iterations;
  logic        job_crc_ok;
  logic        job_parity_ok;
  logic [3:0]  job_reject;
  logic [1:0]  job_llr_code;
  logic [15:0] job_iteration_cycles;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic        llr_first = 1'b0;
  logic        llr_last = 1'b0;
  logic [47:0] llr_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic [7:0]  dec_keep;
  logic        dec_last;
  logic        dec_crc_ok;

  pgd_pager #(.LANES(LANES)) dut (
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

  logic [63:0] vectors [WORDS];
  int errors = 0;
  int gap_percent = 30;
  int cases = 0;

  // Beat streams of the case in flight
  int llr_index;
  int llr_end;
  int out_index;
  int out_end;
  int out_start;
  bit llr_pending = 1'b0;
  bit out_running = 1'b0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // LLR beats: a transfer decided at one falling edge happens at the next rising edge.
  always @(negedge clk) begin
    if (llr_pending) begin
      llr_index = llr_index + 1;
    end
    if (llr_index < llr_end && !chance(gap_percent)) begin
      llr_valid <= 1'b1;
      llr_first <= vectors[llr_index][49];
      llr_last <= vectors[llr_index][48];
      llr_data <= vectors[llr_index][47:0];
      llr_pending = llr_ready;
    end else begin
      llr_valid <= 1'b0;
      llr_pending = 1'b0;
    end
  end

  // Input rate of each frame, from its first beat taken to its last
  longint cycle = 0;
  longint first_beat_cycle;
  longint last_beat_cycle;
  int beats_taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (llr_valid && llr_ready) begin
      if (beats_taken == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      beats_taken = beats_taken + 1;
    end
  end

  // Output beats, checked at the falling edge before their transfer
  always @(negedge clk) begin
    dec_ready = out_running && !chance(gap_percent);
    if (dec_valid && dec_ready) begin
      if (out_index >= out_end) begin
        $error("case %0d: output beat beyond the %0d expected", cases, (out_end - out_index) / 2);
        errors = errors + 1;
      end else begin
        if (dec_data !== vectors[out_index] || {dec_crc_ok, dec_last, dec_keep} !== vectors[out_index + 1][9:0]) begin
          $error("case %0d beat %0d: data %h keep %h last %b crc %b, expected %h %h", cases,
                 (out_index - out_start) / 2, dec_data, dec_keep, dec_last, dec_crc_ok,
                 vectors[out_index], vectors[out_index + 1]);
          errors = errors + 1;
        end
        out_index = out_index + 2;
      end
    end
  end

  initial begin
    string path;
    int index;
    int beats;
    int outputs;
    int case_number;
    logic [31:0] status_expected;
    logic [31:0] status;
    logic [31:0] code;
    logic [31:0] size;
    int timeout;

    if ($test$plusargs("trace")) begin
      $dumpfile("build/page/tb_pager.vcd");
      $dumpvars(0, tb_pager);
    end
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/paging.memh";
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hDEAD_DEAD_DEAD_DEAD;
    end
    $readmemh(path, vectors);
    llr_index = 0;
    llr_end = 0;
    out_index = 0;
    out_end = 0;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    index = 0;
    while (vectors[index] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      if (vectors[index][63:48] != 16'hCA5E) begin
        $fatal(1, "bad case header %h at word %0d", vectors[index], index);
      end
      case_number = int'(vectors[index][47:32]);
      beats = int'(vectors[index][31:16]);
      outputs = int'(vectors[index][15:0]);
      code = vectors[index + 1][63:32];
      size = vectors[index + 1][31:0];
      status_expected = vectors[index + 2][63:32];

      @(negedge clk);
      job_tbs = size[9:0];
      job_crc16 <= size[16];
      job_zc = code[6:0];
      job_ils = code[10:8];
      job_rv = code[13:12];
      job_qm = code[18:16];
      job_max_iter = code[27:24];
      job_e = vectors[index + 2][15:0];
      job_start = 1'b1;
      @(negedge clk);
      job_start = 1'b0;

      beats_taken = 0;
      llr_index = index + 3;
      llr_end = index + 3 + beats;
      out_index = llr_end;
      out_start = llr_end;
      out_end = llr_end + 2 * outputs;
      out_running = 1'b1;

      timeout = 0;
      while (!job_done) begin
        @(negedge clk);
        timeout = timeout + 1;
        if (timeout > 200000) begin
          $fatal(1, "case %0d: job never ended", case_number);
        end
      end
      out_running = 1'b0;

      status = {14'd0, 1'b0, 1'b1, 2'd0, job_llr_code, job_reject, 2'd0, job_parity_ok, job_crc_ok, job_iterations};
      if (status !== status_expected) begin
        $error("case %0d: JOB_STATUS %h, expected %h", case_number, status, status_expected);
        errors = errors + 1;
      end
      if (llr_index < llr_end) begin
        $error("case %0d: %0d LLR beats not taken", case_number, llr_end - llr_index);
        errors = errors + 1;
      end
      if (out_index != out_end) begin
        $error("case %0d: %0d output beats missing", case_number, (out_end - out_index) / 2);
        errors = errors + 1;
      end
      if (job_busy) begin
        $error("case %0d: job_busy after job_done", case_number);
        errors = errors + 1;
      end
      $display("case %0d: status %h, %0d cycles an iteration, %0d beats in %0d cycles", case_number, status,
               job_iteration_cycles, beats_taken, last_beat_cycle - first_beat_cycle + 1);
      cases = cases + 1;
      index = out_end;
      llr_end = 0;
      llr_index = 0;
    end

    if (cases == 0) begin
      $fatal(1, "no cases in %s", path);
    end
    if (errors == 0) begin
      $display("%0d passed, 0 failed", cases);
    end else begin
      $display("0 passed, %0d failed", cases);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
