// Lockstep bench of pgd_apb_clk_side against release 1.2
module tb_gating_clk_side;

  logic clk = 1'b0;

  always #0.4705 clk = !clk;

  // Shared inputs
  logic        rst = 1'b1;
  logic        preset = 1'b1;
  logic        job_toggle = 1'b0;
  logic        cfg_toggle = 1'b0;
  logic        restore_toggle = 1'b0;
  logic [31:0] corr_timing = '0;
  logic [31:0] corr_freq = '0;
  logic [2:0]  corr_ssb = '0;
  logic        done_ack = 1'b0;
  logic        status_ack = 1'b0;
  logic        job_busy = 1'b0;
  logic        job_done = 1'b0;
  logic [3:0]  job_iterations = '0;
  logic        job_crc_ok = 1'b0;
  logic        job_parity_ok = 1'b0;
  logic [3:0]  job_reject = '0;
  logic [1:0]  job_llr_code = '0;
  logic [15:0] job_iteration_cycles = '0;
  logic [7:0]  status_valid = '0;
  logic [2:0]  status_last_index = '0;
  logic        status_last_missed = 1'b0;
  logic [31:0] status_metric = '0;
  logic        event_update = 1'b0;
  logic        event_missed = 1'b0;
  logic        event_partial = 1'b0;
  logic        event_accepted = 1'b0;
  logic [31:0] accepted_timing = '0;
  logic [31:0] accepted_freq = '0;
  logic [2:0]  accepted_ssb = '0;

  // Release 1.2
  logic        ref_cfg_ack;
  logic        ref_restore_ack;
  logic        ref_done_toggle;
  logic        ref_busy;
  logic [3:0]  ref_done_iterations;
  logic        ref_done_crc_ok;
  logic        ref_done_parity_ok;
  logic [3:0]  ref_done_reject;
  logic [1:0]  ref_done_llr_code;
  logic [15:0] ref_done_cycles;
  logic        ref_status_toggle;
  logic [3:0]  ref_status_events;
  logic [7:0]  ref_status_valid_flags;
  logic [2:0]  ref_status_index;
  logic        ref_status_missed;
  logic [31:0] ref_status_metric_word;
  logic [31:0] ref_record_timing;
  logic [31:0] ref_record_freq;
  logic [2:0]  ref_record_ssb;
  logic        ref_job_start;
  logic        ref_cfg_valid;
  logic        ref_restore_valid;

  ref_pgd_apb_clk_side u_ref (
    .clk                 (clk),
    .rst                 (rst),
    .preset              (preset),
    .job_toggle          (job_toggle),
    .cfg_toggle          (cfg_toggle),
    .restore_toggle      (restore_toggle),
    .cfg_ack             (ref_cfg_ack),
    .restore_ack         (ref_restore_ack),
    .corr_timing         (corr_timing),
    .corr_freq           (corr_freq),
    .corr_ssb            (corr_ssb),
    .done_toggle         (ref_done_toggle),
    .done_ack            (done_ack),
    .busy                (ref_busy),
    .done_iterations     (ref_done_iterations),
    .done_crc_ok         (ref_done_crc_ok),
    .done_parity_ok      (ref_done_parity_ok),
    .done_reject         (ref_done_reject),
    .done_llr_code       (ref_done_llr_code),
    .done_cycles         (ref_done_cycles),
    .status_toggle       (ref_status_toggle),
    .status_ack          (status_ack),
    .status_events       (ref_status_events),
    .status_valid_flags  (ref_status_valid_flags),
    .status_index        (ref_status_index),
    .status_missed       (ref_status_missed),
    .status_metric_word  (ref_status_metric_word),
    .record_timing       (ref_record_timing),
    .record_freq         (ref_record_freq),
    .record_ssb          (ref_record_ssb),
    .job_start           (ref_job_start),
    .job_busy            (job_busy),
    .job_done            (job_done),
    .job_iterations      (job_iterations),
    .job_crc_ok          (job_crc_ok),
    .job_parity_ok       (job_parity_ok),
    .job_reject          (job_reject),
    .job_llr_code        (job_llr_code),
    .job_iteration_cycles(job_iteration_cycles),
    .cfg_valid           (ref_cfg_valid),
    .restore_valid       (ref_restore_valid),
    .status_valid        (status_valid),
    .status_last_index   (status_last_index),
    .status_last_missed  (status_last_missed),
    .status_metric       (status_metric),
    .event_update        (event_update),
    .event_missed        (event_missed),
    .event_partial       (event_partial),
    .event_accepted      (event_accepted),
    .accepted_timing     (accepted_timing),
    .accepted_freq       (accepted_freq),
    .accepted_ssb        (accepted_ssb)
  );

  // Gated version
  logic        new_cfg_ack;
  logic        new_restore_ack;
  logic        new_done_toggle;
  logic        new_busy;
  logic [3:0]  new_done_iterations;
  logic        new_done_crc_ok;
  logic        new_done_parity_ok;
  logic [3:0]  new_done_reject;
  logic [1:0]  new_done_llr_code;
  logic [15:0] new_done_cycles;
  logic        new_status_toggle;
  logic [3:0]  new_status_events;
  logic [7:0]  new_status_valid_flags;
  logic [2:0]  new_status_index;
  logic        new_status_missed;
  logic [31:0] new_status_metric_word;
  logic [31:0] new_record_timing;
  logic [31:0] new_record_freq;
  logic [2:0]  new_record_ssb;
  logic        new_job_start;
  logic        new_cfg_valid;
  logic        new_restore_valid;

  pgd_apb_clk_side u_new (
    .clk                 (clk),
    .rst                 (rst),
    .preset              (preset),
`ifdef GATED_SCAN_EN
    .scan_en             (1'b0),
`endif
    .job_toggle          (job_toggle),
    .cfg_toggle          (cfg_toggle),
    .restore_toggle      (restore_toggle),
    .cfg_ack             (new_cfg_ack),
    .restore_ack         (new_restore_ack),
    .corr_timing         (corr_timing),
    .corr_freq           (corr_freq),
    .corr_ssb            (corr_ssb),
    .done_toggle         (new_done_toggle),
    .done_ack            (done_ack),
    .busy                (new_busy),
    .done_iterations     (new_done_iterations),
    .done_crc_ok         (new_done_crc_ok),
    .done_parity_ok      (new_done_parity_ok),
    .done_reject         (new_done_reject),
    .done_llr_code       (new_done_llr_code),
    .done_cycles         (new_done_cycles),
    .status_toggle       (new_status_toggle),
    .status_ack          (status_ack),
    .status_events       (new_status_events),
    .status_valid_flags  (new_status_valid_flags),
    .status_index        (new_status_index),
    .status_missed       (new_status_missed),
    .status_metric_word  (new_status_metric_word),
    .record_timing       (new_record_timing),
    .record_freq         (new_record_freq),
    .record_ssb          (new_record_ssb),
    .job_start           (new_job_start),
    .job_busy            (job_busy),
    .job_done            (job_done),
    .job_iterations      (job_iterations),
    .job_crc_ok          (job_crc_ok),
    .job_parity_ok       (job_parity_ok),
    .job_reject          (job_reject),
    .job_llr_code        (job_llr_code),
    .job_iteration_cycles(job_iteration_cycles),
    .cfg_valid           (new_cfg_valid),
    .restore_valid       (new_restore_valid),
    .status_valid        (status_valid),
    .status_last_index   (status_last_index),
    .status_last_missed  (status_last_missed),
    .status_metric       (status_metric),
    .event_update        (event_update),
    .event_missed        (event_missed),
    .event_partial       (event_partial),
    .event_accepted      (event_accepted),
    .accepted_timing     (accepted_timing),
    .accepted_freq       (accepted_freq),
    .accepted_ssb        (accepted_ssb)
  );

