// Lockstep bench of pgd_pager under test against release 3.0, compared as transactions
module tb_lockstep_pager;

  import lockstep_pager::*;

  localparam int WORDS = 1 << 18;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;

  always #0.4 clk = !clk;

  bit reference_finished;
  bit tested_finished;

  lockstep_pager_side #(.SIDE(REFERENCE)) u_reference (
    .clk     (clk),
    .finished(reference_finished)
  );

  lockstep_pager_side #(.SIDE(TESTED)) u_tested (
    .clk     (clk),
    .finished(tested_finished)
  );

  // Cases of the model: job fields and LLR frame of each
  logic [63:0] vectors [WORDS];
  int          case_count = 0;
  logic [63:0] case_code [MAX_CASES];
  logic [63:0] case_e [MAX_CASES];
  int          case_first_beat [MAX_CASES];
  int          case_beats [MAX_CASES];

  task automatic read_cases(string path);
    int index = 0;
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    while (vectors[index] != '1) begin
      if (vectors[index][63:48] != 16'hca5e || case_count == MAX_CASES) begin
        $fatal(1, "bad case header %h at word %0d of %s", vectors[index], index, path);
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
  endtask

  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // A frame of the job's own length or of any length, sometimes behind junk beats, with the
  // last beat ending it
  function automatic void random_frame(job_plan plan);
    int draw = pick(0, 99);
    int length;
    int junk = (pick(0, 99) < 30) ? pick(1, 4) : 0;
    if (draw < 80) begin
      length = (int'(plan.e) + 7) / 8 + pick(0, 6) - 3;
    end else begin
      length = pick(1, 1100);
    end
    if (length < 1) begin
      length = 1;
    end
    for (int beat = 0; beat < junk; beat++) begin
      plan.beats.push_back({1'b0, 1'(pick(0, 1)), 48'({$urandom, $urandom})});
    end
    for (int beat = 0; beat < length; beat++) begin
      logic first = (beat == 0) || (pick(0, 199) == 0);
      plan.beats.push_back({first, beat == length - 1, 48'({$urandom, $urandom})});
    end
  endfunction

  function automatic job_plan make_plan();
    job_plan plan = new();
    int draw = pick(0, 99);
    int chosen = pick(0, case_count - 1);
    int gap_mode;
    int frame_beats;
    int first_beat;

    plan.tbs = case_code[chosen][9:0];
    plan.crc16 = case_code[chosen][16];
    plan.zc = case_code[chosen][38:32];
    plan.ils = case_code[chosen][42:40];
    plan.rv = case_code[chosen][45:44];
    plan.qm = case_code[chosen][50:48];
    plan.max_iter = case_code[chosen][59:56];
    plan.e = case_e[chosen][15:0];

    // Fields and frame
    if (draw < 60) begin
      plan.origin = $sformatf("case %0d", chosen);
      for (int beat = 0; beat < case_beats[chosen]; beat++) begin
        plan.beats.push_back(vectors[case_first_beat[chosen] + beat][49:0]);
      end
    end else begin
      if (draw < 70) begin
        plan.origin = $sformatf("case %0d with other LLRs", chosen);
      end else if (draw < 85) begin
        plan.origin = $sformatf("case %0d with a field changed", chosen);
        case (pick(0, 5))
          0: plan.tbs = 10'($urandom);
          1: plan.zc = 7'($urandom);
          2: plan.qm = 3'($urandom);
          3: plan.e = 16'(pick(0, 9000));
          4: plan.max_iter = 4'($urandom);
          default: plan.rv = 2'($urandom);
        endcase
      end else begin
        plan.origin = "random fields";
        {plan.tbs, plan.crc16, plan.zc, plan.ils, plan.rv, plan.qm, plan.max_iter} = 30'($urandom);
        plan.e = 16'(pick(0, 9000));
      end
      random_frame(plan);
    end

    // Flow of both streams
    gap_mode = pick(0, 99);
    plan.full_rate = gap_mode < 20;
    plan.frame_delay = (plan.full_rate || pick(0, 1) == 0) ? 0 : pick(1, 300);
    foreach (plan.beats[beat]) begin
      int gap = 0;
      if (gap_mode >= 40 && gap_mode < 70) begin
        gap = (pick(0, 99) < 20) ? pick(1, 4) : 0;
      end else if (gap_mode >= 70 && gap_mode < 90) begin
        gap = (pick(0, 99) < 60) ? pick(1, 8) : 0;
      end else if (gap_mode >= 90) begin
        gap = (pick(0, 99) < 3) ? pick(20, 300) : 0;
      end
      plan.gaps.push_back(gap);
    end
    foreach (plan.stalls[beat]) begin
      int stall_draw = pick(0, 99);
      if (plan.full_rate || stall_draw < 40) begin
        plan.stalls[beat] = 0;
      end else if (stall_draw < 70) begin
        plan.stalls[beat] = pick(1, 5);
      end else begin
        plan.stalls[beat] = pick(6, 300);
      end
    end
    plan.start_delay = (pick(0, 9) == 0) ? pick(40, 400) : pick(0, 20);

    // A reset where both sides are at the same transaction: after an LLR beat, during the
    // decode of a frame without extra beats, after an output beat that is not the last, or
    // between jobs. A decode reset waits 20 cycles after the frame, so that a rejected job is
    // done on both sides by then.
    frame_beats = 0;
    first_beat = -1;
    foreach (plan.beats[beat]) begin
      if (first_beat < 0 && plan.beats[beat][49]) begin
        first_beat = beat;
      end
    end
    frame_beats = plan.beats.size() - first_beat;
    plan.reset_kind = RESET_NONE;
    plan.reset_length = pick(1, 30);
    if (!plan.full_rate && pick(0, 99) < 35) begin
      case (pick(0, 3))
        0: begin
          plan.reset_kind = RESET_IDLE;
          plan.reset_at = pick(0, 20);
        end
        1: begin
          if (plan.beats.size() >= 2) begin
            plan.reset_kind = RESET_LLR;
            plan.reset_at = pick(1, plan.beats.size() - 1);
          end
        end
        2: begin
          if (frame_beats * 8 <= int'(plan.e) + 7) begin
            plan.reset_kind = RESET_DECODE;
            plan.reset_at = pick(20, 400);
          end
        end
        default: begin
          plan.reset_kind = RESET_OUTPUT;
          plan.reset_at = pick(1, 3);
        end
      endcase
    end

    // A start while the job runs, which must be ignored
    plan.extra_kind = EXTRA_NONE;
    if (pick(0, 99) < 15) begin
      if (pick(0, 1) == 0 || plan.beats.size() < 2) begin
        plan.extra_kind = EXTRA_CHECK;
        plan.extra_at = pick(1, 2);
      end else begin
        plan.extra_kind = EXTRA_LLR;
        plan.extra_at = pick(1, plan.beats.size() - 1);
      end
      plan.extra_fields = 46'({$urandom, $urandom});
    end
    plan.noise_seed = $urandom | 1;
    return plan;
  endfunction

  int job_count = 400;
  longint cycle_limit = 3000000;

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    void'($value$plusargs("jobs=%d", job_count));
    void'($value$plusargs("cycles=%d", cycle_limit));
    read_cases(path);
    for (int number = 0; number < job_count; number++) begin
      plans.push_back(make_plan());
    end
  end

  // Verdict once both sides have run every job
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("not finished after %0d cycles (release 3.0 at job %0d, under test at job %0d)", cycle_limit,
                     u_reference.job, u_tested.job));
    end
    if (reference_finished && tested_finished) begin
      finish_run();
    end
  end

  function automatic void finish_run();
    int accepted = 0;
    if (beat_queue[REFERENCE].size() != beat_queue[TESTED].size()) begin
      fail($sformatf("%0d output beats left over from release 3.0 and %0d under test", beat_queue[REFERENCE].size(),
                     beat_queue[TESTED].size()));
    end
    if (end_queue[REFERENCE].size() != end_queue[TESTED].size()) begin
      fail($sformatf("%0d job ends left over from release 3.0 and %0d under test", end_queue[REFERENCE].size(),
                     end_queue[TESTED].size()));
    end
    $display("cycles %0d, jobs %0d: %0d done, %0d cut by reset; output beats %0d (%0d after a stall); full-rate jobs %0d with output",
             cycle, job_count, jobs_compared, jobs_cut, beats_compared, u_tested.stalled_beats, full_rate_compared);
    $display("resets between jobs %0d, after an LLR beat %0d, while decoding %0d, after an output beat %0d; starts while busy %0d",
             u_tested.resets[RESET_IDLE], u_tested.resets[RESET_LLR], u_tested.resets[RESET_DECODE],
             u_tested.resets[RESET_OUTPUT], u_tested.extra_starts);
    $display("FIGURE job_cycles_max %0d under test, %0d in release 3.0, bound %0d", most_iteration_cycles[TESTED],
             most_iteration_cycles[REFERENCE], ITERATION_BOUND);
    if (beats_pushed[REFERENCE] != beats_compared || beats_pushed[TESTED] != beats_compared
        || ends_pushed[REFERENCE] != jobs_compared + jobs_cut || ends_pushed[TESTED] != jobs_compared + jobs_cut) begin
      fail($sformatf("entries lost: output beats %0d and %0d pushed, %0d compared; job ends %0d and %0d pushed, %0d compared",
                     beats_pushed[REFERENCE], beats_pushed[TESTED], beats_compared, ends_pushed[REFERENCE],
                     ends_pushed[TESTED], jobs_compared + jobs_cut));
    end
    if (beats_compared == 0 || full_rate_compared == 0) begin
      fail("no output beat, or no full-rate job with output, was compared");
    end
    $display("LOCKSTEP PASS pgd_pager");
    $finish;
  endfunction

endmodule
