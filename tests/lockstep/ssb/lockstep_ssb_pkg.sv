// Script, transaction streams and verdict shared by the two sides of the SSB lockstep bench
package lockstep_ssb;

  localparam int REFERENCE = 0;
  localparam int UNDER_TEST = 1;
  localparam int QUIET_CYCLES = 2200;
  localparam int QUIET_LIMIT = 40000;
  localparam int RECORD_BUDGET = 2000;

  // Script
  typedef enum int {
    OP_SSB,
    OP_CONFIG,
    OP_QUIET,
    OP_RESET,
    OP_HOLD,
    OP_IDLE
  } op_kind_t;

  localparam int SOURCE_RANDOM = -1;
  localparam int SOURCE_NO_FIRST = -2;

  typedef struct {
    op_kind_t          kind;
    int                source;
    int                beats;
    int                gap_percent;
    int unsigned       seed;
    int                lead;
    int                reset_at;
    int                reset_after;
    int                reset_cycles;
    int                both_cycles;
    int                restore_wait;
    bit                hold;
    bit                measure;
    bit                full_rate;
    int                idle;
    int                config_at;
    logic [8:0][31:0]  config_words;
  } op_t;

  op_t script [$];
  bit  script_ready = 1'b0;
  bit  side_done [2] = '{1'b0, 1'b0};

  // SSB vectors of the model's cases
  localparam int WORDS = 1 << 18;
  localparam int MAX_SSBS = 256;
  logic [63:0] vectors [WORDS];
  int          ssb_count = 0;
  int          ssb_case [MAX_SSBS];
  int          ssb_first_word [MAX_SSBS];

  // Front end patience for each record that becomes due, cycles before fe_corr_ready rises
  int patience [256];

  // Transaction streams
  typedef enum int {
    STREAM_ESTIMATE,
    STREAM_VALID,
    STREAM_STATUS,
    STREAM_DUE,
    STREAM_DELIVERED,
    STREAM_ACCEPTED,
    STREAM_PARTIAL,
    STREAM_RATE,
    STREAM_REPORT,
    STREAM_COUNT
  } stream_t;

  string stream_name [STREAM_COUNT] = '{
    "estimate {update, last_index, last_missed, metric}",
    "status_valid",
    "status {last_index, last_missed, metric}",
    "record due {kind, ssb, timing, freq}",
    "record delivered {ssb, timing, freq}",
    "accepted {ssb, timing, freq}",
    "partial events between quiet points",
    "SSB beat cycles outside legal stalls",
    "status a cycle after an estimate {valid, last_index, last_missed, metric}"
  };

  // Each stream is a FIFO in an associative array, keyed by stream and entry number
  localparam longint ENTRY_SPAN = 64'd1 << 32;
  logic [127:0] stream_value [longint];
  longint       stream_cycle [longint];
  int           stream_head [2 * STREAM_COUNT] = '{default: 0};
  int           stream_tail [2 * STREAM_COUNT] = '{default: 0};
  int           stream_compared [STREAM_COUNT] = '{default: 0};

  function automatic longint entry_key(int queue, int index);
    return longint'(queue) * ENTRY_SPAN + longint'(index);
  endfunction

  function automatic void push(int side, stream_t stream, logic [127:0] value, longint cycle);
    int queue = side * int'(STREAM_COUNT) + int'(stream);
    stream_value[entry_key(queue, stream_tail[queue])] = value;
    stream_cycle[entry_key(queue, stream_tail[queue])] = cycle;
    stream_tail[queue]++;
  endfunction

  function automatic int stream_size(int queue);
    return stream_tail[queue] - stream_head[queue];
  endfunction

  // Verdict: the first failure is kept, later ones only counted
  bit    failed = 1'b0;
  string first_failure = "";
  int    failures = 0;

  function automatic void fail(string text);
    failures++;
    if (!failed) begin
      failed = 1'b1;
      first_failure = text;
    end
  endfunction

  function automatic string side_name(int side);
    return (side == REFERENCE) ? "release 3.0" : "under test";
  endfunction

  // Takes every pair that both sides have produced and compares them in order
  function automatic void compare_streams();
    int           r;
    int           n;
    logic [127:0] expected;
    logic [127:0] seen;
    longint       expected_cycle;
    longint       seen_cycle;

    for (int s = 0; s < int'(STREAM_COUNT); s++) begin
      r = REFERENCE * int'(STREAM_COUNT) + s;
      n = UNDER_TEST * int'(STREAM_COUNT) + s;
      while (stream_size(r) != 0 && stream_size(n) != 0) begin
        if (!stream_value.exists(entry_key(r, stream_head[r])) || !stream_value.exists(entry_key(n, stream_head[n]))) begin
          fail($sformatf("%s, entry %0d: lost in the bench's own store", stream_name[s], stream_compared[s] + 1));
          return;
        end
        expected = stream_value[entry_key(r, stream_head[r])];
        expected_cycle = stream_cycle[entry_key(r, stream_head[r])];
        seen = stream_value[entry_key(n, stream_head[n])];
        seen_cycle = stream_cycle[entry_key(n, stream_head[n])];
        stream_value.delete(entry_key(r, stream_head[r]));
        stream_cycle.delete(entry_key(r, stream_head[r]));
        stream_value.delete(entry_key(n, stream_head[n]));
        stream_cycle.delete(entry_key(n, stream_head[n]));
        stream_head[r]++;
        stream_head[n]++;
        if (seen !== expected) begin
          fail($sformatf("%s, entry %0d: release 3.0 %h (cycle %0d), under test %h (cycle %0d)",
                         stream_name[s], stream_compared[s] + 1, expected, expected_cycle, seen,
                         seen_cycle));
        end
        stream_compared[s]++;
      end
    end
  endfunction

  // At the end both sides must have produced the same number of entries
  function automatic void compare_leftovers();
    int q;
    compare_streams();
    for (int s = 0; s < int'(STREAM_COUNT); s++) begin
      for (int side = 0; side < 2; side++) begin
        q = side * int'(STREAM_COUNT) + s;
        if (stream_size(q) != 0) begin
          fail($sformatf("%s, entry %0d: only %s has it, %h (cycle %0d)", stream_name[s],
                         stream_compared[s] + 1, side_name(side), stream_value[entry_key(q, stream_head[q])],
                         stream_cycle[entry_key(q, stream_head[q])]));
        end
      end
      // An array of queues in this package once lost entries without a word in Verilator
      // 5.046, so every entry pushed must also have been compared.
      if (stream_compared[s] != stream_tail[s] || stream_compared[s] != stream_tail[int'(STREAM_COUNT) + s]) begin
        fail($sformatf("%s: %0d entries compared of %0d and %0d pushed", stream_name[s], stream_compared[s],
                       stream_tail[s], stream_tail[int'(STREAM_COUNT) + s]));
      end
    end
  endfunction

  // Activity and latency, for the summary
  int     activity_ssbs [2] = '{0, 0};
  int     activity_estimates [2] = '{0, 0};
  int     activity_records_due [2] = '{0, 0};
  int     activity_replaced [2] = '{0, 0};
  int     activity_withdrawn [2] = '{0, 0};
  int     activity_delivered [2] = '{0, 0};
  int     activity_resets [2] = '{0, 0};
  int     activity_stall_cycles [2] = '{0, 0};
  int     activity_partials [2] = '{0, 0};
  int     activity_full_rate [2] = '{0, 0};
  int     latency_min [2] = '{1 << 30, 1 << 30};
  int     latency_max [2] = '{0, 0};

endpackage
