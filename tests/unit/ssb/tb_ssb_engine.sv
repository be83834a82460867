// Unit testbench of pgd_ssb_engine against the model's vectors in tests/cases/ssb.memh
`timescale 1ns / 1ps

module tb_ssb_engine;

  localparam int WORDS = 1 << 18;
  localparam int LATENCY_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_enable;
  logic [9:0]  cfg_n_id;
  logic [2:0]  cfg_serving;
  logic [31:0] cfg_threshold;
  logic [11:0] cfg_spacing;
  logic [31:0] cfg_loop_timing;
  logic [31:0] cfg_loop_freq;
  logic [31:0] cfg_loop_coupling;
  logic [7:0]  cfg_stale;
  logic        restore_valid = 1'b0;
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
  logic        fe_re_valid = 1'b0;
  logic        fe_re_ready;
  logic        fe_re_first = 1'b0;
  logic [47:0] fe_re_data = '0;
  logic        fe_corr_valid;
  logic        fe_corr_ready = 1'b1;
  logic [31:0] fe_corr_timing;
  logic [31:0] fe_corr_freq;
  logic [2:0]  fe_corr_ssb;

  always #0.4705 clk = !clk;

  pgd_ssb_engine dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .rst_both          (rst),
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

  // Vectors
  logic [63:0] vectors [WORDS];
  int          pointer;

  function automatic logic [63:0] next_word();
    next_word = vectors[pointer];
    pointer++;
  endfunction

  // Records and estimates seen at the port. The counters start at their declaration: with a
  // zero set in the main process, Verilator 5.046 carried that zero through the case loop to
  // the final check, which then never saw the monitor's count.
  int          records = 0;
  logic [31:0] seen_timing;
  logic [31:0] seen_freq;
  logic [2:0]  seen_ssb;
  int          estimates = 0;
  int          partials = 0;
  longint      cycle = 0;
  longint      last_beat_cycle = 0;
  longint      record_cycle = 0;
  bit          verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst & fe_re_valid & fe_re_ready) begin
      last_beat_cycle <= cycle;
    end
    if (!rst & fe_corr_valid & fe_corr_ready) begin
      records <= records + 1;
      seen_timing <= fe_corr_timing;
      seen_freq <= fe_corr_freq;
      seen_ssb <= fe_corr_ssb;
      record_cycle <= cycle;
    end
    if (!rst & (event_update | event_missed)) begin
      estimates <= estimates + 1;
      if (verbose) begin
        $display("%0d: estimate index %0d missed %0d metric %h valid %b", cycle, status_last_index,
                 event_missed, status_metric, status_valid);
        for (int h = 0; h < 8; h++) begin
          $display("  %0d: %0d %0d %0d %0d", h, $signed(dut.u_estimator.u_correlator.slope_acc_re[h]),
                   $signed(dut.u_estimator.u_correlator.slope_acc_im[h]),
                   $signed(dut.u_estimator.u_correlator.cross_acc_re[h]),
                   $signed(dut.u_estimator.u_correlator.cross_acc_im[h]));
        end
      end
    end
    if (!rst & event_partial) begin
      partials <= partials + 1;
    end
  end

  // Inputs change on the falling clk edge, as in the top-level testbench. Changed at the rising
  // edge, they reach the plain clk flops in Verilator but miss the clock gates, whose latches have
  // already closed.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One beat, with a gap now and then. Called at a falling edge, it returns at the falling edge
  // after the beat was taken.
  task automatic send_beat(input logic first, input logic [47:0] data);
    logic taken;
    while (($urandom % 10) == 0) begin
      wait_cycles(1);
    end
    fe_re_valid = 1'b1;
    fe_re_first = first;
    fe_re_data = data;
    do begin
      taken = fe_re_ready;
      wait_cycles(1);
    end while (!taken);
    fe_re_valid = 1'b0;
  endtask

  task automatic apply_write(input logic [31:0] address, input logic [31:0] data);
    case (address)
      32'h040: cfg_enable = data[0];
      32'h044: cfg_n_id = data[9:0];
      32'h048: cfg_serving = data[2:0];
      32'h04c: cfg_threshold = data;
      32'h050: cfg_spacing = data[11:0];
      32'h054: cfg_loop_timing = data;
      32'h058: cfg_loop_freq = data;
      32'h05c: cfg_loop_coupling = data;
      32'h060: cfg_stale = data[7:0];
      default: $error("case write to unknown address %h", address);
    endcase
  endtask

  int failures;
  int checked;
  int latency_max;

  initial begin
    string path;
    logic [63:0] word;
    int case_number;
    int ssb_count;
    int write_count;
    int expect_record;
    int before_records;
    int before_estimates;
    int waited;
    int latency;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/ssb.memh";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);
    pointer = 0;
    failures = 0;
    checked = 0;
    latency_max = 0;

    word = next_word();
    while (word != 64'hffff_ffff_ffff_ffff) begin
      if (word[63:48] != 16'h55b0) begin
        $fatal(1, "bad case header %h at word %0d", word, pointer - 1);
      end
      case_number = int'(word[47:32]);
      ssb_count = int'(word[31:16]);
      write_count = int'(word[15:0]);

      // Reset, restore and configuration
      rst = 1'b1;
      wait_cycles(50);
      rst = 1'b0;
      wait_cycles(5);
      if (fe_re_ready) begin
        $error("case %0d: fe_re_ready high before the restore", case_number);
        failures++;
      end
      restore_valid = 1'b1;
      wait_cycles(1);
      restore_valid = 1'b0;
      cfg_enable = 1'b0;
      cfg_n_id = '0;
      cfg_serving = '0;
      cfg_threshold = 32'h0080_0000;
      cfg_spacing = 12'd1096;
      cfg_loop_timing = 32'h0001_0703;
      cfg_loop_freq = 32'h0001_0703;
      cfg_loop_coupling = 32'hfeae_f52d;
      cfg_stale = 8'd16;
      for (int i = 0; i < write_count; i++) begin
        word = next_word();
        apply_write(word[63:32], word[31:0]);
      end
      cfg_valid = 1'b1;
      wait_cycles(1);
      cfg_valid = 1'b0;
      wait_cycles(4);

      for (int s = 0; s < ssb_count; s++) begin
        word = next_word();
        expect_record = int'(word[0]);
        before_records = records;
        before_estimates = estimates;

        // A discarded partial SSB ahead of the second SSB of case 8
        if ((case_number == 8) && (s == 1)) begin
          for (int b = 0; b < 100; b++) begin
            send_beat(b == 0, 48'(b * 48'h1234567));
          end
        end

        for (int b = 0; b < 480; b++) begin
          word = next_word();
          send_beat(word[48], word[47:0]);
        end

        // Wait for the record, or for the estimate that sends none
        waited = 0;
        while ((expect_record ? records == before_records : estimates == before_estimates)
               && waited < LATENCY_LIMIT + 500) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(20);
        if (verbose) begin
          $display("case %0d SSB %0d: expect %0d, records %0d to %0d", case_number, s, expect_record,
                   before_records, records);
        end

        if (expect_record != 0) begin
          logic [63:0] expected_words;
          logic [63:0] expected_ssb;
          expected_words = next_word();
          expected_ssb = next_word();
          latency = int'(record_cycle - last_beat_cycle);
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (records != before_records + 1) begin
            $error("case %0d SSB %0d: %0d records instead of one", case_number, s, records - before_records);
            failures++;
          end else if ({seen_timing, seen_freq} != expected_words || seen_ssb != expected_ssb[2:0]) begin
            $error("case %0d SSB %0d: record %h %h %0d, model %h %h %0d", case_number, s,
                   seen_timing, seen_freq, seen_ssb, expected_words[63:32], expected_words[31:0],
                   expected_ssb[2:0]);
            failures++;
          end else if (latency > LATENCY_LIMIT) begin
            $error("case %0d SSB %0d: record %0d cycles after the last RE", case_number, s, latency);
            failures++;
          end
          checked++;
        end else if (records != before_records) begin
          $error("case %0d SSB %0d: unexpected record %h %h", case_number, s, seen_timing, seen_freq);
          failures++;
        end else begin
          checked++;
        end
      end
      word = next_word();
    end

    if (partials != 1) begin
      $error("%0d discarded partial SSBs seen, one sent", partials);
      failures++;
    end
    $display("bench_ssb_latency_cycles %0d", latency_max);
    $display("ssb unit bench: %0d SSBs checked, %0d failures", checked, failures);
    if (failures != 0 || checked == 0) begin
      $fatal(1, "ssb unit bench FAILED");
    end
    $display("%0d passed, %0d failed", checked, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $fatal(1, "ssb unit bench timed out");
  end

endmodule
