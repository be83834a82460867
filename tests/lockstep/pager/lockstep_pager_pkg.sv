// Job plans and transaction board of the pager lockstep bench
package lockstep_pager;

  // JOB_CYCLES bound: release 4.0's worst iteration at 48 lanes in the decoder specification's
  // table of cycles per iteration (the specification's limit is 800)
  localparam int ITERATION_BOUND = 569;
  localparam int REFERENCE = 0;
  localparam int TESTED = 1;
  localparam int MAX_OUTPUT_BEATS = 8;

  typedef enum int {
    RESET_NONE,
    RESET_IDLE,
    RESET_LLR,
    RESET_DECODE,
    RESET_OUTPUT
  } reset_kind_t;

  typedef enum int {
    EXTRA_NONE,
    EXTRA_CHECK,
    EXTRA_LLR
  } extra_kind_t;

  // Everything a side needs to run one job, the same for both sides
  class job_plan;
    string       origin;
    logic [9:0]  tbs;
    logic        crc16;
    logic [6:0]  zc;
    logic [2:0]  ils;
    logic [1:0]  rv;
    logic [2:0]  qm;
    logic [3:0]  max_iter;
    logic [15:0] e;
    logic [49:0] beats [$];
    int          gaps [$];
    int          stalls [MAX_OUTPUT_BEATS];
    bit          full_rate;
    int          start_delay;
    int          frame_delay;
    reset_kind_t reset_kind;
    int          reset_at;
    int          reset_length;
    extra_kind_t extra_kind;
    int          extra_at;
    logic [45:0] extra_fields;
    int unsigned noise_seed;
  endclass

  job_plan plans [$];

  // Transactions
  typedef struct {
    int          job;
    int          beat;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        crc_ok;
    longint      cycle;
  } beat_t;

  typedef struct {
    int          job;
    bit          cut;
    logic [3:0]  reject;
    logic [1:0]  llr_code;
    logic [3:0]  iterations;
    logic        crc_ok;
    logic        parity_ok;
    logic [15:0] iteration_cycles;
    int          llr_beats;
    int          dec_beats;
    bit          full_rate;
    longint      llr_span;
    longint      dec_span;
    longint      cycle;
  } job_end_t;

  beat_t    beat_queue [2][$];
  job_end_t end_queue [2][$];

  string side_name [2] = '{"release 3.0", "under test"};
  longint now = 0;

  // Counts for the summary
  int beats_compared = 0;
  int jobs_compared = 0;
  int jobs_cut = 0;
  int full_rate_compared = 0;
  int most_iteration_cycles [2] = '{0, 0};

  // Every entry pushed must be compared. The simulator was seen to drop pushes into arrays of
  // queues in the SSB bench, so the counts are kept apart from the queues.
  int beats_pushed [2] = '{0, 0};
  int ends_pushed [2] = '{0, 0};

  // The first mismatch ends the run.
  function automatic void fail(string message);
    $display("MISMATCH cycle %0d: %s", now, message);
    $display("LOCKSTEP FAIL pgd_pager");
    $fatal(1, "pager lockstep failed");
  endfunction

  function automatic string show_beat(beat_t beat);
    return $sformatf("job %0d beat %0d data %h keep %h last %b crc_ok %b (cycle %0d)", beat.job, beat.beat,
                     beat.data, beat.keep, beat.last, beat.crc_ok, beat.cycle);
  endfunction

  function automatic string show_end(job_end_t done);
    if (done.cut) begin
      return $sformatf("job %0d cut by reset (cycle %0d)", done.job, done.cycle);
    end
    return $sformatf({"job %0d done: reject %0d llr %0d iterations %0d crc_ok %b parity_ok %b, ",
                      "%0d LLR beats, %0d output beats (cycle %0d)"}, done.job, done.reject, done.llr_code,
                     done.iterations, done.crc_ok, done.parity_ok, done.llr_beats, done.dec_beats, done.cycle);
  endfunction

  function automatic void compare_beats();
    while (beat_queue[REFERENCE].size() != 0 && beat_queue[TESTED].size() != 0) begin
      beat_t expected = beat_queue[REFERENCE].pop_front();
      beat_t seen = beat_queue[TESTED].pop_front();
      if (expected.job != seen.job || expected.beat != seen.beat || expected.data !== seen.data
          || expected.keep !== seen.keep || expected.last !== seen.last || expected.crc_ok !== seen.crc_ok) begin
        fail($sformatf("output beat differs\n  release 3.0: %s\n  under test:  %s", show_beat(expected),
                       show_beat(seen)));
      end
      beats_compared++;
    end
  endfunction

  // Job results by value, JOB_CYCLES by its bound, spans at full rate by value
  function automatic void compare_ends();
    while (end_queue[REFERENCE].size() != 0 && end_queue[TESTED].size() != 0) begin
      job_end_t expected = end_queue[REFERENCE].pop_front();
      job_end_t seen = end_queue[TESTED].pop_front();
      if (expected.job != seen.job || expected.cut != seen.cut
          || (!expected.cut && ({expected.reject, expected.llr_code, expected.iterations, expected.crc_ok,
                                 expected.parity_ok} !== {seen.reject, seen.llr_code, seen.iterations,
                                                          seen.crc_ok, seen.parity_ok}
                                || expected.llr_beats != seen.llr_beats
                                || expected.dec_beats != seen.dec_beats))) begin
        fail($sformatf("job result differs\n  release 3.0: %s\n  under test:  %s", show_end(expected),
                       show_end(seen)));
      end
      if (expected.cut) begin
        jobs_cut++;
        continue;
      end
      if ((expected.iteration_cycles == 0) != (seen.iteration_cycles == 0)
          || seen.iteration_cycles > ITERATION_BOUND) begin
        fail($sformatf("job %0d: JOB_CYCLES %0d under test (release 3.0 %0d), bound %0d and zero only where release 3.0 reads zero",
                       seen.job, seen.iteration_cycles, expected.iteration_cycles, ITERATION_BOUND));
      end
      if (expected.full_rate
          && (expected.llr_span != seen.llr_span || expected.dec_span != seen.dec_span)) begin
        fail($sformatf("job %0d at full rate: first to last LLR beat %0d cycles under test, %0d in release 3.0; first to last output beat %0d under test, %0d in release 3.0",
                       seen.job, seen.llr_span, expected.llr_span, seen.dec_span, expected.dec_span));
      end
      full_rate_compared += int'(expected.full_rate && expected.dec_beats != 0);
      jobs_compared++;
    end
  endfunction

  function automatic void add_beat(int side, beat_t beat);
    beat_queue[side].push_back(beat);
    beats_pushed[side]++;
    compare_beats();
  endfunction

  function automatic void add_end(int side, job_end_t done);
    if (!done.cut && int'(done.iteration_cycles) > most_iteration_cycles[side]) begin
      most_iteration_cycles[side] = int'(done.iteration_cycles);
    end
    end_queue[side].push_back(done);
    ends_pushed[side]++;
    compare_ends();
  endfunction

endpackage
