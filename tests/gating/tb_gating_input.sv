// Lockstep bench of pgd_ssb_input against release 1.2
module tb_gating_input;

  logic clk = 1'b0;

  always #0.4705 clk = !clk;

  // Shared inputs
  logic         rst = 1'b1;
  logic         enable = 1'b1;
  logic         cfg_pending = 1'b0;
  logic         cfg_taken = 1'b0;
  logic         restored = 1'b0;
  logic [31:0]  accepted_timing = '0;
  logic [31:0]  accepted_freq = '0;
  logic         fe_re_valid = 1'b0;
  logic         fe_re_first = 1'b0;
  logic [47:0]  fe_re_data = '0;
  logic         release_half = 1'b0;

  // Release 1.2
  logic         ref_fe_re_ready;
  logic [1:0]   ref_half_full;
  logic         ref_read_half;
  logic         ref_event_partial;
  logic [1:0]   ref_half_new_cfg;
  logic         ref_receiving_old;
  logic         ref_write_ce;
  logic         ref_write_half;
  logic [7:0]   ref_write_addr;
  logic [127:0] ref_write_data;

  ref_pgd_ssb_input u_ref (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .cfg_pending    (cfg_pending),
    .cfg_taken      (cfg_taken),
    .restored       (restored),
    .accepted_timing(accepted_timing),
    .accepted_freq  (accepted_freq),
    .fe_re_valid    (fe_re_valid),
    .fe_re_ready    (ref_fe_re_ready),
    .fe_re_first    (fe_re_first),
    .fe_re_data     (fe_re_data),
    .release_half   (release_half),
    .half_full      (ref_half_full),
    .read_half      (ref_read_half),
    .event_partial  (ref_event_partial),
    .half_new_cfg   (ref_half_new_cfg),
    .receiving_old  (ref_receiving_old),
    .write_ce       (ref_write_ce),
    .write_half     (ref_write_half),
    .write_addr     (ref_write_addr),
    .write_data     (ref_write_data)
  );

  // Gated version
  logic         new_fe_re_ready;
  logic [1:0]   new_half_full;
  logic         new_read_half;
  logic         new_event_partial;
  logic [1:0]   new_half_new_cfg;
  logic         new_receiving_old;
  logic         new_write_ce;
  logic         new_write_half;
  logic [7:0]   new_write_addr;
  logic [127:0] new_write_data;

  pgd_ssb_input u_new (
    .clk            (clk),
    .rst            (rst),
`ifdef GATED_SCAN_EN
    .scan_en        (1'b0),
`endif
    .enable         (enable),
    .cfg_pending    (cfg_pending),
    .cfg_taken      (cfg_taken),
    .restored       (restored),
    .accepted_timing(accepted_timing),
    .accepted_freq  (accepted_freq),
    .fe_re_valid    (fe_re_valid),
    .fe_re_ready    (new_fe_re_ready),
    .fe_re_first    (fe_re_first),
    .fe_re_data     (fe_re_data),
    .release_half   (release_half),
    .half_full      (new_half_full),
    .read_half      (new_read_half),
    .event_partial  (new_event_partial),
    .half_new_cfg   (new_half_new_cfg),
    .receiving_old  (new_receiving_old),
    .write_ce       (new_write_ce),
    .write_half     (new_write_half),
    .write_addr     (new_write_addr),
    .write_data     (new_write_data)
  );

`define COMPARE(name) \
  void'(gating_check::compare(`"name`", cycle, $bits(ref_``name), 128'(ref_``name), 128'(new_``name)))