`define COMPARE(name) \
  void'(gating_check::compare(`"name`", cycle, $bits(ref_``name), 128'(ref_``name), 128'(new_``name)))

  // Run length and counts
  longint cycle = 0;
  longint cycles = 200000;
  bit     self_check;
  string  scope;
  int     resets = 0;
  int     presets = 0;
  int     jobs_done = 0;
  int     results_sent = 0;
  int     status_sends = 0;
  logic   last_done_toggle = 1'b0;
  logic   last_status_toggle = 1'b0;
  int     restores = 0;
  string  trace [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pclk side: each acknowledgement follows its toggle after a few pclk periods, now and then
  // it flips on its own, and the request toggles flip at random.
  int  rst_left = 20;
  int  preset_left = 20;
  int  done_wait = -1;
  int  status_wait = -1;
  int  busy_wait = 0;

  function automatic int pick_ack_wait();
    return $urandom_range(40, 20);
  endfunction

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
    $display("cycles %0d, resets %0d, presetn %0d, jobs done %0d, results sent %0d, status sends %0d, restores %0d",
             cycle, resets, presets, jobs_done, results_sent, status_sends, restores);
    $display("mismatches %0d", gating_check::mismatches);
    if (gating_check::mismatches == 0 && gates == 0) begin
      $display("GATING PASS pgd_apb_clk_side");
      $finish;
    end else begin
      $display("GATING FAIL pgd_apb_clk_side");
      $fatal(1, "lockstep of pgd_apb_clk_side failed");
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
    `COMPARE(cfg_ack);
    `COMPARE(restore_ack);
    `COMPARE(done_toggle);
    `COMPARE(busy);
    `COMPARE(done_iterations);
    `COMPARE(done_crc_ok);
    `COMPARE(done_parity_ok);
    `COMPARE(done_reject);
    `COMPARE(done_llr_code);
    `COMPARE(done_cycles);
    `COMPARE(status_toggle);
    `COMPARE(status_events);
    `COMPARE(status_valid_flags);
    `COMPARE(status_index);
    `COMPARE(status_missed);
    `COMPARE(status_metric_word);
    `COMPARE(record_timing);
    `COMPARE(record_freq);
    `COMPARE(record_ssb);
    `COMPARE(job_start);
    `COMPARE(cfg_valid);
    `COMPARE(restore_valid);
    if (known == 0 && gating_check::mismatches != 0) begin
      $display("inputs of the cycles up to the first mismatch:");
      show_trace();
    end

    // Activity
    if (!rst) begin
      jobs_done += int'(job_done);
      restores += int'(ref_restore_valid);
    end
    results_sent += int'(ref_done_toggle != last_done_toggle);
    status_sends += int'(ref_status_toggle != last_status_toggle);
    last_done_toggle = ref_done_toggle;
    last_status_toggle = ref_status_toggle;

    if (cycle >= cycles) begin
      finish_run();
    end

    // Resets of the two domains, each a level in clk
    if (rst_left > 0) begin
      rst = 1'b1;
      rst_left--;
    end else begin
      rst = 1'b0;
      if ($urandom_range(8000) == 0) begin
        rst_left = $urandom_range(50, 1);
        resets++;
      end
    end
    if (preset_left > 0) begin
      preset = 1'b1;
      preset_left--;
    end else begin
      preset = 1'b0;
      if ($urandom_range(8000) == 0) begin
        preset_left = $urandom_range(80, 1);
        presets++;
      end
    end

    // Requests and words from pclk
    if ($urandom_range(600) == 0) begin
      job_toggle = !job_toggle;
    end
    if ($urandom_range(300) == 0) begin
      cfg_toggle = !cfg_toggle;
    end
    if ($urandom_range(rst ? 20 : 3000) == 0) begin
      restore_toggle = !restore_toggle;
    end
    if ($urandom_range(400) == 0) begin
      corr_timing = $urandom;
      corr_freq = $urandom;
      corr_ssb = 3'($urandom);
    end

    // Acknowledgements
    if (ref_done_toggle != done_ack) begin
      if (done_wait < 0) begin
        done_wait = pick_ack_wait();
      end else if (done_wait == 0) begin
        done_ack = ref_done_toggle;
        done_wait = -1;
      end else begin
        done_wait--;
      end
    end
    if (ref_status_toggle != status_ack) begin
      if (status_wait < 0) begin
        status_wait = pick_ack_wait();
      end else if (status_wait == 0) begin
        status_ack = ref_status_toggle;
        status_wait = -1;
      end else begin
        status_wait--;
      end
    end
    if ($urandom_range(20000) == 0) begin
      done_ack = !done_ack;
    end
    if ($urandom_range(20000) == 0) begin
      status_ack = !status_ack;
    end

    // Pager: busy for a while, done with fresh result fields, which also change at other times
    job_done = 1'b0;
    if (busy_wait > 0) begin
      busy_wait--;
      job_done = busy_wait == 0;
    end else if ($urandom_range(300) == 0) begin
      busy_wait = $urandom_range(400, 1);
    end else if ($urandom_range(3000) == 0) begin
      job_done = 1'b1;
    end
    job_busy = (busy_wait > 0) ^ ($urandom_range(200) == 0);
    if (job_done || $urandom_range(50) == 0) begin
      {job_iterations, job_crc_ok, job_parity_ok, job_reject, job_llr_code} = 12'($urandom);
      job_iteration_cycles = 16'($urandom);
    end

    // SSB engine: events, with the status and the accepted record changing on their own
    event_update = $urandom_range(150) == 0;
    event_missed = $urandom_range(300) == 0;
    event_partial = $urandom_range(600) == 0;
    event_accepted = $urandom_range(300) == 0;
    if ($urandom_range(20) == 0) begin
      status_valid = 8'($urandom);
      status_last_index = 3'($urandom);
      status_last_missed = 1'($urandom);
      status_metric = $urandom;
    end
    if ($urandom_range(100) == 0) begin
      accepted_timing = $urandom;
      accepted_freq = $urandom;
      accepted_ssb = 3'($urandom);
    end

    trace[(cycle + 1) % 8] = $sformatf(
        "cycle %0d: rst %b preset %b toggles job %b cfg %b restore %b acks done %b status %b job_busy %b job_done %b events %b%b%b%b",
        cycle + 1, rst, preset, job_toggle, cfg_toggle, restore_toggle, done_ack, status_ack, job_busy, job_done,
        event_accepted, event_partial, event_missed, event_update);
  end

endmodule
