// One side of the SSB lockstep bench: the engine, a front end that runs the shared script on its
// own timing, the transaction monitor and the cycle rules
module lockstep_ssb_side #(
  parameter int SIDE = 0
) (
  input logic   clk,
  input longint cycle
);

  import lockstep_ssb::*;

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
  logic        fe_re_ready;
  logic        fe_corr_valid;
  logic [31:0] fe_corr_timing;
  logic [31:0] fe_corr_freq;
  logic [2:0]  fe_corr_ssb;

`define LOCKSTEP_ENGINE_PORTS \
    .clk               (clk), \
    .rst               (rst), \
    .rst_both          (rst_both), \
    .scan_en           (1'b0), \
    .cfg_valid         (cfg_valid), \
    .cfg_enable        (cfg_enable), \
    .cfg_n_id          (cfg_n_id), \
    .cfg_serving       (cfg_serving), \
    .cfg_threshold     (cfg_threshold), \
    .cfg_spacing       (cfg_spacing), \
    .cfg_loop_timing   (cfg_loop_timing), \
    .cfg_loop_freq     (cfg_loop_freq), \
    .cfg_loop_coupling (cfg_loop_coupling), \
    .cfg_stale         (cfg_stale), \
    .restore_valid     (restore_valid), \
    .status_valid      (status_valid), \
    .status_last_index (status_last_index), \
    .status_last_missed(status_last_missed), \
    .status_metric     (status_metric), \
    .event_update      (event_update), \
    .event_missed      (event_missed), \
    .event_partial     (event_partial), \
    .event_accepted    (event_accepted), \
    .accepted_timing   (accepted_timing), \
    .accepted_freq     (accepted_freq), \
    .accepted_ssb      (accepted_ssb), \
    .fe_re_valid       (fe_re_valid), \
    .fe_re_ready       (fe_re_ready), \
    .fe_re_first       (fe_re_first), \
    .fe_re_data        (fe_re_data), \
    .fe_corr_valid     (fe_corr_valid), \
    .fe_corr_ready     (fe_corr_ready), \
    .fe_corr_timing    (fe_corr_timing), \
    .fe_corr_freq      (fe_corr_freq), \
    .fe_corr_ssb       (fe_corr_ssb)

  if (SIDE == REFERENCE) begin : g_engine
    ref_pgd_ssb_engine u_engine (`LOCKSTEP_ENGINE_PORTS);
  end else begin : g_engine
    pgd_ssb_engine u_engine (`LOCKSTEP_ENGINE_PORTS);
  end

  // Probes inside the engine. The record words that the estimator hands to the port give the
  // due records even where a replacement leaves the port words unchanged, and the buffer
  // halves give the one legal reason for fe_re_ready to fall outside a reset.
  logic        record_load;
  logic        record_withdraw;
  logic [31:0] record_timing;
  logic [31:0] record_freq;
  logic [2:0]  record_ssb;
  logic [1:0]  half_full;

  assign record_load = g_engine.u_engine.record_load;
  assign record_withdraw = g_engine.u_engine.record_withdraw;
  assign record_timing = g_engine.u_engine.record_timing;
  assign record_freq = g_engine.u_engine.record_freq;
  assign record_ssb = g_engine.u_engine.record_ssb;
  assign half_full = g_engine.u_engine.half_full;

  // Monitor and rules, sampled at the rising edge: every value is the one of the cycle that ends
  longint last_activity = 0;
  bit     started = 1'b0;
  bit     restore_seen = 1'b0;
  bit     legal_low [2] = '{1'b1, 1'b1};
  bit     reset_seen [3] = '{1'b0, 1'b0, 1'b0};
  bit     model_valid = 1'b0;
  logic [66:0] model_record = '0;
  bit     model_accepted = 1'b0;
  int     waited = 0;
  int     due_count = 0;
  int     partial_count = 0;
  int     legal_stall_cycles = 0;
  longint last_beat_cycle = 0;
  bit     latency_armed = 1'b0;
  logic [7:0]  last_valid_flags = '0;
  logic [35:0] last_status = '0;
  logic [66:0] last_accepted = '0;
  logic [66:0] last_delivered = '0;
  bit     report_due = 1'b0;
  bit     accepted_due = 1'b0;

  function automatic void rule(string text);
    fail($sformatf("rule, %s side, cycle %0d: %s", side_name(SIDE), cycle, text));
  endfunction

  task automatic check_cycle();
    bit legal_now;
    bit handshake;
    int latency;
    logic [66:0] port_record;

    handshake = fe_corr_valid & fe_corr_ready;
    port_record = {fe_corr_ssb, fe_corr_timing, fe_corr_freq};
    legal_now = rst | !restore_seen | (half_full == 2'b11);

    // fe_re_ready falls only for a full buffer, a reset or the restore, and comes from a flop
    if (!fe_re_ready && !(legal_now | legal_low[0] | legal_low[1])) begin
      rule($sformatf("fe_re_ready low with half_full %b, restored %b, no reset", half_full, restore_seen));
    end
    if (fe_re_ready && reset_seen[0] && reset_seen[1] && reset_seen[2]) begin
      rule("fe_re_ready high three cycles into a reset");
    end
    if (fe_corr_valid && reset_seen[0] && reset_seen[1]) begin
      rule("fe_corr_valid high two cycles into a reset");
    end
    if (fe_re_valid && !fe_re_ready) begin
      if (legal_now | legal_low[0] | legal_low[1]) begin
        legal_stall_cycles++;
        activity_stall_cycles[SIDE]++;
      end
    end
    legal_low[1] = legal_low[0];
    legal_low[0] = legal_now;

    // The port shows the latest due record until it is taken or withdrawn
    if (fe_corr_valid !== model_valid) begin
      rule($sformatf("fe_corr_valid %b where the due records give %b", fe_corr_valid, model_valid));
    end else if (fe_corr_valid && port_record !== model_record) begin
      rule($sformatf("fe_corr ssb %0d timing %h freq %h, latest due record ssb %0d timing %h freq %h",
                     port_record[66:64], port_record[63:32], port_record[31:0], model_record[66:64],
                     model_record[63:32], model_record[31:0]));
    end
    if (event_accepted !== model_accepted) begin
      rule($sformatf("event_accepted %b, record taken in the cycle before %b", event_accepted,
                     model_accepted));
    end
    model_accepted = handshake & !rst;
    if (rst) begin
      model_valid = 1'b0;
    end else if (record_load) begin
      if (model_valid & !handshake) begin
        activity_replaced[SIDE]++;
      end
      model_valid = 1'b1;
      model_record = {record_ssb, record_timing, record_freq};
    end else if (record_withdraw) begin
      if (model_valid & !handshake) begin
        activity_withdrawn[SIDE]++;
      end
      model_valid = 1'b0;
    end else if (handshake) begin
      model_valid = 1'b0;
    end

    // The register side copies the status words and the accepted record in the cycle after the
    // event, so they must have settled by then.
    if (report_due) begin
      push(SIDE, STREAM_REPORT, 128'({status_valid, status_last_index, status_last_missed, status_metric}), cycle);
    end
    report_due = event_update | event_missed;
    if (accepted_due && {accepted_ssb, accepted_timing, accepted_freq} !== last_delivered) begin
      rule($sformatf("accepted ssb %0d timing %h freq %h a cycle after event_accepted, record taken ssb %0d timing %h freq %h",
                     accepted_ssb, accepted_timing, accepted_freq, last_delivered[66:64],
                     last_delivered[63:32], last_delivered[31:0]));
    end
    accepted_due = event_accepted & !rst_both;

    // Transactions
    if (event_update | event_missed) begin
      push(SIDE, STREAM_ESTIMATE, 128'({event_update, status_last_index, status_last_missed, status_metric}), cycle);
      activity_estimates[SIDE]++;
      if (latency_armed) begin
        latency = int'(cycle - last_beat_cycle);
        latency_armed = 1'b0;
        if (latency < latency_min[SIDE]) latency_min[SIDE] = latency;
        if (latency > latency_max[SIDE]) latency_max[SIDE] = latency;
        if (latency + 2 > RECORD_BUDGET) begin
          rule($sformatf("estimate %0d cycles after the last RE beat, over the record budget", latency));
        end
      end
    end
    if (status_valid !== last_valid_flags) begin
      push(SIDE, STREAM_VALID, 128'(status_valid), cycle);
      last_valid_flags = status_valid;
    end
    if ({status_last_index, status_last_missed, status_metric} !== last_status) begin
      push(SIDE, STREAM_STATUS, 128'({status_last_index, status_last_missed, status_metric}), cycle);
      last_status = {status_last_index, status_last_missed, status_metric};
    end
    if (record_load) begin
      push(SIDE, STREAM_DUE, {61'd1, record_ssb, record_timing, record_freq}, cycle);
      due_count++;
      waited = 0;
      activity_records_due[SIDE]++;
    end else if (record_withdraw) begin
      push(SIDE, STREAM_DUE, {61'd2, 67'd0}, cycle);
    end else if (fe_corr_valid) begin
      waited++;
    end
    if (handshake) begin
      last_delivered = port_record;
      push(SIDE, STREAM_DELIVERED, 128'(port_record), cycle);
      activity_delivered[SIDE]++;
    end
    if ({accepted_ssb, accepted_timing, accepted_freq} !== last_accepted) begin
      push(SIDE, STREAM_ACCEPTED, 128'({accepted_ssb, accepted_timing, accepted_freq}), cycle);
      last_accepted = {accepted_ssb, accepted_timing, accepted_freq};
    end
    if (event_partial) begin
      partial_count++;
      activity_partials[SIDE]++;
    end

    // Activity that a quiet point waits out
    if (rst | cfg_valid | restore_valid | (fe_re_valid & fe_re_ready) | event_update | event_missed
        | event_partial | record_load | record_withdraw) begin
      last_activity = cycle;
    end
  endtask

  // Both sides start from random states, so the monitor starts when the first reset ends, from
  // the values that the reset leaves.
  task automatic start_monitor();
    started = 1'b1;
    last_valid_flags = status_valid;
    last_status = {status_last_index, status_last_missed, status_metric};
    last_accepted = {accepted_ssb, accepted_timing, accepted_freq};
    push(SIDE, STREAM_VALID, 128'(last_valid_flags), cycle);
    push(SIDE, STREAM_STATUS, 128'(last_status), cycle);
    push(SIDE, STREAM_ACCEPTED, 128'(last_accepted), cycle);
  endtask

  always @(posedge clk) begin
    if (started) begin
      check_cycle();
    end else if (!rst && reset_seen[0] && reset_seen[1] && reset_seen[2]) begin
      start_monitor();
    end else begin
      last_activity = cycle;
    end
    reset_seen[2] = reset_seen[1];
    reset_seen[1] = reset_seen[0];
    reset_seen[0] = rst;
    if (rst) begin
      restore_seen = 1'b0;
    end else if (restore_valid) begin
      restore_seen = 1'b1;
    end
  end

  // Front end's correction port: each due record waits its patience, or all wait while held
  bit hold = 1'b0;
  bit flush = 1'b0;

  always @(negedge clk) begin
    if (!fe_corr_valid) begin
      fe_corr_ready = 1'($urandom);
    end else begin
      fe_corr_ready = flush | (!hold & (waited >= patience[due_count % 256]));
    end
  end

  // Front end's RE side and configuration, running the script at its own pace
  int unsigned lcg;

  function automatic int unsigned draw();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return lcg >> 8;
  endfunction

  task automatic apply_config(input logic [8:0][31:0] words);
    cfg_enable = words[0][0];
    cfg_n_id = words[1][9:0];
    cfg_serving = words[2][2:0];
    cfg_threshold = words[3];
    cfg_spacing = words[4][11:0];
    cfg_loop_timing = words[5];
    cfg_loop_freq = words[6];
    cfg_loop_coupling = words[7];
    cfg_stale = words[8][7:0];
  endtask

  task automatic run_reset(input op_t op);
    fe_re_valid = 1'b0;
    activity_resets[SIDE]++;
    for (int i = 0; i < op.reset_cycles; i++) begin
      rst = 1'b1;
      rst_both = i < op.both_cycles;
      @(negedge clk);
    end
    rst = 1'b0;
    rst_both = 1'b0;
    repeat (op.restore_wait) @(negedge clk);
    restore_valid = 1'b1;
    cfg_valid = 1'b1;
    apply_config(op.config_words);
    @(negedge clk);
    restore_valid = 1'b0;
    cfg_valid = 1'b0;
  endtask

  task automatic run_ssb(input op_t op);
    longint first_taken = -1;
    int     stalls_at_first = 0;
    lcg = op.seed;
    repeat (op.lead) @(negedge clk);
    activity_ssbs[SIDE]++;
    for (int b = 0; b < op.beats; b++) begin
      bit taken;
      if (b != 0) begin
        while (int'(draw() % 100) < op.gap_percent) begin
          fe_re_valid = 1'b0;
          @(negedge clk);
        end
      end
      fe_re_valid = 1'b1;
      if (op.source >= 0) begin
        logic [63:0] word = vectors[ssb_first_word[op.source] + b];
        fe_re_first = word[48];
        fe_re_data = word[47:0];
      end else begin
        fe_re_first = (op.source == SOURCE_RANDOM) && (b == 0);
        fe_re_data = {16'(draw()), 16'(draw()), 16'(draw())};
      end
      do begin
        taken = fe_re_ready;
        @(negedge clk);
      end while (!taken);
      if (b == 0) begin
        first_taken = cycle;
        stalls_at_first = legal_stall_cycles;
      end
      if (b + 1 == op.config_at) begin
        fe_re_valid = 1'b0;
        cfg_valid = 1'b1;
        apply_config(op.config_words);
        @(negedge clk);
        cfg_valid = 1'b0;
      end
      if (b + 1 == op.reset_at) begin
        run_reset(op);
        return;
      end
    end
    fe_re_valid = 1'b0;
    last_beat_cycle = cycle;
    latency_armed = op.measure;
    if (op.full_rate) begin
      push(SIDE, STREAM_RATE, 128'(cycle - first_taken - longint'(legal_stall_cycles - stalls_at_first)), cycle);
      activity_full_rate[SIDE]++;
    end
    if (op.reset_after >= 0) begin
      repeat (op.reset_after) @(negedge clk);
      latency_armed = 1'b0;
      run_reset(op);
    end
  endtask

  task automatic run_quiet();
    longint start = cycle;
    while (cycle - last_activity < QUIET_CYCLES) begin
      if (cycle - start > QUIET_LIMIT) begin
        rule("no quiet point within the limit");
        return;
      end
      @(negedge clk);
    end
    flush = 1'b1;
    while (fe_corr_valid) begin
      @(negedge clk);
    end
    flush = 1'b0;
    hold = 1'b0;
    latency_armed = 1'b0;
    @(negedge clk);
    push(SIDE, STREAM_PARTIAL, 128'(partial_count), cycle);
    partial_count = 0;
  endtask

  initial begin
    op_t op;
    wait (script_ready);
    @(negedge clk);
    foreach (script[i]) begin
      op = script[i];
      case (op.kind)
        OP_SSB: run_ssb(op);
        OP_CONFIG: begin
          cfg_valid = 1'b1;
          apply_config(op.config_words);
          @(negedge clk);
          cfg_valid = 1'b0;
        end
        OP_QUIET: run_quiet();
        OP_RESET: run_reset(op);
        OP_HOLD: hold = op.hold;
        OP_IDLE: repeat (op.idle) @(negedge clk);
        default: ;
      endcase
      if (failed) begin
        break;
      end
    end
    side_done[SIDE] = 1'b1;
  end

endmodule