`define FIRST_WAITS(side) ((side.pin_valid & side.pin_first) | (side.skid_valid & side.skid_first))

  // Run length and counts
  longint cycle = 0;
  longint cycles = 200000;
  bit     self_check;
  string  scope;
  int     resets = 0;
  int     ssbs = 0;
  int     partials = 0;
  int     halves_filled = 0;
  int     releases = 0;
  longint writes = 0;
  int     corrections = 0;
  int     corrections_held = 0;
  int     corrections_in_ssb = 0;
  int     one_beat_ssbs = 0;
  int     move_ups = 0;
  int     pairs_split = 0;

  // Inputs of the last cycles, printed with the first mismatch
  string  trace [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A beat counts when valid and ready are both high at the rising edge
  logic beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken <= fe_re_valid & ref_fe_re_ready;
  end

  // Move-up: the skid's first beat is taken while the pin holds the next first beat
  always @(posedge clk) begin
    if (!rst && u_ref.skid_valid && u_ref.skid_first && u_ref.beat_taken && u_ref.pin_valid && u_ref.pin_first) begin
      move_ups++;
    end
  end

  // Front end state
  int beats_left = 0;
  int beat_index = 0;
  bit with_first = 1'b0;
  bit pair_next = 1'b0;
  bit no_gap = 1'b0;
  int gap_percent = 0;
  int idle_wait = 0;
  int reset_left = 20;
  bit rst_seen = 1'b1;
  int restore_wait = 0;
  int release_wait = -1;
  logic [1:0] last_half_full = '0;

  // Accepted words that came due, in order
  typedef struct {
    longint      due;
    logic [31:0] timing;
    logic [31:0] freq;
  } correction_t;

  correction_t correction_queue [$];

  // Words of a first beat stalled in the skid register and of the first beat behind it
  int          pair_step = 0;
  logic [63:0] pair_words [2];

  function automatic int pick_idle();
    int draw = $urandom_range(99);
    if (draw < 50) begin
      return 0;
    end else if (draw < 80) begin
      return $urandom_range(50, 1);
    end
    return $urandom_range(1500, 50);
  endfunction

  function automatic int pick_release_wait();
    if ($urandom_range(1) == 0) begin
      return $urandom_range(20);
    end
    return $urandom_range(1000);
  endfunction

  // Most SSBs are whole; some stop early, so the next first beat discards them, and some
  // runs of beats come without a first beat. A few are a single first beat with the next
  // first beat right behind it, more often while both halves are full, because only then
  // does the first beat stall in the skid register with the next one in the pin register.
  task automatic start_ssb();
    int draw = $urandom_range(99);
    int gaps [5] = '{0, 0, 5, 20, 60};
    beat_index = 0;
    with_first = 1'b1;
    no_gap = pair_next;
    pair_next = 1'b0;
    if (no_gap) begin
      draw = $urandom_range(93);
    end else if ($urandom_range(ref_half_full == 2'b11 ? 1 : 399) == 0) begin
      pair_next = 1'b1;
      draw = -1;
    end
    if (draw < 0) begin
      beats_left = 1;
      one_beat_ssbs++;
    end else if (draw < 80) begin
      beats_left = 480;
    end else if (draw < 94) begin
      beats_left = $urandom_range(479, 1);
    end else begin
      beats_left = $urandom_range(600, 1);
      with_first = 1'b0;
    end
    gap_percent = gaps[$urandom_range(4)];
    idle_wait = pair_next ? 0 : pick_idle();
    ssbs++;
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
    $display("cycles %0d, resets %0d, SSBs started %0d (%0d of one beat), halves filled %0d, releases %0d, partial events %0d, write cycles %0d, first beats moved up %0d (%0d with words of their own), accepted word changes %0d (%0d held for a first beat, %0d inside an SSB)",
             cycle, resets, ssbs, one_beat_ssbs, halves_filled, releases, partials, writes, move_ups, pairs_split, corrections,
             corrections_held, corrections_in_ssb);
    $display("mismatches %0d", gating_check::mismatches);
    if (gating_check::mismatches == 0 && gates == 0 && corrections_in_ssb != 0 && move_ups != 0
        && pairs_split != 0) begin
      $display("GATING PASS pgd_ssb_input");
      $finish;
    end else begin
      if (corrections_in_ssb == 0) begin
        $display("the accepted words never changed while an SSB was received");
      end
      if (move_ups == 0 || pairs_split == 0) begin
        $display("no first beat moved up from the pin to the skid register with words of its own");
      end
      $display("GATING FAIL pgd_ssb_input");
      $fatal(1, "lockstep of pgd_ssb_input failed");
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
    `COMPARE(fe_re_ready);
    `COMPARE(half_full);
    `COMPARE(read_half);
    `COMPARE(event_partial);
    `COMPARE(half_new_cfg);
    `COMPARE(receiving_old);
    `COMPARE(write_ce);
    if (ref_write_ce | new_write_ce) begin
      `COMPARE(write_half);
      `COMPARE(write_addr);
      `COMPARE(write_data);
    end
    if (known == 0 && gating_check::mismatches != 0) begin
      $display("inputs of the cycles up to the first mismatch:");
      show_trace();
    end

    // Activity
    if (!rst) begin
      halves_filled += $countones(ref_half_full & ~last_half_full);
      partials += int'(ref_event_partial);
      writes += longint'(ref_write_ce);
    end
    last_half_full = ref_half_full;

    if (cycle >= cycles) begin
      finish_run();
    end

    // Resets
    rst_seen = rst;
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else begin
      rst = 1'b0;
      if ($urandom_range(15000) == 0) begin
        reset_left = $urandom_range(40, 1);
        resets++;
      end
    end

    // The engine's restored flag is a flop, so it falls a cycle after rst rises and rises with a
    // restore some time after rst falls.
    if (rst_seen) begin
      restored = 1'b0;
      restore_wait = $urandom_range(300, 1);
    end else if (!restored) begin
      if (restore_wait == 0) begin
        restored = 1'b1;
      end else begin
        restore_wait--;
      end
    end

    // Configuration held and taken, and the accepted correction
    if ($urandom_range(3000) == 0) begin
      enable = $urandom_range(99) < 85;
    end
    if (cfg_taken | rst_seen) begin
      cfg_pending = 1'b0;
    end
    cfg_taken = cfg_pending && ($urandom_range(400) == 0);
    if ($urandom_range(2000) == 0) begin
      cfg_pending = 1'b1;
    end
    if ($urandom_range(300) == 0) begin
      correction_t change;
      change.due = cycle;
      change.timing = $urandom;
      change.freq = $urandom;
      correction_queue.push_back(change);
    end

    // Release 1.2 fills word 240 from accepted_* at the edge where the writer takes the first beat,
    // the gated side at the beat's handshake, so a change sampled after the handshake and up to the
    // take would split them. A change waits while either side holds a first beat in its pin or skid
    // register. One made on the negedge before the handshake reaches both sides.
    if (correction_queue.size() != 0 && !`FIRST_WAITS(u_new) && !`FIRST_WAITS(u_ref)) begin
      correction_t change;
      change = correction_queue.pop_front();
      accepted_timing = change.timing;
      accepted_freq = change.freq;
      corrections++;
      corrections_held += int'(change.due != cycle);
      corrections_in_ssb += int'(!rst && u_ref.allocated && u_new.allocated);
    end

    // The estimator releases the half it reads, some time after it filled
    release_half = 1'b0;
    if (ref_half_full[ref_read_half]) begin
      if (release_wait < 0) begin
        release_wait = pick_release_wait();
      end
      if (release_wait == 0) begin
        release_half = 1'b1;
        release_wait = -1;
        releases++;
      end else begin
        release_wait--;
      end
    end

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
      if (beats_left > 0 && ((no_gap && beat_index == 0) || $urandom_range(99) >= gap_percent)) begin
        fe_re_valid = 1'b1;
        fe_re_first = with_first && (beat_index == 0);
        fe_re_data = 48'({$urandom, $urandom});
        beat_index++;
        beats_left--;
      end
    end

    // Words for a pair of first beats
    // When a first beat stalls with the next first beat behind it, the second handshake gets new
    // words, the old ones return for the first take and the new ones for the second take. Each
    // take sees the words of its own handshake, which keeps both sides equal, while the two
    // corrections differ and a skid correction that misses the move-up shows in word 240.
    case (pair_step)
      0: begin
        if (!rst && u_ref.pin_valid && u_ref.pin_first && !u_ref.skid_valid && !u_ref.allocated && enable
            && u_ref.half_full[u_ref.next_half] && u_ref.ready_q && fe_re_valid && fe_re_first) begin
          pair_words[0] = {accepted_timing, accepted_freq};
          pair_words[1] = {$urandom, $urandom};
          {accepted_timing, accepted_freq} = pair_words[1];
          pair_step = 1;
        end
      end
      1: begin
        if (rst || !(u_ref.skid_valid && u_ref.skid_first && u_ref.pin_valid && u_ref.pin_first)) begin
          pair_step = 0;
        end else if (!enable || !u_ref.half_full[u_ref.next_half]) begin
          {accepted_timing, accepted_freq} = pair_words[0];
          pair_step = 2;
        end
      end
      default: begin
        {accepted_timing, accepted_freq} = pair_words[1];
        pairs_split++;
        pair_step = 0;
      end
    endcase

    trace[(cycle + 1) % 8] = $sformatf(
        "cycle %0d: rst %b restored %b enable %b cfg_pending %b cfg_taken %b release_half %b fe_re_valid %b fe_re_first %b fe_re_data %h (%0d beats of the SSB presented)",
        cycle + 1, rst, restored, enable, cfg_pending, cfg_taken, release_half, fe_re_valid, fe_re_first,
        fe_re_data, beat_index);
  end

endmodule
