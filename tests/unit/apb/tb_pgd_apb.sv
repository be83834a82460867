// Unit testbench of pgd_apb with stand-ins for the pager and the SSB engine
`timescale 1ps / 1ps

module tb_pgd_apb;

  // Clocks and pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always begin
    #5000 pclk = 1'b1;
    #5000 pclk = 1'b0;
  end

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Engine sides
  logic        rst;
  logic        rst_both;
  logic        job_start;
  logic [9:0]  job_tbs;
  logic        job_crc16;
  logic [6:0]  job_zc;
  logic [2:0]  job_ils;
  logic [1:0]  job_rv;
  logic [2:0]  job_qm;
  logic [3:0]  job_max_iter;
  logic [15:0] job_e;
  logic        job_busy = 1'b0;
  logic        job_done = 1'b0;
  logic [3:0]  job_iterations = 4'd0;
  logic        job_crc_ok = 1'b0;
  logic        job_parity_ok = 1'b0;
  logic [3:0]  job_reject = 4'd0;
  logic [1:0]  job_llr_code = 2'd0;
  logic [15:0] job_iteration_cycles = 16'd0;

  logic        cfg_valid;
  logic        cfg_enable;
  logic [9:0]  cfg_n_id;
  logic [2:0]  cfg_serving;
  logic [31:0] cfg_threshold;
  logic [11:0] cfg_spacing;
  logic [31:0] cfg_loop_timing;
  logic [31:0] cfg_loop_freq;
  logic [31:0] cfg_loop_coupling;
  logic [7:0]  cfg_stale;
  logic        restore_valid;
  logic [31:0] restore_timing;
  logic [31:0] restore_freq;
  logic [7:0]  status_valid = 8'd0;
  logic [2:0]  status_last_index = 3'd0;
  logic        status_last_missed = 1'b0;
  logic [31:0] status_metric = 32'd0;
  logic        event_update = 1'b0;
  logic        event_missed = 1'b0;
  logic        event_partial = 1'b0;
  logic        event_accepted = 1'b0;
  logic [31:0] accepted_timing = 32'd0;
  logic [31:0] accepted_freq = 32'd0;
  logic [2:0]  accepted_ssb = 3'd0;

  pgd_apb #(
    .SSB_THRESHOLD_RESET(32'h0001_2345),
    .LOOP_TIMING_RESET  (32'h0203_0405),
    .LOOP_FREQ_RESET    (32'h0607_0809),
    .LOOP_COUPLING_RESET(32'h0A0B_0C0D)
  ) u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .rst                 (rst),
    .rst_both            (rst_both),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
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
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_n_id            (cfg_n_id),
    .cfg_serving         (cfg_serving),
    .cfg_threshold       (cfg_threshold),
    .cfg_spacing         (cfg_spacing),
    .cfg_loop_timing     (cfg_loop_timing),
    .cfg_loop_freq       (cfg_loop_freq),
    .cfg_loop_coupling   (cfg_loop_coupling),
    .cfg_stale           (cfg_stale),
    .restore_valid       (restore_valid),
    .restore_timing      (restore_timing),
    .restore_freq        (restore_freq),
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

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_EVENTS = 12'h008;
  localparam logic [11:0] A_JOB_SIZE = 12'h010;
  localparam logic [11:0] A_JOB_CODE = 12'h014;
  localparam logic [11:0] A_JOB_E = 12'h018;
  localparam logic [11:0] A_JOB_START = 12'h01C;
  localparam logic [11:0] A_JOB_STATUS = 12'h020;
  localparam logic [11:0] A_JOB_CYCLES = 12'h024;
  localparam logic [11:0] A_SSB_CTRL = 12'h040;
  localparam logic [11:0] A_SSB_CELL = 12'h044;
  localparam logic [11:0] A_SSB_SERVING = 12'h048;
  localparam logic [11:0] A_SSB_THRESHOLD = 12'h04C;
  localparam logic [11:0] A_SSB_SPACING = 12'h050;
  localparam logic [11:0] A_LOOP_TIMING = 12'h054;
  localparam logic [11:0] A_LOOP_FREQ = 12'h058;
  localparam logic [11:0] A_LOOP_COUPLING = 12'h05C;
  localparam logic [11:0] A_SSB_STALE = 12'h060;
  localparam logic [11:0] A_SSB_STATUS = 12'h064;
  localparam logic [11:0] A_SSB_METRIC = 12'h068;
  localparam logic [11:0] A_CORR_TIMING = 12'h070;
  localparam logic [11:0] A_CORR_FREQ = 12'h074;
  localparam logic [11:0] A_CORR_SSB = 12'h078;

  // Minimum reset lengths
  localparam int RESET_CLK_CYCLES = 43;
  localparam int RESET_PCLK_CYCLES = 4;

  int errors = 0;

  // Stand-in checks start once the power-up reset has reached the clk side
  logic armed = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  // APB master, driving and sampling at the falling edge
  int last_waits;

  // With now set, an access called while pclk is low has its setup phase at the next rising edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 1'b0);
    if (!now || pclk) begin
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    last_waits = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      last_waits++;
      if (last_waits > 2000) begin
        $fatal(1, "pready stuck low at 0x%03x", address);
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== want_error) begin
      fail($sformatf("write 0x%03x: pslverr %0b, expected %0b", address, error, want_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read 0x%03x: unexpected pslverr", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    apb_read(address, data);
    expect_equal($sformatf("0x%03x", address), data, wanted);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pager stand-in: busy for job_length cycles, results derived from the fields
  int job_length = 200;
  logic job_lost = 1'b0;
  int job_starts = 0;
  int job_counter = 0;
  logic [9:0]  taken_tbs;
  logic        taken_crc16;
  logic [6:0]  taken_zc;
  logic [2:0]  taken_ils;
  logic [1:0]  taken_rv;
  logic [2:0]  taken_qm;
  logic [3:0]  taken_max_iter;
  logic [15:0] taken_e;

  always @(posedge clk) begin
    job_done <= 1'b0;
    if (rst) begin
      if (job_busy) begin
        job_lost <= 1'b1;
      end
      job_busy <= 1'b0;
      job_counter <= 0;
    end else if (job_start) begin
      if (job_busy & armed) begin
        fail("job_start while the pager is busy");
      end
      job_starts <= job_starts + 1;
      job_busy <= 1'b1;
      job_counter <= job_length;
      taken_tbs <= job_tbs;
      taken_crc16 <= job_crc16;
      taken_zc <= job_zc;
      taken_ils <= job_ils;
      taken_rv <= job_rv;
      taken_qm <= job_qm;
      taken_max_iter <= job_max_iter;
      taken_e <= job_e;
    end else if (job_busy) begin
      if (job_counter == 1) begin
        job_busy <= 1'b0;
        job_done <= 1'b1;
        job_iterations <= taken_max_iter;
        job_crc_ok <= taken_crc16;
        job_parity_ok <= taken_tbs[0];
        job_reject <= {1'b0, taken_qm};
        job_llr_code <= taken_rv;
        job_iteration_cycles <= taken_e;
      end
      job_counter <= job_counter - 1;
    end
  end

  function automatic logic [31:0] expected_job_status(input logic [31:0] size, input logic [31:0] code,
                                                      input logic [31:0] e);
    logic [31:0] value;
    value = 32'd0;
    value[3:0] = code[27:24];
    value[4] = size[16];
    value[5] = size[0];
    value[11:8] = {1'b0, code[18:16]};
    value[13:12] = code[13:12];
    value[16] = 1'b1;
    return value;
  endfunction

  // SSB engine stand-in
  int cfg_count = 0;
  int restore_count = 0;
  logic engine_restored = 1'b0;
  logic [31:0] seen_timing;
  logic [31:0] seen_freq;
  logic [31:0] seen_cfg [9];

  always @(posedge clk) begin
    if (rst) begin
      engine_restored <= 1'b0;
      if ((cfg_valid | restore_valid) & armed) begin
        fail("configuration pulse during rst");
      end
    end else begin
      if (cfg_valid) begin
        cfg_count <= cfg_count + 1;
        seen_cfg[0] <= {31'd0, cfg_enable};
        seen_cfg[1] <= {22'd0, cfg_n_id};
        seen_cfg[2] <= {29'd0, cfg_serving};
        seen_cfg[3] <= cfg_threshold;
        seen_cfg[4] <= {20'd0, cfg_spacing};
        seen_cfg[5] <= cfg_loop_timing;
        seen_cfg[6] <= cfg_loop_freq;
        seen_cfg[7] <= cfg_loop_coupling;
        seen_cfg[8] <= {24'd0, cfg_stale};
      end
      if (restore_valid) begin
        if (engine_restored & armed) begin
          fail("second restore after one rst");
        end
        if (!cfg_valid & armed) begin
          fail("restore without its configuration");
        end
        restore_count <= restore_count + 1;
        engine_restored <= 1'b1;
        seen_timing <= restore_timing;
        seen_freq <= restore_freq;
      end
    end
  end

  // Records taken at the front-end port. As in the engine, the copy takes every handshake, also
  // one inside rst, and only both resets together clear it.
  logic        handshake = 1'b0;
  logic [31:0] offered_timing = 32'd0;
  logic [31:0] offered_freq = 32'd0;
  logic [2:0]  offered_ssb = 3'd0;

  always @(posedge clk) begin
    if (rst_both) begin
      accepted_timing <= 32'd0;
      accepted_freq <= 32'd0;
      accepted_ssb <= 3'd0;
    end else if (handshake) begin
      accepted_timing <= offered_timing;
      accepted_freq <= offered_freq;
      accepted_ssb <= offered_ssb;
    end
    event_accepted <= handshake & !rst;
  end

  // The engine's status is cleared with it
  always @(posedge clk) begin
    if (rst) begin
      status_valid <= 8'd0;
      status_last_index <= 3'd0;
      status_last_missed <= 1'b0;
      status_metric <= 32'd0;
    end
  end

  // Engine-side inputs never change at a rising clk edge: pulses 1 ps after it, status words at a falling edge
  task automatic pulse_event(input int which);
    @(posedge clk);
    #1;
    case (which)
      0: event_update = 1'b1;
      1: event_missed = 1'b1;
      2: event_partial = 1'b1;
      default: handshake = 1'b1;
    endcase
    @(posedge clk);
    #1;
    event_update = 1'b0;
    event_missed = 1'b0;
    event_partial = 1'b0;
    handshake = 1'b0;
  endtask

  task automatic accept_record(input logic [31:0] timing, input logic [31:0] freq, input logic [2:0] index);
    @(posedge clk);
    #1;
    offered_timing = timing;
    offered_freq = freq;
    offered_ssb = index;
    handshake = 1'b1;
    @(posedge clk);
    #1;
    handshake = 1'b0;
  endtask

  // A hardware set in the cycle of a clearing write must win
  int set_clear_meetings = 0;

  always @(posedge pclk) begin
    if (!u_dut.u_registers.rst) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (u_dut.u_registers.event_set[bit_index] & u_dut.u_registers.event_clear[bit_index]) begin
          set_clear_meetings <= set_clear_meetings + 1;
          #1;
          if (!u_dut.u_registers.events[bit_index]) begin
            fail("EVENTS bit cleared in the cycle of its set");
          end
        end
      end
    end
  end

  // Time from the end of rst_n to the end of STATUS.clk_reset
  realtime rst_n_rise;
  realtime restore_time_max = 0;
  logic measuring = 1'b0;

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
  end

  always @(negedge u_dut.u_registers.clk_busy) begin
    if (measuring && rst_n && ($realtime - rst_n_rise > restore_time_max)) begin
      restore_time_max = $realtime - rst_n_rise;
    end
  end

  // Engine reset follows rst_n within three clk cycles
  int low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 0;
    end else begin
      low_cycles <= low_cycles + 1;
      if ((low_cycles >= 3) & !rst & !test_mode) begin
        fail("rst not asserted three cycles into rst_n");
      end
    end
  end

  // Resets of minimum length
  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(RESET_CLK_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    #($urandom_range(9999, 1));
    presetn = 1'b0;
    #(RESET_PCLK_CYCLES * 10000);
    presetn = 1'b1;
  endtask

  // Waits for the clk domain to come out of reset and restore
  task automatic wait_clk_ready();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(A_STATUS, data);
      tries++;
      if (tries > 50) begin
        $fatal(1, "STATUS stuck at 0x%08x", data);
      end
    end while (data[2:0] != 3'b000);
  endtask

  task automatic run_job(input logic [31:0] size, input logic [31:0] code, input logic [31:0] e);
    logic [31:0] data;
    int tries;
    apb_write(A_JOB_SIZE, size, 1'b0);
    apb_write(A_JOB_CODE, code, 1'b0);
    apb_write(A_JOB_E, e, 1'b0);
    apb_write(A_JOB_START, 32'd1, 1'b0);
    tries = 0;
    do begin
      apb_read(A_JOB_STATUS, data);
      tries++;
      if (tries > 100) begin
        $fatal(1, "job did not end");
      end
    end while (data[17]);
    expect_equal("JOB_STATUS", data, expected_job_status(size, code, e));
    apb_check(A_JOB_CYCLES, e & 32'hFFFF);
    apb_read(A_EVENTS, data);
    if (!data[0]) begin
      fail("EVENTS.job_done not set");
    end
    apb_write(A_EVENTS, 32'd1, 1'b0);
  endtask

  task automatic check_cfg(input logic [31:0] wanted [9]);
    for (int field = 0; field < 9; field++) begin
      expect_equal($sformatf("cfg field %0d", field), seen_cfg[field], wanted[field]);
    end
  endtask

  logic [31:0] defaults [9] = '{32'd0, 32'd0, 32'd0, 32'h0001_2345, 32'd1096, 32'h0203_0405,
                               32'h0607_0809, 32'h0A0B_0C0D, 32'd16};

  // Phase variables
  logic [31:0] data;
  logic [31:0] written [9];
  logic [31:0] expected [9];
  logic [31:0] start_data;
  logic        start_error;
  int starts_before;
  int cfg_before;
  int restores_before;
  int waits_max;

  // Both resets from a random start
  task power_up();
    clk_cycles(5);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_PCLK_CYCLES * 10000);

    // Pulses from the random state before the reset are not counted
    armed = 1'b1;
    cfg_count = 0;
    restore_count = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_clk_ready();
    if (restore_count != 1 || seen_timing != 32'd0 || seen_freq != 32'd0) begin
      fail($sformatf("power-up restore: %0d restores, 0x%08x 0x%08x", restore_count, seen_timing, seen_freq));
    end
    check_cfg(defaults);
  endtask

  // Reset values
  task check_reset_values();
    apb_check(A_ID, 32'h5047_4403);
    apb_check(A_STATUS, 32'd0);
    apb_check(A_EVENTS, 32'd0);
    apb_check(A_JOB_SIZE, 32'd0);
    apb_check(A_JOB_CODE, 32'd0);
    apb_check(A_JOB_E, 32'd0);
    apb_check(A_JOB_START, 32'd0);
    apb_check(A_JOB_STATUS, 32'd0);
    apb_check(A_JOB_CYCLES, 32'd0);
    for (int field = 0; field < 9; field++) begin
      apb_check(A_SSB_CTRL + 12'(4 * field), defaults[field]);
    end
    apb_check(A_SSB_STATUS, 32'd0);
    apb_check(A_SSB_METRIC, 32'd0);
    apb_check(A_CORR_TIMING, 32'd0);
    apb_check(A_CORR_FREQ, 32'd0);
    apb_check(A_CORR_SSB, 32'd0);
  endtask

  // Unlisted, misaligned and read-only addresses
  task check_addresses();
    begin
      static logic [11:0] unlisted [7] = '{12'h00C, 12'h028, 12'h03C, 12'h06C, 12'h07C, 12'h080, 12'hFFC};
      logic error;
      foreach (unlisted[index]) begin
        apb_access(1'b0, unlisted[index], 32'd0, data, error);
        if (!error || data != 32'd0) begin
          fail($sformatf("read of unlisted 0x%03x", unlisted[index]));
        end
        apb_access(1'b1, unlisted[index], 32'hFFFF_FFFF, data, error);
        if (!error) begin
          fail($sformatf("write of unlisted 0x%03x", unlisted[index]));
        end
      end
      apb_access(1'b0, 12'h001, 32'd0, data, error);
      if (!error) begin
        fail("misaligned read completed without pslverr");
      end
      apb_write(A_ID, 32'd0, 1'b1);
      apb_check(A_ID, 32'h5047_4403);
      apb_write(A_JOB_STATUS, 32'hFFFF_FFFF, 1'b1);
      apb_check(A_JOB_STATUS, 32'd0);
    end
  endtask

  // Read-write fields
  task check_fields();
    apb_write(A_JOB_SIZE, 32'hFFFF_FFFF, 1'b0);
    apb_check(A_JOB_SIZE, 32'h0001_03FF);
    apb_write(A_JOB_CODE, 32'hFFFF_FFFF, 1'b0);
    apb_check(A_JOB_CODE, 32'h0F07_377F);
    apb_write(A_JOB_E, 32'hFFFF_FFFF, 1'b0);
    apb_check(A_JOB_E, 32'h0000_FFFF);

    // SSB configuration crossing, one transfer a write
    begin
      static logic [31:0] masks [9] = '{32'h1, 32'h3FF, 32'h7, 32'hFFFF_FFFF, 32'hFFF, 32'hFFFF_FFFF,
                                 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF};
      cfg_before = cfg_count;
      waits_max = 0;
      for (int field = 0; field < 9; field++) begin
        written[field] = $urandom() & masks[field];
        apb_write(A_SSB_CTRL + 12'(4 * field), written[field], 1'b0);
        if (last_waits > waits_max) begin
          waits_max = last_waits;
        end
      end
      apb_read(A_STATUS, data);
      if (!data[2]) begin
        fail("STATUS.ssb_pending low right after an SSB write");
      end
      pclk_cycles(10);
      if (cfg_count != cfg_before + 9) begin
        fail($sformatf("%0d configurations for 9 SSB writes", cfg_count - cfg_before));
      end
      check_cfg(written);
      if (waits_max == 0 || waits_max > 8) begin
        fail($sformatf("SSB write held for %0d cycles", waits_max));
      end
      for (int field = 0; field < 9; field++) begin
        apb_check(A_SSB_CTRL + 12'(4 * field), written[field]);
      end
      $display("SSB writes back to back: pready held up to %0d pclk cycles", waits_max);
    end
  endtask

  // Job start and end
  task check_job();
    starts_before = job_starts;
    apb_write(A_JOB_SIZE, 32'h0001_01E9, 1'b0);
    apb_write(A_JOB_CODE, 32'h0503_2140, 1'b0);
    apb_write(A_JOB_E, 32'h0000_0F00, 1'b0);
    apb_write(A_JOB_START, 32'd0, 1'b0);
    apb_write(A_JOB_START, 32'd1, 1'b0);
    apb_read(A_JOB_STATUS, data);
    expect_equal("JOB_STATUS running", data, 32'h0002_0000);
    apb_write(A_JOB_SIZE, 32'd8, 1'b1);
    apb_write(A_JOB_CODE, 32'd8, 1'b1);
    apb_write(A_JOB_E, 32'd8, 1'b1);
    apb_write(A_JOB_START, 32'd1, 1'b1);
    apb_check(A_JOB_SIZE, 32'h0001_01E9);
    apb_read(A_STATUS, data);
    if (!data[1]) begin
      fail("STATUS.job_busy low during a job");
    end
    if (taken_tbs != 10'h1E9 || taken_crc16 != 1'b1 || taken_zc != 7'h40 || taken_ils != 3'd1 ||
        taken_rv != 2'd2 || taken_qm != 3'd3 || taken_max_iter != 4'd5 || taken_e != 16'h0F00) begin
      fail("pager took wrong job fields");
    end
    pclk_cycles(job_length / 10 + 10);
    apb_check(A_JOB_STATUS, expected_job_status(32'h0001_01E9, 32'h0503_2140, 32'h0F00));
    apb_check(A_JOB_CYCLES, 32'h0F00);
    apb_check(A_EVENTS, 32'h1);
    apb_write(A_EVENTS, 32'h1, 1'b0);
    apb_check(A_EVENTS, 32'h0);
    if (job_starts != starts_before + 1) begin
      fail("one start write did not give one job");
    end
    run_job(32'h0000_0010, 32'h0102_1008, 32'h0000_0044);
  endtask

  // Events and status
  task check_events();
    @(negedge clk);
    status_valid = 8'hA5;
    status_last_index = 3'd6;
    status_last_missed = 1'b1;
    status_metric = 32'hDEAD_BEEF;
    for (int which = 0; which < 3; which++) begin
      pulse_event(which);
      pclk_cycles(6);
      apb_check(A_EVENTS, 32'h2 << which);
      apb_write(A_EVENTS, 32'h2 << which, 1'b0);
    end
    apb_check(A_SSB_STATUS, 32'h0000_0EA5);
    apb_check(A_SSB_METRIC, 32'hDEAD_BEEF);
    accept_record(32'h1111_2222, 32'h3333_4444, 3'd5);
    clk_cycles(3);
    accept_record(32'h5555_6666, 32'h7777_8888, 3'd3);
    pclk_cycles(12);
    apb_check(A_EVENTS, 32'h10);
    apb_check(A_CORR_TIMING, 32'h5555_6666);
    apb_check(A_CORR_FREQ, 32'h7777_8888);
    apb_check(A_CORR_SSB, 32'd3);
    apb_write(A_EVENTS, 32'h1F, 1'b0);
    apb_check(A_EVENTS, 32'h0);

    // Sets that meet a clearing write
    for (int offset = 0; offset < 60; offset++) begin
      fork
        pulse_event(0);
        begin
          clk_cycles(offset);
          apb_write(A_EVENTS, 32'h2, 1'b0);
        end
      join
      pclk_cycles(8);
      apb_write(A_EVENTS, 32'h1F, 1'b0);
    end
    pclk_cycles(8);
    apb_write(A_EVENTS, 32'h1F, 1'b0);
    apb_check(A_EVENTS, 32'h0);
    $display("EVENTS set and clear met in %0d cycles", set_clear_meetings);
  endtask

  // Read-only registers, holding results, refuse writes of their complement
  task check_read_only();
    static logic [11:0] read_only [9] = '{A_ID, A_STATUS, A_JOB_STATUS, A_JOB_CYCLES, A_SSB_STATUS, A_SSB_METRIC,
                                          A_CORR_TIMING, A_CORR_FREQ, A_CORR_SSB};
    logic [31:0] held [9];
    logic [31:0] events_before;
    foreach (read_only[index]) begin
      apb_read(read_only[index], held[index]);
    end
    apb_read(A_EVENTS, events_before);
    cfg_before = cfg_count;
    starts_before = job_starts;
    foreach (read_only[index]) begin
      apb_write(read_only[index], ~held[index], 1'b1);
      foreach (read_only[other]) begin
        apb_check(read_only[other], held[other]);
      end
    end
    apb_check(A_EVENTS, events_before);
    for (int field = 0; field < 9; field++) begin
      apb_check(A_SSB_CTRL + 12'(4 * field), written[field]);
    end
    pclk_cycles(10);
    if (cfg_count != cfg_before || job_starts != starts_before) begin
      fail("a read-only write sent a configuration or started a job");
    end
  endtask

  // rst_n alone, swept across a job start, a job end and a status transfer
  task check_rst_n();
    measuring = 1'b1;
    job_length = 60;
    for (int offset = 0; offset < 48; offset++) begin
      starts_before = job_starts;
      restores_before = restore_count;
      cfg_before = cfg_count;
      apb_write(A_JOB_SIZE, 32'h0000_0100 + offset, 1'b0);
      job_lost = 1'b0;
      fork
        begin
          clk_cycles(offset * 3);
          pulse_rst_n();
        end
        apb_access(1'b1, A_JOB_START, 32'd1, start_data, start_error);
        begin
          clk_cycles(offset * 3 / 2);
          accept_record(32'h0100_0000 + offset, 32'h0200_0000 + offset, 3'(offset));
        end
      join
      apb_read(A_STATUS, data);
      wait_clk_ready();
      apb_read(A_JOB_STATUS, data);
      if (data[17]) begin
        fail("JOB_STATUS.running after rst_n");
      end
      if (job_lost) begin
        expect_equal("JOB_STATUS of a lost job", data, 32'd0);
        apb_read(A_EVENTS, data);
        if (data[0]) begin
          fail("lost job reported as done");
        end
      end
      if (restore_count != restores_before + 1 || cfg_count != cfg_before + 1) begin
        fail($sformatf("rst_n at %0d: %0d restores, %0d configurations", offset,
                       restore_count - restores_before, cfg_count - cfg_before));
      end
      apb_check(A_CORR_TIMING, accepted_timing);
      apb_check(A_CORR_FREQ, accepted_freq);
      apb_check(A_CORR_SSB, {29'd0, accepted_ssb});
      check_cfg(written);
      if (job_starts > starts_before + 1) begin
        fail("rst_n started a job");
      end
      apb_write(A_EVENTS, 32'h1F, 1'b0);
      run_job(32'h0000_0020, 32'h0403_2030, 32'h0000_0123 + offset);
      apb_check(A_EVENTS, 32'h0);
    end

    // JOB_START refused while the clk domain is in reset
    fork
      pulse_rst_n();
      begin
        pclk_cycles(3);
        apb_write(A_JOB_START, 32'd1, 1'b1);
        apb_read(A_STATUS, data);
        if (!data[0]) begin
          fail("STATUS.clk_reset low during rst_n");
        end
      end
    join
    wait_clk_ready();

    // An access in the first cycle after each reset
    fork
      pulse_rst_n();
      begin
        @(posedge rst_n);
        apb_write(A_JOB_START, 32'd1, 1'b1);
      end
    join
    wait_clk_ready();
    fork
      pulse_presetn();
      begin
        @(posedge presetn);
        apb_check(A_ID, 32'h5047_4403);
        apb_write(A_JOB_START, 32'd1, 1'b1);
      end
    join
    wait_clk_ready();
    check_cfg(defaults);
  endtask

  // Where each swept reset falls against the report of the accepted record: its send on clk and
  // its take on pclk
  logic corr_tracking = 1'b0;
  logic corr_sent = 1'b0;
  logic corr_taken = 1'b0;

  always @(posedge clk) begin
    if (corr_tracking && !rst && u_dut.u_clk_side.status_send && u_dut.u_clk_side.pending_events[3]) begin
      corr_sent <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (corr_tracking && u_dut.u_registers.status_take && u_dut.u_registers.status_events[3]) begin
      corr_taken <= 1'b1;
    end
  end

  // The first access after the reset, set up at the first pclk rising edge
  task automatic first_access(input int offset, input logic [31:0] previous, input logic [31:0] current);
    logic [31:0] value;
    logic error;
    @(posedge rst_n);
    if (offset % 2 == 0) begin
      apb_access(1'b0, A_STATUS, 32'd0, value, error, 1'b1);
      if (error || !value[0]) begin
        fail($sformatf("offset %0d: STATUS 0x%08x, pslverr %0b in the first pclk cycle after rst_n", offset, value,
                       error));
      end
    end else begin
      apb_access(1'b0, A_CORR_TIMING, 32'd0, value, error, 1'b1);
      if (error || (value != previous && value != current)) begin
        fail($sformatf("offset %0d: CORR_TIMING 0x%08x, pslverr %0b in the first pclk cycle after rst_n", offset,
                       value, error));
      end
    end
  endtask

  // rst_n falling at each clk cycle from four before an acceptance to well after pclk took its
  // status. Once STATUS.clk_reset reads 0, CORR_* must hold that record.
  task check_corr_reset();
    logic [31:0] previous;
    logic [31:0] events_reset;
    logic [31:0] events_after;
    logic [31:0] timing;
    logic [31:0] freq;
    logic [2:0]  index;
    int tries;
    int cases [3];
    cases = '{0, 0, 0};
    for (int offset = -4; offset <= 44; offset++) begin
      timing = 32'h0C00_0000 + 32'(offset + 100);
      freq = 32'hF300_0000 - 32'(offset + 100);
      index = 3'(offset + 4);
      previous = accepted_timing;
      @(negedge clk);
      status_valid = 8'h3C;
      status_last_index = 3'd6;
      status_metric = 32'h0051_0000 + 32'(offset + 100);
      pulse_event(0);
      pclk_cycles(8);
      apb_write(A_EVENTS, 32'h1F, 1'b0);
      apb_check(A_EVENTS, 32'd0);
      restores_before = restore_count;
      corr_sent = 1'b0;
      corr_taken = 1'b0;
      corr_tracking = 1'b1;
      @(posedge clk);
      fork
        begin
          clk_cycles(4);
          accept_record(timing, freq, index);
        end
        begin
          clk_cycles(5 + offset);
          pulse_rst_n();
        end
        first_access(offset, previous, timing);
      join
      corr_tracking = 1'b0;

      // EVENTS are final at the end of rst_n, and the restore must leave them alone
      apb_read(A_EVENTS, events_reset);
      tries = 0;
      do begin
        apb_read(A_STATUS, data);
        tries++;
      end while (data[0] && tries < 40);
      if (data[0]) begin
        fail($sformatf("offset %0d: STATUS.clk_reset stays set", offset));
      end
      apb_read(A_CORR_TIMING, data);
      expect_equal($sformatf("offset %0d CORR_TIMING", offset), data, timing);
      apb_read(A_CORR_FREQ, data);
      expect_equal($sformatf("offset %0d CORR_FREQ", offset), data, freq);
      apb_read(A_CORR_SSB, data);
      expect_equal($sformatf("offset %0d CORR_SSB", offset), data, {29'd0, index});
      apb_check(A_SSB_STATUS, 32'd0);
      apb_check(A_SSB_METRIC, 32'd0);
      apb_read(A_EVENTS, events_after);
      expect_equal($sformatf("offset %0d EVENTS after the restore", offset), events_after, events_reset);
      expect_equal($sformatf("offset %0d EVENTS", offset), events_after, {27'd0, corr_taken, 4'd0});
      if (restore_count != restores_before + 1) begin
        fail($sformatf("offset %0d: %0d restores", offset, restore_count - restores_before));
      end
      cases[corr_taken ? 2 : corr_sent ? 1 : 0]++;
    end
    $display("rst_n across an acceptance: %0d before the send, %0d in flight, %0d after pclk took the word",
             cases[0], cases[1], cases[2]);
    if (cases[0] == 0 || cases[1] == 0 || cases[2] == 0) begin
      fail("rst_n across an acceptance missed a case");
    end
  endtask

  // Restore pulses and the status send that each one must start
  logic restore_watch = 1'b0;
  int restore_unsent = 0;
  int restore_in_window = 0;

  always @(posedge clk) begin
    if (restore_watch && u_dut.u_clk_side.restore_valid) begin
      if (!u_dut.u_clk_side.status_send) begin
        restore_unsent <= restore_unsent + 1;
      end
      if (u_dut.u_clk_side.ignore) begin
        restore_in_window <= restore_in_window + 1;
      end
    end
  end

  // rst_n with an acceptance that loses its report, then presetn falling in 100 ps steps after
  // the pclk edge of the restore. The steps where the clk window opens in the cycle of
  // restore_valid are the ones where only that send can bring the record to CORR_*.
  task check_corr_restore_presetn();
    logic [31:0] timing;
    logic [31:0] freq;
    logic [2:0]  index;
    int unsent_before;
    int in_window_before;
    int steps;
    int hits;
    int tries;
    measuring = 1'b0;
    steps = 31;
    hits = 0;
    for (int step = 0; step < steps; step++) begin
      timing = 32'h0D00_0000 + 32'(step);
      freq = 32'hF200_0000 - 32'(step);
      index = accepted_ssb + 3'd1;
      restores_before = restore_count;
      unsent_before = restore_unsent;
      in_window_before = restore_in_window;
      restore_watch = 1'b1;

      // Acceptance at the second clk edge after the pin falls, while rst is on its way
      fork
        pulse_rst_n();
        begin
          @(negedge rst_n);
          accept_record(timing, freq, index);
        end
        begin
          @(posedge rst_n);
          @(u_dut.u_registers.restore_toggle);
          #(step * 100);
          presetn = 1'b0;
          #(RESET_PCLK_CYCLES * 10000);
          presetn = 1'b1;
        end
      join

      tries = 0;
      do begin
        apb_read(A_STATUS, data);
        tries++;
      end while (data[0] && tries < 40);
      if (data[0]) begin
        fail($sformatf("step %0d: STATUS.clk_reset stays set", step));
      end
      restore_watch = 1'b0;

      // An update carries record_* to CORR_*
      apb_write(A_EVENTS, 32'h1F, 1'b0);
      pulse_event(0);
      tries = 0;
      do begin
        apb_read(A_EVENTS, data);
        tries++;
      end while (!data[1] && tries < 20);
      if (!data[1]) begin
        fail($sformatf("step %0d: update not in EVENTS", step));
      end
      apb_read(A_CORR_TIMING, data);
      expect_equal($sformatf("step %0d CORR_TIMING", step), data, timing);
      apb_read(A_CORR_FREQ, data);
      expect_equal($sformatf("step %0d CORR_FREQ", step), data, freq);
      apb_read(A_CORR_SSB, data);
      expect_equal($sformatf("step %0d CORR_SSB", step), data, {29'd0, index});
      apb_write(A_EVENTS, 32'h1F, 1'b0);

      if (restore_count != restores_before + 1) begin
        fail($sformatf("step %0d: %0d restores", step, restore_count - restores_before));
      end
      if (restore_unsent != unsent_before) begin
        fail($sformatf("step %0d: restore_valid without a status send", step));
      end
      if (restore_in_window != in_window_before) begin
        hits++;
      end
    end
    $display("presetn after the restore of rst_n: %0d of %0d steps open the clk window at restore_valid", hits,
             steps);
    if (hits == 0) begin
      fail("presetn sweep never opened the clk window at restore_valid");
    end
  endtask

  // presetn alone in mid-job and mid-transfer, toggles at either level
  task check_presetn();
    measuring = 1'b0;
    job_length = 400;
    for (int offset = 0; offset < 40; offset++) begin
      for (int field = 0; field < 9; field++) begin
        apb_write(A_SSB_CTRL + 12'(4 * field), written[field], 1'b0);
      end
      if (offset % 2 == 1) begin
        run_job(32'h0000_0040, 32'h0101_0101, 32'h0000_0010);
      end
      starts_before = job_starts;
      restores_before = restore_count;
      apb_write(A_JOB_SIZE, 32'h0000_0200 + offset, 1'b0);
      apb_write(A_JOB_CODE, 32'h0201_0202, 1'b0);
      apb_write(A_JOB_START, 32'd1, 1'b0);
      fork
        begin
          clk_cycles(offset * 11);
          pulse_presetn();
        end
        begin
          clk_cycles(offset * 7);
          pulse_event(offset % 4);
        end
        begin
          pclk_cycles(offset % 5);
          apb_write(A_SSB_SERVING, 32'd5, 1'b0);
        end
      join
      pclk_cycles(4);

      // The old job runs on, its end unreported, job writes refused until then
      if (job_busy && job_counter > 100) begin
        apb_write(A_JOB_START, 32'd1, 1'b1);
      end
      while (job_busy) begin
        clk_cycles(1);
      end
      pclk_cycles(12);
      if (job_starts != starts_before + 1) begin
        fail($sformatf("presetn at %0d: %0d job starts", offset, job_starts - starts_before));
      end
      if (taken_tbs != 10'(32'h200 + offset)) begin
        fail("job changed its fields under presetn");
      end
      apb_check(A_JOB_STATUS, 32'd0);
      apb_read(A_EVENTS, data);
      if (data[0]) begin
        fail("old job's end reported after presetn");
      end
      if (restore_count != restores_before) begin
        fail("presetn alone restored the engine");
      end

      // The SERVING write may land on either side of presetn
      apb_read(A_SSB_SERVING, data);
      if (data != 32'd0 && data != 32'd5) begin
        fail("SSB_SERVING neither default nor written");
      end
      expected = defaults;
      expected[2] = data;
      check_cfg(expected);
      for (int field = 0; field < 9; field++) begin
        apb_check(A_SSB_CTRL + 12'(4 * field), expected[field]);
      end
      apb_write(A_EVENTS, 32'h1F, 1'b0);
      run_job(32'h0000_0030, 32'h0402_1010, 32'h0000_0200 + offset);
    end
  endtask

  // Both resets, apart by a swept offset
  task check_both_resets();
    for (int offset = -30; offset < 30; offset += 3) begin
      accept_record(32'h0ABC_0000, 32'h0DEF_0000, 3'd2);
      pclk_cycles(8);
      restores_before = restore_count;
      fork
        begin
          if (offset > 0) clk_cycles(offset);
          pulse_rst_n();
        end
        begin
          if (offset < 0) clk_cycles(-offset);
          pulse_presetn();
        end
      join
      wait_clk_ready();
      if (restore_count != restores_before + 1 || seen_timing != 32'd0 || seen_freq != 32'd0) begin
        fail("both resets: restore missing or not zero");
      end
      check_cfg(defaults);
      apb_check(A_EVENTS, 32'd0);
      apb_check(A_CORR_TIMING, 32'd0);
      apb_check(A_CORR_FREQ, 32'd0);
      apb_check(A_CORR_SSB, 32'd0);
      run_job(32'h0000_0008, 32'h0201_0a01, 32'h0000_0008);
    end
  endtask

  // test_mode takes the resets straight from their pins
  task check_test_mode();
    test_mode = 1'b1;
    #100;
    if (rst !== 1'b0) begin
      fail("test_mode: rst set with rst_n high");
    end
    rst_n = 1'b0;
    #1;
    if (rst !== 1'b1) begin
      fail("test_mode: rst does not follow rst_n");
    end
    rst_n = 1'b1;
    #1;
    test_mode = 1'b0;
  endtask

  // presetn alone with the configuration idle and its toggle at either level
  task check_presetn_idle();
    for (int parity = 0; parity < 4; parity++) begin
      for (int write_index = 0; write_index <= parity; write_index++) begin
        apb_write(A_SSB_SERVING, 32'(write_index), 1'b0);
      end
      pclk_cycles(10);
      if (u_dut.u_registers.cfg_toggle != 1'(parity % 2)) begin
        fail("configuration toggle not at the level under test");
      end
      cfg_before = cfg_count;
      starts_before = job_starts;
      pulse_presetn();
      pclk_cycles(20);
      if (cfg_count != cfg_before + 1) begin
        fail($sformatf("presetn with the configuration idle gave %0d configurations",
                       cfg_count - cfg_before));
      end
      if (job_starts != starts_before) begin
        fail("presetn started a job");
      end
      check_cfg(defaults);
      run_job(32'h0000_0018, 32'h0201_0808, 32'h0000_0030);
    end
  endtask

  // presetn that meets the restore after rst_n
  task check_reset_overlap();
    for (int delay = 0; delay < 14; delay++) begin
      restores_before = restore_count;
      pulse_rst_n();
      pclk_cycles(delay);
      pulse_presetn();
      wait_clk_ready();
      if (restore_count != restores_before + 1) begin
        fail($sformatf("presetn %0d cycles after rst_n: %0d restores", delay,
                       restore_count - restores_before));
      end
      check_cfg(defaults);
      run_job(32'h0000_0008, 32'h0201_0a01, 32'h0000_0008);
    end
  endtask

  // SSB write hold right after presetn, while the default configuration goes out
  logic presetn_seen_low = 1'b0;

  always @(negedge presetn) begin
    presetn_seen_low = 1'b1;
  end

  task check_presetn_write_hold();
    int worst;
    worst = 0;
    for (int delay = 0; delay < 80; delay++) begin
      presetn_seen_low = 1'b0;
      fork
        pulse_presetn();
        begin
          #(delay * 1000 + 1);
          @(negedge pclk);
          if (presetn_seen_low && !u_dut.pclk_rst) begin
            apb_write(A_SSB_CELL, 32'(delay), 1'b0);
            if (last_waits > worst) begin
              worst = last_waits;
            end
          end
        end
      join
      pclk_cycles(20);
    end
    if (worst > 8) begin
      fail($sformatf("SSB write after presetn held for %0d cycles", worst));
    end
    $display("SSB write after presetn: pready held up to %0d pclk cycles", worst);
    wait_clk_ready();
  endtask

  // Phases
  initial begin
    power_up();
    check_reset_values();
    check_addresses();
    check_fields();
    check_job();
    check_events();
    check_read_only();
    check_rst_n();
    check_corr_reset();
    check_corr_restore_presetn();
    check_presetn();
    check_presetn_idle();
    check_presetn_write_hold();
    check_both_resets();
    check_reset_overlap();
    check_test_mode();
    $display("STATUS.clk_reset ends at most %0.1f ns after rst_n alone", restore_time_max / 1000.0);
    if (errors == 0) begin
      $display("PASS: pgd_apb unit testbench");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
