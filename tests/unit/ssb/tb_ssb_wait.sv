// Unit testbench of pgd_ssb_engine: a record accepted while a first beat waits in the skid buffer
`timescale 1ns / 1ps

module tb_ssb_wait;

  localparam int WORDS = 1 << 15;
  localparam int BEATS = 480;
  localparam int MAX_SSBS = 8;
  localparam int MAX_FOLLOWING = 4;
  localparam int MAX_EVENTS = 32;
  localparam int HOLD_CYCLES = 15;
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
  logic        fe_corr_ready = 1'b0;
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

  int          ssb_count;
  int          following_count;
  int          ssb_base [MAX_SSBS];
  logic [66:0] ssb_record [MAX_SSBS];
  int          following_base [MAX_SSBS][MAX_FOLLOWING];
  logic [66:0] following_record [MAX_SSBS][MAX_FOLLOWING];

  // One SSB block: marker, beats, then the model's record
  task automatic read_ssb(output int base, output logic [66:0] record);
    logic [63:0] word;
    logic [63:0] words;
    logic [63:0] index;
    word = next_word();
    if (word != 64'h5eb0_0000_0000_0001) begin
      $fatal(1, "expected an SSB with a record at word %0d, found %h", pointer - 1, word);
    end
    base = pointer;
    pointer += BEATS;
    words = next_word();
    index = next_word();
    record = {words, index[2:0]};
  endtask

  // Monitor
  // The counters start at their declaration, as in the cases testbench.
  longint      cycle = 0;
  int          first_beats = 0;
  longint      first_beat_cycle [MAX_EVENTS];
  int          writer_starts = 0;
  longint      writer_start_cycle [MAX_EVENTS];
  int          accepts = 0;
  longint      accept_cycle = 0;
  logic [66:0] accepted_record;
  int          loads = 0;
  longint      load_cycle [MAX_EVENTS];
  logic [66:0] loaded_record [MAX_EVENTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (fe_re_valid & fe_re_ready & fe_re_first & (first_beats < MAX_EVENTS)) begin
        first_beat_cycle[first_beats] <= cycle;
        first_beats <= first_beats + 1;
      end
      if (dut.u_input.start_new & (writer_starts < MAX_EVENTS)) begin
        writer_start_cycle[writer_starts] <= cycle;
        writer_starts <= writer_starts + 1;
      end
      if (fe_corr_valid & fe_corr_ready) begin
        accepts <= accepts + 1;
        accept_cycle <= cycle;
        accepted_record <= {fe_corr_timing, fe_corr_freq, fe_corr_ssb};
      end
      if (dut.record_load & (loads < MAX_EVENTS)) begin
        load_cycle[loads] <= cycle;
        loaded_record[loads] <= {dut.record_timing, dut.record_freq, dut.record_ssb};
        loads <= loads + 1;
      end
    end
  end

  function automatic string record_text(input logic [66:0] record);
    real samples;
    real hertz;
    samples = real'($signed(record[66:35])) / 65536.0;
    hertz = real'($signed(record[34:3])) * 7.68e6 / 4294967296.0;
    return $sformatf("%h %h %0d (%.3f samples, %.1f Hz)", record[66:35], record[34:3], record[2:0],
                     samples, hertz);
  endfunction

  // Inputs change on the falling clk edge, as in the cases testbench, because the clock gates'
  // latches have already closed at the rising edge.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Beats back to back, one each cycle that fe_re_ready is high. fe_re_valid stays high from one
  // SSB into the next.
  task automatic send_ssb(input int base);
    logic taken;
    for (int b = 0; b < BEATS; b++) begin
      fe_re_valid = 1'b1;
      fe_re_first = vectors[base + b][48];
      fe_re_data = vectors[base + b][47:0];
      do begin
        taken = fe_re_ready;
        wait_cycles(1);
      end while (!taken);
    end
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
      default: $fatal(1, "case write to unknown address %h", address);
    endcase
  endtask

  // Acceptance
  // Waits for the first beat of the last SSB before the branch, and accepts the waiting record
  // once that beat has stalled behind two full halves for HOLD_CYCLES cycles.
  bit wait_reached = 0;
  int failures = 0;

  task automatic accept_while_waiting();
    int high_cycles;
    wait (first_beats == ssb_count);
    wait_cycles(1);

    // The next beat can still enter the pin register, so fe_re_ready falls a cycle or two late.
    high_cycles = 0;
    while (fe_re_ready && high_cycles < 3) begin
      wait_cycles(1);
      high_cycles++;
    end
    if (fe_re_ready) begin
      return;
    end

    for (int i = 1; i <= HOLD_CYCLES; i++) begin
      wait_cycles(1);
      if (fe_re_ready) begin
        $error("fe_re_ready rose %0d cycles after it fell, before the acceptance", i);
        failures++;
        return;
      end
    end
    if (!fe_corr_valid) begin
      $error("no record waits at the acceptance");
      failures++;
      return;
    end
    wait_reached = 1;
    fe_corr_ready = 1'b1;
    wait_cycles(1);
    fe_corr_ready = 1'b0;
  endtask

  initial begin
    string path;
    logic [63:0] word;
    int write_count;
    int branch;
    int expected_count;
    logic [66:0] expected [MAX_EVENTS];
    int expected_ssb [MAX_EVENTS];
    int waiting;
    int checked;
    int after;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/ssb_wait.memh";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);
    pointer = 0;

    // Case file
    word = next_word();
    if (word[63:48] != 16'h55b1) begin
      $fatal(1, "bad wait case header %h in %s", word, path);
    end
    ssb_count = int'(word[47:32]);
    following_count = int'(word[31:16]);
    write_count = int'(word[15:0]);
    if (ssb_count < 2 || ssb_count > MAX_SSBS || following_count < 1 || following_count > MAX_FOLLOWING) begin
      $fatal(1, "wait case of %0d SSBs and %0d after the acceptance is out of range", ssb_count,
             following_count);
    end

    rst = 1'b1;
    wait_cycles(50);
    rst = 1'b0;
    wait_cycles(5);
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
    for (int s = 0; s < ssb_count; s++) begin
      read_ssb(ssb_base[s], ssb_record[s]);
    end
    for (int j = 1; j < ssb_count; j++) begin
      word = next_word();
      if (word != {16'h5ec0, 48'(j)}) begin
        $fatal(1, "expected the branch after record %0d at word %0d, found %h", j, pointer - 1, word);
      end
      for (int f = 0; f < following_count; f++) begin
        read_ssb(following_base[j][f], following_record[j][f]);
      end
    end
    if (next_word() != 64'hffff_ffff_ffff_ffff) begin
      $fatal(1, "wait case file %s does not end after its branches", path);
    end

    cfg_valid = 1'b1;
    wait_cycles(1);
    cfg_valid = 1'b0;
    wait_cycles(4);

    // SSBs up to the acceptance
    fork
      accept_while_waiting();
    join_none
    for (int s = 0; s < ssb_count; s++) begin
      send_ssb(ssb_base[s]);
    end

    waiting = ssb_count - 1;
    if (!wait_reached || accepts != 1) begin
      $display("first beat of SSB %0d at the pins at cycle %0d, fe_re_ready %s", ssb_count,
               first_beat_cycle[waiting], wait_reached ? "low" : "not held low");
      $fatal(1, "ssb wait case FAILED: no record was accepted while SSB %0d's first beat waited",
             ssb_count);
    end
    if (writer_start_cycle[waiting] <= accept_cycle) begin
      $fatal(1, "ssb wait case FAILED: SSB %0d's first beat was written at cycle %0d, not after the acceptance at cycle %0d",
             ssb_count, writer_start_cycle[waiting], accept_cycle);
    end

    // Branch of the accepted record
    branch = 0;
    for (int j = ssb_count - 1; j >= 1; j--) begin
      if (accepted_record == ssb_record[j - 1]) begin
        branch = j;
      end
    end
    $display("SSB %0d: first beat at the pins at cycle %0d, in the skid buffer until the writer took it at cycle %0d",
             ssb_count, first_beat_cycle[waiting], writer_start_cycle[waiting]);
    $display("accepted at cycle %0d: %s, record %0d", accept_cycle, record_text(accepted_record), branch);
    if (branch == 0) begin
      $fatal(1, "ssb wait case FAILED: the accepted record is none of records 1 to %0d", ssb_count - 1);
    end

    // SSBs made with the accepted correction
    for (int f = 0; f < following_count; f++) begin
      send_ssb(following_base[branch][f]);
    end
    fe_re_valid = 1'b0;
    fe_re_first = 1'b0;
    wait_cycles(LATENCY_LIMIT);

    // Records in order
    expected_count = 0;
    for (int s = 0; s < ssb_count; s++) begin
      expected[expected_count] = ssb_record[s];
      expected_ssb[expected_count] = s + 1;
      expected_count++;
    end
    for (int f = 0; f < following_count; f++) begin
      expected[expected_count] = following_record[branch][f];
      expected_ssb[expected_count] = ssb_count + f + 1;
      expected_count++;
    end

    checked = 0;
    after = 0;
    for (int r = 0; r < expected_count && r < loads; r++) begin
      if (loaded_record[r] != expected[r]) begin
        $error("record mismatch, SSB %0d at cycle %0d: %s, model %s", expected_ssb[r], load_cycle[r],
               record_text(loaded_record[r]), record_text(expected[r]));
        failures++;
      end else begin
        $display("SSB %0d record at cycle %0d: %s, model %s", expected_ssb[r], load_cycle[r],
                 record_text(loaded_record[r]), record_text(expected[r]));
      end
      checked++;
      if (load_cycle[r] > accept_cycle) begin
        after++;
      end
    end
    if (loads != expected_count) begin
      $error("%0d records loaded, the model has %0d", loads, expected_count);
      failures++;
    end
    if (after == 0) begin
      $error("no record after the acceptance");
      failures++;
    end
    if (!fe_corr_valid || {fe_corr_timing, fe_corr_freq, fe_corr_ssb} != expected[expected_count - 1]) begin
      $error("port holds %s valid %b, model's last record %s", record_text({fe_corr_timing, fe_corr_freq,
             fe_corr_ssb}), fe_corr_valid, record_text(expected[expected_count - 1]));
      failures++;
    end

    $display("ssb wait case: record %0d accepted, %0d records compared (%0d due after the acceptance), %0d failures",
             branch, checked, after, failures);
    if (failures != 0) begin
      $fatal(1, "ssb wait case FAILED");
    end
    $display("ssb wait case PASSED");
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000);
    $fatal(1, "ssb wait case timed out");
  end

endmodule
