// One side of the pager lockstep bench: its pager, its own drivers and its rule checks.
// Each side runs the same job plans in its own time. Inputs change at the falling edge, and
// a handshake of the rising edge before is judged from the values around that edge.
module lockstep_pager_side #(
  parameter int SIDE = lockstep_pager::TESTED
) (
  input  logic clk,
  output bit   finished
);

  import lockstep_pager::*;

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

  logic        job_busy;
  logic        job_done;
  logic [3:0]  job_iterations;
  logic        job_crc_ok;
  logic        job_parity_ok;
  logic [3:0]  job_reject;
  logic [1:0]  job_llr_code;
  logic [15:0] job_iteration_cycles;
  logic        llr_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic [7:0]  dec_keep;
  logic        dec_last;
  logic        dec_crc_ok;

  if (SIDE == REFERENCE) begin : g_pager
    ref_pgd_pager u_pager (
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
  end else begin : g_pager
    pgd_pager u_pager (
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
  end

  typedef enum int {
    RESETTING,
    IDLE,
    RUNNING,
    ALL_DONE
  } state_t;

  localparam int STATUS_FIELDS = 6;
  localparam longint STUCK_CYCLES = 200000;

  state_t      state = RESETTING;
  longint      cycle = 0;
  int          reset_left = 20;
  int          job = -1;
  job_plan     plan;
  int          start_wait = 0;
  longint      start_cycle = -1;
  int          idle_reset_wait = -1;
  bit          started = 1'b0;
  bit          job_ended = 1'b0;
  longint      last_progress = 0;
  int unsigned noise = 1;

  // LLR source and the frame rule
  int          beat_index = 0;
  int          gap_left = 0;
  int          frame_wait = 0;
  bit          waiting = 1'b0;
  bit          frame_open = 1'b0;
  longint      frame_end = -1;
  longint      llr_first_cycle = -1;
  longint      llr_last_cycle = -1;

  // Output sink
  int          out_beat = 0;
  int          stall_left = 0;
  longint      dec_first_cycle = -1;
  longint      dec_last_cycle = -1;

  // Values around the last rising edge
  logic        ready_before = 1'b0;
  logic        valid_before = 1'b0;
  logic        busy_before = 1'b0;
  logic [73:0] beat_before = '0;
  logic [29:0] status_before = '0;
  int          changes [STATUS_FIELDS];

  // Counts for the summary
  int resets [5] = '{0, 0, 0, 0, 0};
  int extra_starts = 0;
  int stalled_beats = 0;

  function automatic logic [29:0] status_word();
    return {job_reject, job_llr_code, job_iterations, job_crc_ok, job_parity_ok, job_iteration_cycles};
  endfunction

  function automatic string field_name(int field);
    string names [STATUS_FIELDS] = '{"job_iteration_cycles", "job_parity_ok", "job_crc_ok", "job_iterations",
                                     "job_llr_code", "job_reject"};
    return names[field];
  endfunction

  function automatic logic [29:0] field_mask(int field);
    case (field)
      0: return 30'h0000_ffff;
      1: return 30'h0001_0000;
      2: return 30'h0002_0000;
      3: return 30'h003c_0000;
      4: return 30'h00c0_0000;
      default: return 30'h3f00_0000;
    endcase
  endfunction

  function automatic void rule(bit holds, string message);
    if (!holds) begin
      fail($sformatf("%s, job %0d (%s): %s", side_name[SIDE], job, (plan == null) ? "before the first job" : plan.origin,
                     message));
    end
  endfunction

  // Fields that no start takes, which must not matter
  function automatic void drive_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    {job_tbs, job_crc16, job_zc, job_ils, job_rv, job_qm, job_max_iter} = 30'(noise);
    job_e = 16'(noise >> 7);
  endfunction

  function automatic void end_job(bit cut);
    job_end_t done;
    done.job = job;
    done.cut = cut;
    {done.reject, done.llr_code, done.iterations, done.crc_ok, done.parity_ok, done.iteration_cycles} =
        status_word();
    done.llr_beats = beat_index;
    done.dec_beats = out_beat;
    done.full_rate = plan.full_rate && !cut;
    done.llr_span = llr_last_cycle - llr_first_cycle;
    done.dec_span = dec_last_cycle - dec_first_cycle;
    done.cycle = cycle;
    job_ended = 1'b1;
    add_end(SIDE, done);
  endfunction

  function automatic void begin_reset(reset_kind_t kind);
    if (started && !job_ended) begin
      end_job(1'b1);
    end
    resets[kind]++;
    rst = 1'b1;
    reset_left = plan.reset_length;
    state = RESETTING;
    waiting = 1'b0;
    llr_valid = 1'b0;
    dec_ready = 1'b0;
    job_start = 1'b0;
    idle_reset_wait = -1;
  endfunction

  function automatic void start_job();
    job++;
    plan = plans[job];
    {job_tbs, job_crc16, job_zc, job_ils, job_rv, job_qm, job_max_iter, job_e} =
        {plan.tbs, plan.crc16, plan.zc, plan.ils, plan.rv, plan.qm, plan.max_iter, plan.e};
    job_start = 1'b1;
    start_cycle = cycle;
    noise = plan.noise_seed;
    started = 1'b1;
    job_ended = 1'b0;
    state = RUNNING;
    waiting = 1'b1;
    frame_open = 1'b0;
    frame_end = -1;
    beat_index = 0;
    gap_left = plan.gaps[0];
    frame_wait = plan.frame_delay;
    out_beat = 0;
    stall_left = plan.stalls[0];
    llr_first_cycle = -1;
    llr_last_cycle = -1;
    dec_first_cycle = -1;
    dec_last_cycle = -1;
    foreach (changes[i]) begin
      changes[i] = 0;
    end
  endfunction

  // Status rules: cleared by the start, busy until the done pulse, each field set at most once
  // during the job and held from job_done until the next start
  function automatic void status_rules(logic [29:0] status);
    if (job_done) begin
      rule(state == RUNNING && !job_ended, "job_done without a running job");
      rule(!job_busy && busy_before, "job_done without job_busy falling in the same cycle");
    end
    if (state == RUNNING && cycle == start_cycle + 1) begin
      rule(job_busy && status == '0, $sformatf("status %h and job_busy %b in the cycle after job_start", status,
                                               job_busy));
    end else if (state == RUNNING) begin
      rule(job_busy || job_done, "job_busy fell without job_done");
      for (int field = 0; field < STATUS_FIELDS; field++) begin
        if (((status ^ status_before) & field_mask(field)) != '0) begin
          changes[field]++;
          rule(changes[field] == 1, $sformatf("%s changed a second time during the job", field_name(field)));
        end
      end
    end else if (state == IDLE || state == ALL_DONE) begin
      rule(!job_busy, "job_busy high without a job");
      rule(status === status_before, $sformatf("status changed from %h to %h between jobs", status_before,
                                               status));
    end
  endfunction

  always @(negedge clk) begin
    bit          reset_applied;
    bit          llr_took;
    bit          dec_took;
    bit          took_last;
    logic [29:0] status;

    cycle++;
    now = cycle;
    reset_applied = rst;
    llr_took = llr_valid & ready_before;
    dec_took = valid_before & dec_ready;
    took_last = dec_took & beat_before[1];
    status = status_word();

    // Outputs in reset, and the output beat held while dec_ready was low
    if (reset_applied) begin
      rule(!llr_ready && !dec_valid && !job_busy && !job_done,
           "llr_ready, dec_valid, job_busy or job_done high in reset");
    end else if (valid_before && !dec_ready) begin
      rule(dec_valid && {dec_data, dec_keep, dec_last, dec_crc_ok} === beat_before,
           $sformatf("output beat not held while dec_ready was low: %h, then valid %b and %h", beat_before,
                     dec_valid, {dec_data, dec_keep, dec_last, dec_crc_ok}));
    end

    // LLR beat taken at the rising edge
    if (llr_took) begin
      if (llr_first_cycle < 0) begin
        llr_first_cycle = cycle;
      end
      llr_last_cycle = cycle;
      frame_open |= llr_first;
      if (frame_open && llr_last) begin
        waiting = 1'b0;
        frame_end = cycle;
      end
      beat_index++;
      if (beat_index < plan.beats.size()) begin
        gap_left = plan.gaps[beat_index];
      end
      llr_valid = 1'b0;
      last_progress = cycle;
    end
    if (!reset_applied) begin
      rule(!llr_ready || waiting, "llr_ready high while no job waits for LLRs");
    end

    // Output beat taken at the rising edge
    if (dec_took) begin
      beat_t beat;
      {beat.data, beat.keep, beat.last, beat.crc_ok} = beat_before;
      beat.job = job;
      beat.beat = out_beat;
      beat.cycle = cycle;
      add_beat(SIDE, beat);
      if (dec_first_cycle < 0) begin
        dec_first_cycle = cycle;
      end
      dec_last_cycle = cycle;
      stalled_beats += int'(plan.stalls[out_beat % MAX_OUTPUT_BEATS] != 0);
      out_beat++;
      stall_left = plan.stalls[out_beat % MAX_OUTPUT_BEATS];
      last_progress = cycle;
    end

    if (!reset_applied) begin
      status_rules(status);
    end

    if (job_done && !reset_applied) begin
      end_job(1'b0);
      state = IDLE;
      start_wait = (job + 1 < plans.size()) ? plans[job + 1].start_delay : 0;
      idle_reset_wait = (plan.reset_kind == RESET_IDLE) ? plan.reset_at : -1;
      last_progress = cycle;
    end

    if (state == RUNNING && cycle - last_progress > STUCK_CYCLES) begin
      fail($sformatf("%s, job %0d: no LLR beat, output beat or job end for %0d cycles", side_name[SIDE], job,
                     STUCK_CYCLES));
    end

    ready_before = llr_ready;
    valid_before = dec_valid;
    busy_before = job_busy;
    beat_before = {dec_data, dec_keep, dec_last, dec_crc_ok};
    status_before = status;

    // Inputs for the next rising edge
    job_start = 1'b0;
    drive_noise();

    case (state)
      RESETTING: begin
        if (reset_left > 0) begin
          reset_left--;
        end
        if (reset_left == 0) begin
          rst = 1'b0;
          state = IDLE;
          start_wait = (job + 1 < plans.size()) ? plans[job + 1].start_delay : 0;
        end
      end
      IDLE: begin
        if (idle_reset_wait == 0) begin
          begin_reset(RESET_IDLE);
        end else if (idle_reset_wait > 0) begin
          idle_reset_wait--;
        end else if (job + 1 >= plans.size()) begin
          state = ALL_DONE;
        end else if (start_wait > 0) begin
          start_wait--;
        end else begin
          start_job();
        end
      end
      RUNNING: begin
        // Resets and extra starts only at points that both sides reach after the same
        // transactions
        if (plan.reset_kind == RESET_LLR && llr_took && beat_index == plan.reset_at) begin
          begin_reset(RESET_LLR);
        end else if (plan.reset_kind == RESET_DECODE && frame_end >= 0 && cycle == frame_end + plan.reset_at
                     && !job_ended) begin
          begin_reset(RESET_DECODE);
        end else if (plan.reset_kind == RESET_OUTPUT && dec_took && out_beat == plan.reset_at && !took_last) begin
          begin_reset(RESET_OUTPUT);
        end else if ((plan.extra_kind == EXTRA_CHECK && cycle == start_cycle + plan.extra_at)
                     || (plan.extra_kind == EXTRA_LLR && llr_took && beat_index == plan.extra_at)) begin
          {job_tbs, job_crc16, job_zc, job_ils, job_rv, job_qm, job_max_iter, job_e} = plan.extra_fields;
          job_start = 1'b1;
          extra_starts++;
        end
      end
      default: begin
      end
    endcase

    // LLR beats, each held until taken
    if (state == RUNNING && !llr_valid) begin
      if (frame_wait > 0) begin
        frame_wait--;
      end else if (beat_index < plan.beats.size()) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          llr_valid = 1'b1;
          {llr_first, llr_last, llr_data} = plan.beats[beat_index];
        end
      end
    end

    // Output back-pressure: each beat waits its stall cycles with dec_valid high
    if (state == RUNNING) begin
      if (dec_valid && stall_left > 0) begin
        stall_left--;
        dec_ready = 1'b0;
      end else begin
        dec_ready = stall_left == 0;
      end
    end else if (state != RESETTING) begin
      dec_ready = 1'b1;
    end

    finished = state == ALL_DONE;
  end

endmodule
