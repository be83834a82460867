// Lockstep bench of pgd_ssb_engine against release 1.2, fed with the SSBs of the model's cases
module tb_gating_engine;

  localparam int WORDS = 1 << 18;
  localparam int MAX_SSBS = 256;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;

  always #0.4705 clk = !clk;

  // Shared inputs
  logic        rst = 1'b1;
  logic        rst_both = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [9:0]  cfg_n_id = '0;
  logic [2:0]  cfg_serving = '0;
  logic [31:0] cfg_threshold = '0;
  logic [11:0] cfg_spacing = '0;
  logic [31:0] cfg_loop_timing = '0;
  logic [31:0] cfg_loop_freq = '0;
  logic [31:0] cfg_loop_coupling = '0;
  logic [7:0]  cfg_stale = '0;
  logic        restore_valid = 1'b0;
  logic        fe_re_valid = 1'b0;
  logic        fe_re_first = 1'b0;
  logic [47:0] fe_re_data = '0;
  logic        fe_corr_ready = 1'b0;

  // Release 1.2
  logic [7:0]  ref_status_valid;
  logic [2:0]  ref_status_last_index;
  logic        ref_status_last_missed;
  logic [31:0] ref_status_metric;
  logic        ref_event_update;
  logic        ref_event_missed;
  logic        ref_event_partial;
  logic        ref_event_accepted;
  logic [31:0] ref_accepted_timing;
  logic [31:0] ref_accepted_freq;
  logic [2:0]  ref_accepted_ssb;
  logic        ref_fe_re_ready;
  logic        ref_fe_corr_valid;
  logic [31:0] ref_fe_corr_timing;
  logic [31:0] ref_fe_corr_freq;
  logic [2:0]  ref_fe_corr_ssb;

  ref_pgd_ssb_engine u_ref (
    .clk               (clk),
    .rst               (rst),
    .rst_both          (rst_both),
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
    .status_valid      (ref_status_valid),
    .status_last_index (ref_status_last_index),
    .status_last_missed(ref_status_last_missed),
    .status_metric     (ref_status_metric),
    .event_update      (ref_event_update),
    .event_missed      (ref_event_missed),
    .event_partial     (ref_event_partial),
    .event_accepted    (ref_event_accepted),
    .accepted_timing   (ref_accepted_timing),
    .accepted_freq     (ref_accepted_freq),
    .accepted_ssb      (ref_accepted_ssb),
    .fe_re_valid       (fe_re_valid),
    .fe_re_ready       (ref_fe_re_ready),
    .fe_re_first       (fe_re_first),
    .fe_re_data        (fe_re_data),
    .fe_corr_valid     (ref_fe_corr_valid),
    .fe_corr_ready     (fe_corr_ready),
    .fe_corr_timing    (ref_fe_corr_timing),
    .fe_corr_freq      (ref_fe_corr_freq),
    .fe_corr_ssb       (ref_fe_corr_ssb)
  );

  // Gated version
  logic [7:0]  new_status_valid;
  logic [2:0]  new_status_last_index;
  logic        new_status_last_missed;
  logic [31:0] new_status_metric;
  logic        new_event_update;
  logic        new_event_missed;
  logic        new_event_partial;
  logic        new_event_accepted;
  logic [31:0] new_accepted_timing;
  logic [31:0] new_accepted_freq;
  logic [2:0]  new_accepted_ssb;
  logic        new_fe_re_ready;
  logic        new_fe_corr_valid;
  logic [31:0] new_fe_corr_timing;
  logic [31:0] new_fe_corr_freq;
  logic [2:0]  new_fe_corr_ssb;

  pgd_ssb_engine u_new (
    .clk               (clk),
    .rst               (rst),
    .rst_both          (rst_both),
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
    .status_valid      (new_status_valid),
    .status_last_index (new_status_last_index),
    .status_last_missed(new_status_last_missed),
    .status_metric     (new_status_metric),
    .event_update      (new_event_update),
    .event_missed      (new_event_missed),
    .event_partial     (new_event_partial),
    .event_accepted    (new_event_accepted),
    .accepted_timing   (new_accepted_timing),
    .accepted_freq     (new_accepted_freq),
    .accepted_ssb      (new_accepted_ssb),
    .fe_re_valid       (fe_re_valid),
    .fe_re_ready       (new_fe_re_ready),
    .fe_re_first       (fe_re_first),
    .fe_re_data        (fe_re_data),
    .fe_corr_valid     (new_fe_corr_valid),
    .fe_corr_ready     (fe_corr_ready),
    .fe_corr_timing    (new_fe_corr_timing),
    .fe_corr_freq      (new_fe_corr_freq),
    .fe_corr_ssb       (new_fe_corr_ssb)
  );

