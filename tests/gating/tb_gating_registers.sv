// Lockstep bench of pgd_apb_registers against release 1.2
module tb_gating_registers;

  logic pclk = 1'b0;

  always #5 pclk = !pclk;

  // Shared inputs
  logic        rst = 1'b1;
  logic        clk_reset = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        done_toggle = 1'b0;
  logic        busy = 1'b0;
  logic [3:0]  done_iterations = '0;
  logic        done_crc_ok = 1'b0;
  logic        done_parity_ok = 1'b0;
  logic [3:0]  done_reject = '0;
  logic [1:0]  done_llr_code = '0;
  logic [15:0] done_cycles = '0;
  logic        cfg_ack = 1'b0;
  logic        restore_ack = 1'b0;
  logic        status_toggle = 1'b0;
  logic [3:0]  status_events = '0;
  logic [7:0]  status_valid_flags = '0;
  logic [2:0]  status_index = '0;
  logic        status_missed = 1'b0;
  logic [31:0] status_metric_word = '0;
  logic [31:0] record_timing = '0;
  logic [31:0] record_freq = '0;
  logic [2:0]  record_ssb = '0;

  // Release 1.2
  logic [31:0] ref_prdata;
  logic        ref_pready;
  logic        ref_pslverr;
  logic        ref_job_toggle;
  logic [9:0]  ref_job_tbs;
  logic        ref_job_crc16;
  logic [6:0]  ref_job_zc;
  logic [2:0]  ref_job_ils;
  logic [1:0]  ref_job_rv;
  logic [2:0]  ref_job_qm;
  logic [3:0]  ref_job_max_iter;
  logic [15:0] ref_job_e;
  logic        ref_done_ack;
  logic        ref_cfg_toggle;
  logic        ref_restore_toggle;
  logic        ref_cfg_enable;
  logic [9:0]  ref_cfg_n_id;
  logic [2:0]  ref_cfg_serving;
  logic [31:0] ref_cfg_threshold;
  logic [11:0] ref_cfg_spacing;
  logic [31:0] ref_cfg_loop_timing;
  logic [31:0] ref_cfg_loop_freq;
  logic [31:0] ref_cfg_loop_coupling;
  logic [7:0]  ref_cfg_stale;
  logic [31:0] ref_corr_timing;
  logic [31:0] ref_corr_freq;
  logic [2:0]  ref_corr_ssb;
  logic        ref_status_ack;

  ref_pgd_apb_registers u_ref (
    .pclk              (pclk),
    .rst               (rst),
    .clk_reset         (clk_reset),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (ref_prdata),
    .pready            (ref_pready),
    .pslverr           (ref_pslverr),
    .job_toggle        (ref_job_toggle),
    .job_tbs           (ref_job_tbs),
    .job_crc16         (ref_job_crc16),
    .job_zc            (ref_job_zc),
    .job_ils           (ref_job_ils),
    .job_rv            (ref_job_rv),
    .job_qm            (ref_job_qm),
    .job_max_iter      (ref_job_max_iter),
    .job_e             (ref_job_e),
    .done_toggle       (done_toggle),
    .done_ack          (ref_done_ack),
    .busy              (busy),
    .done_iterations   (done_iterations),
    .done_crc_ok       (done_crc_ok),
    .done_parity_ok    (done_parity_ok),
    .done_reject       (done_reject),
    .done_llr_code     (done_llr_code),
    .done_cycles       (done_cycles),
    .cfg_toggle        (ref_cfg_toggle),
    .cfg_ack           (cfg_ack),
    .restore_toggle    (ref_restore_toggle),
    .restore_ack       (restore_ack),
    .cfg_enable        (ref_cfg_enable),
    .cfg_n_id          (ref_cfg_n_id),
    .cfg_serving       (ref_cfg_serving),
    .cfg_threshold     (ref_cfg_threshold),
    .cfg_spacing       (ref_cfg_spacing),
    .cfg_loop_timing   (ref_cfg_loop_timing),
    .cfg_loop_freq     (ref_cfg_loop_freq),
    .cfg_loop_coupling (ref_cfg_loop_coupling),
    .cfg_stale         (ref_cfg_stale),
    .corr_timing       (ref_corr_timing),
    .corr_freq         (ref_corr_freq),
    .corr_ssb          (ref_corr_ssb),
    .status_toggle     (status_toggle),
    .status_ack        (ref_status_ack),
    .status_events     (status_events),
    .status_valid_flags(status_valid_flags),
    .status_index      (status_index),
    .status_missed     (status_missed),
    .status_metric_word(status_metric_word),
    .record_timing     (record_timing),
    .record_freq       (record_freq),
    .record_ssb        (record_ssb)
  );

  // Gated version
  logic [31:0] new_prdata;
  logic        new_pready;
  logic        new_pslverr;
  logic        new_job_toggle;
  logic [9:0]  new_job_tbs;
  logic        new_job_crc16;
  logic [6:0]  new_job_zc;
  logic [2:0]  new_job_ils;
  logic [1:0]  new_job_rv;
  logic [2:0]  new_job_qm;
  logic [3:0]  new_job_max_iter;
  logic [15:0] new_job_e;
  logic        new_done_ack;
  logic        new_cfg_toggle;
  logic        new_restore_toggle;
  logic        new_cfg_enable;
  logic [9:0]  new_cfg_n_id;
  logic [2:0]  new_cfg_serving;
  logic [31:0] new_cfg_threshold;
  logic [11:0] new_cfg_spacing;
  logic [31:0] new_cfg_loop_timing;
  logic [31:0] new_cfg_loop_freq;
  logic [31:0] new_cfg_loop_coupling;
  logic [7:0]  new_cfg_stale;
  logic [31:0] new_corr_timing;
  logic [31:0] new_corr_freq;
  logic [2:0]  new_corr_ssb;
  logic        new_status_ack;

  pgd_apb_registers u_new (
    .pclk              (pclk),
    .rst               (rst),
    .clk_reset         (clk_reset),
`ifdef GATED_SCAN_EN
    .scan_en           (1'b0),
`endif
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (new_prdata),
    .pready            (new_pready),
    .pslverr           (new_pslverr),
    .job_toggle        (new_job_toggle),
    .job_tbs           (new_job_tbs),
    .job_crc16         (new_job_crc16),
    .job_zc            (new_job_zc),
    .job_ils           (new_job_ils),
    .job_rv            (new_job_rv),
    .job_qm            (new_job_qm),
    .job_max_iter      (new_job_max_iter),
    .job_e             (new_job_e),
    .done_toggle       (done_toggle),
    .done_ack          (new_done_ack),
    .busy              (busy),
    .done_iterations   (done_iterations),
    .done_crc_ok       (done_crc_ok),
    .done_parity_ok    (done_parity_ok),
    .done_reject       (done_reject),
    .done_llr_code     (done_llr_code),
    .done_cycles       (done_cycles),
    .cfg_toggle        (new_cfg_toggle),
    .cfg_ack           (cfg_ack),
    .restore_toggle    (new_restore_toggle),
    .restore_ack       (restore_ack),
    .cfg_enable        (new_cfg_enable),
    .cfg_n_id          (new_cfg_n_id),
    .cfg_serving       (new_cfg_serving),
    .cfg_threshold     (new_cfg_threshold),
    .cfg_spacing       (new_cfg_spacing),
    .cfg_loop_timing   (new_cfg_loop_timing),
    .cfg_loop_freq     (new_cfg_loop_freq),
    .cfg_loop_coupling (new_cfg_loop_coupling),
    .cfg_stale         (new_cfg_stale),
    .corr_timing       (new_corr_timing),
    .corr_freq         (new_corr_freq),
    .corr_ssb          (new_corr_ssb),
    .status_toggle     (status_toggle),
    .status_ack        (new_status_ack),
    .status_events     (status_events),
    .status_valid_flags(status_valid_flags),
    .status_index      (status_index),
    .status_missed     (status_missed),
    .status_metric_word(status_metric_word),
    .record_timing     (record_timing),
    .record_freq       (record_freq),
    .record_ssb        (record_ssb)
  );

