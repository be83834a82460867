// Transaction-level lockstep of pgd_ssb_engine against release 3.0 (ref_pgd_ssb_engine)
module tb_lockstep_ssb;

  import lockstep_ssb::*;

  logic   clk = 1'b0;
  longint cycle = 0;

  always #0.4 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  lockstep_ssb_side #(.SIDE(REFERENCE)) u_ref (.clk(clk), .cycle(cycle));
  lockstep_ssb_side #(.SIDE(UNDER_TEST)) u_new (.clk(clk), .cycle(cycle));

  // Cases of the model: configuration writes and SSBs
  localparam int MAX_CASES = 64;
  logic [8:0][31:0] case_config [MAX_CASES];
  int               case_count = 0;

  function automatic logic [8:0][31:0] default_config();
    logic [8:0][31:0] words;
    words[0] = 32'd0;
    words[1] = 32'd0;
    words[2] = 32'd0;
    words[3] = 32'h0080_0000;
    words[4] = 32'd1096;
    words[5] = 32'h0001_0703;
    words[6] = 32'h0001_0703;
    words[7] = 32'hfeae_f52d;
    words[8] = 32'd16;
    return words;
  endfunction

  task automatic read_cases(input string path);
    int          pointer;
    int          case_ssbs;
    int          case_writes;
    logic [63:0] word;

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
      case_config[case_count] = default_config();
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
  endtask

  // Script generation
  int               next_ssb = 0;
  int               active_case = -1;
  logic [8:0][31:0] current_config;
  int               gap_choices [5] = '{0, 0, 2, 10, 30};

  function automatic op_t make(input op_kind_t kind);
    op_t op;
    op.kind = kind;
    op.source = 0;
    op.beats = 480;
    op.gap_percent = 0;
    op.seed = $urandom;
    op.lead = 0;
    op.reset_at = -1;
    op.reset_after = -1;
    op.reset_cycles = 0;
    op.both_cycles = 0;
    op.restore_wait = 0;
    op.hold = 1'b0;
    op.measure = 1'b0;
    op.full_rate = 1'b0;
    op.idle = 0;
    op.config_at = -1;
    op.config_words = current_config;
    return op;
  endfunction

  function automatic void add_config(input logic [8:0][31:0] words);
    op_t op;
    current_config = words;
    op = make(OP_CONFIG);
    script.push_back(op);
  endfunction

  // Between SSBs or inside the last one. Inside, the configuration follows the eighth beat or a
  // later one, because a first beat that waits for a buffer half is taken by the writer only
  // when the half is released, and a configuration before that applies to this SSB.
  function automatic void add_config_in_stream(input logic [8:0][31:0] words);
    if (script.size() != 0 && script[$].kind == OP_SSB && script[$].source != SOURCE_NO_FIRST
        && script[$].beats > 9 && $urandom_range(1) == 0) begin
      script[$].config_at = $urandom_range(script[$].beats - 1, 8);
      script[$].config_words = words;
      current_config = words;
    end else begin
      add_config(words);
    end
  endfunction

  function automatic void add_simple(input op_kind_t kind, input int value);
    op_t op = make(kind);
    op.hold = value != 0;
    op.idle = value;
    script.push_back(op);
  endfunction

  function automatic int take_ssb();
    int s = next_ssb;
    next_ssb = (next_ssb + 1) % ssb_count;
    return s;
  endfunction

  // A configuration at a quiet point is followed by another, so that its serving record
  // is taken before the next SSB begins.
  function automatic void use_case(input int s, input bit at_quiet);
    if (ssb_case[s] != active_case) begin
      active_case = ssb_case[s];
      if (at_quiet) begin
        add_config(case_config[active_case]);
        add_simple(OP_QUIET, 0);
      end else begin
        add_config_in_stream(case_config[active_case]);
      end
    end
  endfunction

  function automatic op_t ssb_op(input int s);
    op_t op = make(OP_SSB);
    op.source = s;
    op.gap_percent = gap_choices[$urandom_range(4)];
    return op;
  endfunction

  function automatic void set_reset(inout op_t op);
    op.reset_cycles = $urandom_range(60, 5);
    op.both_cycles = ($urandom_range(1) == 0) ? $urandom_range(op.reset_cycles, 1) : 0;
    op.restore_wait = $urandom_range(100, 5);
  endfunction

  function automatic logic [8:0][31:0] random_config();
    logic [8:0][31:0] words;
    words[0] = 32'($urandom_range(3) != 0);
    words[1] = 32'($urandom_range(1023));
    words[2] = 32'($urandom_range(7));
    words[3] = $urandom >> $urandom_range(31);
    words[4] = 32'($urandom_range(4095));
    words[5] = $urandom;
    words[6] = $urandom;
    words[7] = $urandom;
    words[8] = 32'($urandom_range(255));
    return words;
  endfunction

  function automatic void generate_script(input int episodes);
    op_t op;
    int  s;
    int  draw;

    for (int i = 0; i < 256; i++) begin
      draw = $urandom_range(99);
      patience[i] = (draw < 40) ? 0 : (draw < 75) ? $urandom_range(5, 1) : $urandom_range(40, 6);
    end

    active_case = ssb_case[0];
    current_config = case_config[active_case];
    op = make(OP_RESET);
    op.reset_cycles = 60;
    op.both_cycles = 30;
    op.restore_wait = 20;
    script.push_back(op);
    add_simple(OP_QUIET, 0);

    for (int e = 0; e < episodes; e++) begin
      draw = $urandom_range(99);
      if (draw < 35) begin
        // One SSB, whole, cut short or of random REs, now and then cut by a reset
        s = take_ssb();
        use_case(s, 1'b1);
        add_simple(OP_HOLD, 0);
        op = ssb_op(s);
        op.lead = $urandom_range(50);
        draw = $urandom_range(99);
        if (draw < 8) begin
          op.beats = $urandom_range(479, 1);
        end else if (draw < 13) begin
          op.source = SOURCE_RANDOM;
        end else begin
          op.measure = 1'b1;
        end
        draw = $urandom_range(99);
        if (draw < 6 && op.beats > 1) begin
          op.reset_at = $urandom_range(op.beats - 1, 1);
          set_reset(op);
        end else if (draw < 12) begin
          op.reset_after = $urandom_range(250);
          set_reset(op);
        end
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end else if (draw < 60) begin
        // Two SSBs, the second begun before the first can give a record
        add_simple(OP_HOLD, 0);
        s = take_ssb();
        use_case(s, 1'b1);
        op = ssb_op(s);
        op.lead = $urandom_range(50);
        if ($urandom_range(99) < 15) begin
          op.beats = $urandom_range(479, 1);
        end
        script.push_back(op);
        s = take_ssb();
        if (ssb_case[s] != active_case) begin
          use_case(s, 1'b0);
        end else if ($urandom_range(99) < 20) begin
          logic [8:0][31:0] words = current_config;
          words[2] = 32'($urandom_range(7));
          add_config_in_stream(words);
          active_case = -1;
        end
        op = ssb_op(s);
        op.lead = $urandom_range(200);
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end else if (draw < 75) begin
        // Back-to-back SSBs with every record held, which fills both halves
        add_simple(OP_HOLD, 1);
        for (int k = $urandom_range(8, 3); k > 0; k--) begin
          s = take_ssb();
          use_case(s, 1'b0);
          op = ssb_op(s);
          op.gap_percent = ($urandom_range(99) < 70) ? 0 : gap_choices[$urandom_range(3, 2)];
          op.full_rate = op.gap_percent == 0;
          script.push_back(op);
        end
        add_simple(OP_QUIET, 0);
      end else if (draw < 83) begin
        // A change of SSB_SERVING while a record waits
        add_simple(OP_HOLD, 1);
        s = take_ssb();
        use_case(s, 1'b1);
        script.push_back(ssb_op(s));
        add_simple(OP_IDLE, QUIET_CYCLES + 100);
        begin
          logic [8:0][31:0] words = current_config;
          words[2] = 32'($urandom_range(7));
          add_config(words);
        end
        active_case = -1;
        add_simple(OP_QUIET, 0);
      end else if (draw < 90) begin
        // A reset while a record waits
        add_simple(OP_HOLD, 1);
        s = take_ssb();
        use_case(s, 1'b1);
        script.push_back(ssb_op(s));
        add_simple(OP_IDLE, QUIET_CYCLES + 100);
        op = make(OP_RESET);
        set_reset(op);
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end else if (draw < 94) begin
        // Random configuration, then one SSB under it
        add_config(random_config());
        active_case = -1;
        add_simple(OP_QUIET, 0);
        add_simple(OP_HOLD, 0);
        op = ssb_op(take_ssb());
        op.lead = $urandom_range(50);
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end else if (draw < 97) begin
        // Beats without a first beat
        op = make(OP_SSB);
        op.source = SOURCE_NO_FIRST;
        op.beats = $urandom_range(600, 1);
        op.gap_percent = gap_choices[$urandom_range(4)];
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end else begin
        // A reset at a quiet point
        op = make(OP_RESET);
        set_reset(op);
        script.push_back(op);
        add_simple(OP_QUIET, 0);
      end
    end
  endfunction

  // Run
  longint max_cycles = 40_000_000;

  task automatic summary();
    string compared = "";
    for (int s = 0; s < int'(STREAM_COUNT); s++) begin
      if (s != 0) begin
        compared = {compared, ", "};
      end
      compared = {compared, $sformatf("%0d", stream_compared[s])};
    end
    $display("entries compared in the %0d streams: %s", int'(STREAM_COUNT), compared);
    $display("activity (release 3.0 / under test): SSBs %0d/%0d, estimates %0d/%0d, records due %0d/%0d, replaced %0d/%0d, withdrawn %0d/%0d, delivered %0d/%0d, resets %0d/%0d, legal stall cycles %0d/%0d, full-rate SSBs %0d/%0d, partial events %0d/%0d",
             activity_ssbs[0], activity_ssbs[1], activity_estimates[0], activity_estimates[1],
             activity_records_due[0], activity_records_due[1], activity_replaced[0], activity_replaced[1],
             activity_withdrawn[0], activity_withdrawn[1], activity_delivered[0], activity_delivered[1],
             activity_resets[0], activity_resets[1], activity_stall_cycles[0], activity_stall_cycles[1],
             activity_full_rate[0], activity_full_rate[1], activity_partials[0], activity_partials[1]);
    $display("last RE beat to estimate, cycles: release 3.0 %0d to %0d, under test %0d to %0d; %0d cycles, %0d script steps",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1], cycle, script.size());
  endtask

  initial begin
    string path;
    int    episodes = 400;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    read_cases(path);
    generate_script(episodes);
    script_ready = 1'b1;
  end

  always @(negedge clk) begin
    compare_streams();
    if (!failed && side_done[0] && side_done[1]) begin
      compare_leftovers();
      if (!failed) begin
        if (activity_delivered[1] == 0 || activity_replaced[1] == 0 || activity_withdrawn[1] == 0
            || activity_stall_cycles[1] == 0 || activity_full_rate[1] == 0 || activity_partials[1] == 0
            || activity_resets[1] == 0 || latency_max[1] == 0) begin
          fail("the run did not reach every case it must cover (see the activity line)");
        end
      end
    end
    if (!failed && cycle >= max_cycles) begin
      fail($sformatf("no end after %0d cycles", cycle));
    end
    if (failed) begin
      summary();
      $display("LOCKSTEP FAIL pgd_ssb_engine: %s", first_failure);
      $fatal(1, "SSB lockstep failed");
    end else if (side_done[0] && side_done[1]) begin
      summary();
      $display("LOCKSTEP PASS pgd_ssb_engine");
      $finish;
    end
  end

endmodule