`define COMPARE(name) \
  void'(gating_check::compare(`"name`", cycle, $bits(ref_``name), 128'(ref_``name), 128'(new_``name)))

`define FIRST_WAITS(side) ((side.pin_valid & side.pin_first) | (side.skid_valid & side.skid_first))

  // Cases: configuration of each case and the beats of each SSB
  logic [63:0] vectors [WORDS];
  int          case_count = 0;
  int          ssb_count = 0;
  logic [31:0] case_config [MAX_CASES][9];
  int          ssb_case [MAX_SSBS];
  int          ssb_first_word [MAX_SSBS];

  initial begin
    string path;
    int    pointer;
    int    case_ssbs;
    int    case_writes;
    logic [63:0] word;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);

    pointer = 0;
    while (vectors[pointer] != 64'hffff_ffff_ffff_ffff) begin
      word = vectors[pointer];
      if (word[63:48] != 16'h55b0 || case_count == MAX_CASES) begin
        $fatal(1, "bad case header %h at word %0d", word, pointer);
      end
      case_ssbs = int'(word[31:16]);
      case_writes = int'(word[15:0]);
      pointer++;
      case_config[case_count] = '{32'd0, 32'd0, 32'd0, 32'h0080_0000, 32'd1096, 32'h0001_0703,
                                  32'h0001_0703, 32'hfeae_f52d, 32'd16};
      for (int i = 0; i < case_writes; i++) begin
        word = vectors[pointer];
        pointer++;
        if (word[63:32] < 32'h040 || word[63:32] > 32'h060 || word[33:32] != 2'd0) begin
          $fatal(1, "case write to unknown address %h", word[63:32]);
        end
        case_config[case_count][(word[63:32] - 32'h040) >> 2] = word[31:0];
      end
      for (int s = 0; s < case_ssbs; s++) begin
        word = vectors[pointer];
        if (word[63:48] != 16'h5eb0 || ssb_count == MAX_SSBS) begin
          $fatal(1, "bad SSB header %h at word %0d", word, pointer);
        end
        ssb_case[ssb_count] = case_count;
        ssb_first_word[ssb_count] = pointer + 1;
        ssb_count++;
        pointer += 481 + (word[0] ? 2 : 0);
      end
      case_count++;
    end
    if (ssb_count == 0) begin
      $fatal(1, "no SSBs in %s", path);
    end
  end

  // Run length and counts
  longint cycle = 0;
  longint cycles = 200000;
  bit     self_check;
  string  scope;
  int     resets = 0;
  int     configurations = 0;
  int     ssbs = 0;
  int     records = 0;
  int     records_held = 0;
  int     records_in_ssb = 0;
  int     estimates = 0;
  int     partials = 0;
  string  trace [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken <= fe_re_valid & ref_fe_re_ready;
  end

  // Front end state
  int ssb_next = 0;
  int ssb_now = 0;
  int serving_case = -1;
  int beats_left = 0;
  int beat_index = 0;
  int ssb_mode = 0;
  int gap_percent = 0;
  int idle_wait = 0;
  int ready_percent = 100;
  int reset_left = 60;
  int both_left = 30;
  int restore_wait = -1;
  bit config_due = 1'b0;
  bit record_held = 1'b0;

  function automatic int pick_idle();
    int draw = $urandom_range(99);
    if (draw < 40) begin
      return 0;
    end else if (draw < 70) begin
      return $urandom_range(100, 1);
    end
    return $urandom_range(4000, 100);
  endfunction

  // Whole SSBs of the cases in their order mostly, some cut short, repeated, or with random REs
  task automatic start_ssb();
    int draw = $urandom_range(99);
    int gaps [5] = '{0, 0, 2, 10, 30};
    beat_index = 0;
    beats_left = 480;
    ssb_mode = 0;
    if (draw < 80) begin
      ssb_now = ssb_next;
      ssb_next = (ssb_next + 1) % ssb_count;
    end else if (draw < 88) begin
      ssb_now = ssb_next;
      ssb_next = (ssb_next + 1) % ssb_count;
      beats_left = $urandom_range(479, 1);
    end else if (draw < 95) begin
      ssb_now = $urandom_range(ssb_count - 1);
    end else begin
      ssb_mode = 1;
    end
    if (ssb_mode == 0 && ssb_case[ssb_now] != serving_case) begin
      serving_case = ssb_case[ssb_now];
      config_due = 1'b1;
    end
    gap_percent = gaps[$urandom_range(4)];
    idle_wait = pick_idle();
    ssbs++;
  endtask

  task automatic case_configuration();
    cfg_enable = case_config[serving_case][0][0];
    cfg_n_id = case_config[serving_case][1][9:0];
    cfg_serving = case_config[serving_case][2][2:0];
    cfg_threshold = case_config[serving_case][3];
    cfg_spacing = case_config[serving_case][4][11:0];
    cfg_loop_timing = case_config[serving_case][5];
    cfg_loop_freq = case_config[serving_case][6];
    cfg_loop_coupling = case_config[serving_case][7];
    cfg_stale = case_config[serving_case][8][7:0];
  endtask

  task automatic random_configuration();
    cfg_enable = $urandom_range(3) != 0;
    cfg_n_id = 10'($urandom);
    cfg_serving = 3'($urandom);
    cfg_threshold = $urandom >> $urandom_range(31);
    cfg_spacing = 12'($urandom);
    cfg_loop_timing = $urandom;
    cfg_loop_freq = $urandom;
    cfg_loop_coupling = $urandom;
    cfg_stale = 8'($urandom);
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
    $display("cycles %0d, resets %0d, configurations %0d, SSBs started %0d, estimates %0d, records accepted %0d (%0d held for a first beat, %0d inside an SSB), partial events %0d",
             cycle, resets, configurations, ssbs, estimates, records, records_held, records_in_ssb, partials);
    $display("mismatches %0d", gating_check::mismatches);
    if (gating_check::mismatches == 0 && gates == 0 && records_in_ssb != 0) begin
      $display("GATING PASS pgd_ssb_engine");
      $finish;
    end else begin
      if (records == 0) begin
        $display("no record was accepted at the correction port");
      end else if (records_in_ssb == 0) begin
        $display("no record was accepted while an SSB was received");
      end
      $display("GATING FAIL pgd_ssb_engine");
      $fatal(1, "lockstep of pgd_ssb_engine failed");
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
    `COMPARE(status_valid);
    `COMPARE(status_last_index);
    `COMPARE(status_last_missed);
    `COMPARE(status_metric);
    `COMPARE(event_update);
    `COMPARE(event_missed);
    `COMPARE(event_partial);
    `COMPARE(event_accepted);
    `COMPARE(accepted_timing);
    `COMPARE(accepted_freq);
    `COMPARE(accepted_ssb);
    `COMPARE(fe_re_ready);
    `COMPARE(fe_corr_valid);
    if (ref_fe_corr_valid | new_fe_corr_valid) begin
      `COMPARE(fe_corr_timing);
      `COMPARE(fe_corr_freq);
      `COMPARE(fe_corr_ssb);
    end
    if (known == 0 && gating_check::mismatches != 0) begin
      $display("inputs of the cycles up to the first mismatch:");
      show_trace();
    end

    // Activity
    if (!rst && ref_event_accepted) begin
      records++;
      records_held += int'(record_held);
      records_in_ssb += int'(u_ref.u_input.allocated && u_new.u_input.allocated);
    end
    if (ref_event_accepted || !(ref_fe_corr_valid || new_fe_corr_valid)) begin
      record_held = 1'b0;
    end
    if (!rst) begin
      estimates += int'(ref_event_update | ref_event_missed);
      partials += int'(ref_event_partial);
    end

    if (cycle >= cycles) begin
      finish_run();
    end

    // Resets, rst_both only inside rst as the register file's synchronisers give it
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
      rst_both = both_left > 0;
      if (both_left > 0) begin
        both_left--;
      end
    end else begin
      rst = 1'b0;
      rst_both = 1'b0;
      if ($urandom_range(40000) == 0) begin
        reset_left = $urandom_range(60, 5);
        both_left = ($urandom_range(1) == 0) ? $urandom_range(reset_left) : 0;
        resets++;
      end
    end

    // The restore comes with a configuration some time after each reset
    cfg_valid = 1'b0;
    restore_valid = 1'b0;
    if (rst) begin
      restore_wait = $urandom_range(100, 5);
      config_due = 1'b0;
    end else if (restore_wait > 0) begin
      restore_wait--;
    end else if (restore_wait == 0) begin
      restore_valid = 1'b1;
      config_due = serving_case >= 0;
      restore_wait = -1;
    end else if ($urandom_range(20000) == 0) begin
      restore_valid = 1'b1;
    end
    if (!rst && config_due) begin
      cfg_valid = 1'b1;
      case_configuration();
      config_due = 1'b0;
    end else if (!rst && $urandom_range(15000) == 0) begin
      cfg_valid = 1'b1;
      if ($urandom_range(1) == 0 && serving_case >= 0) begin
        case_configuration();
      end else begin
        random_configuration();
      end
    end
    if (cfg_valid) begin
      configurations++;
    end

    // Correction port
    if ($urandom_range(499) == 0) begin
      int percents [5] = '{100, 100, 90, 50, 10};
      ready_percent = percents[$urandom_range(4)];
    end
    fe_corr_ready = $urandom_range(99) < ready_percent;

    // RE beats, each held until it is taken
    if (!fe_re_valid || beat_taken) begin
      fe_re_valid = 1'b0;
      if (beats_left == 0) begin
        if (idle_wait > 0) begin
          idle_wait--;
        end else begin
          start_ssb();
        end
      end
      if (beats_left > 0 && $urandom_range(99) >= gap_percent) begin
        fe_re_valid = 1'b1;
        if (ssb_mode == 0) begin
          fe_re_first = vectors[ssb_first_word[ssb_now] + beat_index][48];
          fe_re_data = vectors[ssb_first_word[ssb_now] + beat_index][47:0];
        end else begin
          fe_re_first = beat_index == 0;
          fe_re_data = 48'({$urandom, $urandom});
        end
        beat_index++;
        beats_left--;
      end
    end

    // A record accepted on an edge reaches the SSB input's accepted words from the next edge on.
    // Release 1.2 fills word 240 when the writer takes the first beat and the gated side at the
    // beat's handshake, so an acceptance on the handshake edge or while the beat waits for the
    // writer would split them. Ready stays low for a first beat that is handshaken on the coming
    // edge or sits in a pin or skid register of either side, and the record waits.
    if (fe_corr_ready && (`FIRST_WAITS(u_new.u_input) || `FIRST_WAITS(u_ref.u_input)
                          || (fe_re_valid && fe_re_first && (ref_fe_re_ready || new_fe_re_ready)))) begin
      fe_corr_ready = 1'b0;
      record_held |= ref_fe_corr_valid | new_fe_corr_valid;
    end

    trace[(cycle + 1) % 8] = $sformatf(
        "cycle %0d: rst %b rst_both %b restore_valid %b cfg_valid %b fe_re_valid %b fe_re_first %b fe_corr_ready %b (SSB %0d, %0d beats presented)",
        cycle + 1, rst, rst_both, restore_valid, cfg_valid, fe_re_valid, fe_re_first, fe_corr_ready,
        ssb_mode == 0 ? ssb_now : -1, beat_index);
  end

endmodule