`define COMPARE(name) \
  void'(gating_check::compare(`"name`", cycle, $bits(ref_``name), 128'(ref_``name), 128'(new_``name)))

  // Run length and counts
  longint cycle = 0;
  longint cycles = 200000;
  bit     self_check;
  string  scope;
  int     resets = 0;
  int     clk_resets = 0;
  int     reads = 0;
  int     writes = 0;
  int     errors = 0;
  int     job_starts = 0;
  int     status_takes = 0;
  int     results = 0;
  int     longest_wait = 0;
  logic   last_job_toggle = 1'b0;
  logic   last_status_ack = 1'b0;
  logic   last_done_ack = 1'b0;
  string  trace [8];

  always @(posedge pclk) begin
    cycle <= cycle + 1;
  end

  // APB master: setup, then access until pready
  logic transfer_done = 1'b0;
  logic transfer_error = 1'b0;

  always @(posedge pclk) begin
    transfer_done <= psel & penable & ref_pready;
    transfer_error <= ref_pslverr;
  end

  int idle_wait = 5;
  int access_wait = 0;
  int rst_left = 10;
  int clk_reset_left = 10;
  int cfg_wait = -1;
  int restore_wait = -1;

  // Register words of the map, and words that are not in it
  int listed [23] = '{'h000, 'h001, 'h002, 'h004, 'h005, 'h006, 'h007, 'h008, 'h009, 'h010, 'h011, 'h012,
                      'h013, 'h014, 'h015, 'h016, 'h017, 'h018, 'h019, 'h01a, 'h01c, 'h01d, 'h01e};
  int unlisted [10] = '{'h003, 'h00a, 'h00b, 'h00c, 'h00f, 'h01b, 'h01f, 'h020, 'h100, 'h3ff};

  task automatic start_access();
    int draw = $urandom_range(99);
    logic [9:0] word;
    logic [1:0] offset = 2'd0;
    if (draw < 85) begin
      word = 10'(listed[$urandom_range(22)]);
    end else if (draw < 93) begin
      word = 10'(unlisted[$urandom_range(9)]);
    end else begin
      word = 10'(listed[$urandom_range(22)]);
      offset = 2'($urandom_range(3, 1));
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = $urandom_range(1);
    paddr = {word, offset};
    pwdata = $urandom;
    access_wait = 0;
  endtask

  function automatic int pick_idle();
    int draw = $urandom_range(99);
    if (draw < 40) begin
      return 0;
    end else if (draw < 80) begin
      return $urandom_range(5, 1);
    end
    return $urandom_range(60, 5);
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
    $display("cycles %0d, presetn %0d, clk resets %0d, reads %0d, writes %0d, errors %0d, job starts %0d, status takes %0d, results %0d, longest access %0d cycles",
             cycle, resets, clk_resets, reads, writes, errors, job_starts, status_takes, results, longest_wait);
    $display("mismatches %0d", gating_check::mismatches);
    if (gating_check::mismatches == 0 && gates == 0) begin
      $display("GATING PASS pgd_apb_registers");
      $finish;
    end else begin
      $display("GATING FAIL pgd_apb_registers");
      $fatal(1, "lockstep of pgd_apb_registers failed");
    end
  endtask

  initial begin
    scope = $sformatf("%m");
    self_check = $test$plusargs("self");
    void'($value$plusargs("cycles=%d", cycles));
  end

  always @(negedge pclk) begin
    int known;

    // Compare
    known = gating_check::mismatches;
    `COMPARE(prdata);
    `COMPARE(pready);
    `COMPARE(pslverr);
    `COMPARE(job_toggle);
    `COMPARE(job_tbs);
    `COMPARE(job_crc16);
    `COMPARE(job_zc);
    `COMPARE(job_ils);
    `COMPARE(job_rv);
    `COMPARE(job_qm);
    `COMPARE(job_max_iter);
    `COMPARE(job_e);
    `COMPARE(done_ack);
    `COMPARE(cfg_toggle);
    `COMPARE(restore_toggle);
    `COMPARE(cfg_enable);
    `COMPARE(cfg_n_id);
    `COMPARE(cfg_serving);
    `COMPARE(cfg_threshold);
    `COMPARE(cfg_spacing);
    `COMPARE(cfg_loop_timing);
    `COMPARE(cfg_loop_freq);
    `COMPARE(cfg_loop_coupling);
    `COMPARE(cfg_stale);
    `COMPARE(corr_timing);
    `COMPARE(corr_freq);
    `COMPARE(corr_ssb);
    `COMPARE(status_ack);
    if (known == 0 && gating_check::mismatches != 0) begin
      $display("inputs of the cycles up to the first mismatch:");
      show_trace();
    end

    // Activity
    job_starts += int'(ref_job_toggle != last_job_toggle);
    status_takes += int'(ref_status_ack != last_status_ack);
    results += int'(ref_done_ack != last_done_ack);
    last_job_toggle = ref_job_toggle;
    last_status_ack = ref_status_ack;
    last_done_ack = ref_done_ack;

    if (cycle >= cycles) begin
      finish_run();
    end

    // presetn and the clk reset, each a level in pclk
    if (rst_left > 0) begin
      rst = 1'b1;
      rst_left--;
    end else begin
      rst = 1'b0;
      if ($urandom_range(4000) == 0) begin
        rst_left = $urandom_range(10, 1);
        resets++;
      end
    end
    if (clk_reset_left > 0) begin
      clk_reset = 1'b1;
      clk_reset_left--;
    end else begin
      clk_reset = 1'b0;
      if ($urandom_range(4000) == 0) begin
        clk_reset_left = $urandom_range(30, 1);
        clk_resets++;
      end
    end

    // APB
    if (psel && penable) begin
      if (transfer_done) begin
        if (pwrite) begin
          writes++;
        end else begin
          reads++;
        end
        errors += int'(transfer_error);
        psel = 1'b0;
        penable = 1'b0;
        idle_wait = pick_idle();
      end else begin
        access_wait++;
        if (access_wait > longest_wait) begin
          longest_wait = access_wait;
        end
      end
    end else if (psel) begin
      penable = 1'b1;
    end
    if (!psel) begin
      if (idle_wait > 0) begin
        idle_wait--;
      end else begin
        start_access();
      end
    end

    // clk side: the acknowledgements follow their toggles a few pclk periods later, and a clk
    // reset clears the toggles sent from clk.
    if (ref_cfg_toggle != cfg_ack) begin
      if (cfg_wait < 0) begin
        cfg_wait = $urandom_range(4);
      end
      if (cfg_wait == 0) begin
        cfg_ack = ref_cfg_toggle;
        cfg_wait = -1;
      end else begin
        cfg_wait--;
      end
    end
    if (ref_restore_toggle != restore_ack) begin
      if (restore_wait < 0) begin
        restore_wait = $urandom_range(4);
      end
      if (restore_wait == 0) begin
        restore_ack = ref_restore_toggle;
        restore_wait = -1;
      end else begin
        restore_wait--;
      end
    end
    if (clk_reset) begin
      done_toggle = 1'b0;
      status_toggle = 1'b0;
    end else begin
      if ($urandom_range((done_toggle == ref_done_ack) ? 100 : 3000) == 0) begin
        done_toggle = !done_toggle;
      end
      if ($urandom_range((status_toggle == ref_status_ack) ? 30 : 3000) == 0) begin
        status_toggle = !status_toggle;
      end
    end
    if ($urandom_range(80) == 0) begin
      busy = !busy;
    end
    if ($urandom_range(4) == 0) begin
      {done_iterations, done_crc_ok, done_parity_ok, done_reject, done_llr_code} = 12'($urandom);
      done_cycles = 16'($urandom);
    end
    if ($urandom_range(4) == 0) begin
      status_events = 4'($urandom);
      status_valid_flags = 8'($urandom);
      status_index = 3'($urandom);
      status_missed = 1'($urandom);
      status_metric_word = $urandom;
      record_timing = $urandom;
      record_freq = $urandom;
      record_ssb = 3'($urandom);
    end

    trace[(cycle + 1) % 8] = $sformatf(
        "cycle %0d: rst %b clk_reset %b psel %b penable %b pwrite %b paddr %h pwdata %h done_toggle %b busy %b cfg_ack %b restore_ack %b status_toggle %b",
        cycle + 1, rst, clk_reset, psel, penable, pwrite, paddr, pwdata, done_toggle, busy, cfg_ack, restore_ack,
        status_toggle);
  end

endmodule
