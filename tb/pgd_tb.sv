`timescale 1ns/1ps

// Self-checking top-level testbench of pgd_top
module pgd_tb;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_EVENTS        = 12'h008;
  localparam logic [11:0] ADDR_JOB_SIZE      = 12'h010;
  localparam logic [11:0] ADDR_JOB_CODE      = 12'h014;
  localparam logic [11:0] ADDR_JOB_E         = 12'h018;
  localparam logic [11:0] ADDR_JOB_START     = 12'h01C;
  localparam logic [11:0] ADDR_JOB_STATUS    = 12'h020;
  localparam logic [11:0] ADDR_JOB_CYCLES    = 12'h024;
  localparam logic [11:0] ADDR_SSB_CTRL      = 12'h040;
  localparam logic [11:0] ADDR_SSB_CELL      = 12'h044;
  localparam logic [11:0] ADDR_SSB_SERVING   = 12'h048;
  localparam logic [11:0] ADDR_SSB_THRESHOLD = 12'h04C;
  localparam logic [11:0] ADDR_SSB_SPACING   = 12'h050;
  localparam logic [11:0] ADDR_LOOP_TIMING   = 12'h054;
  localparam logic [11:0] ADDR_LOOP_FREQ     = 12'h058;
  localparam logic [11:0] ADDR_LOOP_COUPLING = 12'h05C;
  localparam logic [11:0] ADDR_SSB_STALE     = 12'h060;
  localparam logic [11:0] ADDR_SSB_STATUS    = 12'h064;
  localparam logic [11:0] ADDR_SSB_METRIC    = 12'h068;
  localparam logic [11:0] ADDR_CORR_TIMING   = 12'h070;
  localparam logic [11:0] ADDR_CORR_FREQ     = 12'h074;
  localparam logic [11:0] ADDR_CORR_SSB      = 12'h078;

  localparam logic [31:0] ID_VALUE = 32'h5047_4403;

  localparam logic [31:0] STATUS_CLK_RESET   = 32'h1;
  localparam logic [31:0] STATUS_JOB_BUSY    = 32'h2;
  localparam logic [31:0] STATUS_SSB_PENDING = 32'h4;

  localparam logic [31:0] JOB_DONE    = 32'h0001_0000;
  localparam logic [31:0] JOB_RUNNING = 32'h0002_0000;

  // Minimum reset lengths
  localparam int CLK_RESET_CYCLES  = 43;
  localparam int PCLK_RESET_CYCLES = 4;

  localparam int CASE_WORDS = 1 << 17;
  localparam int SSB_BEATS  = 480;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        fe_re_valid;
  logic        fe_re_ready;
  logic        fe_re_first;
  logic [47:0] fe_re_data;
  logic        fe_corr_valid;
  logic        fe_corr_ready;
  logic [31:0] fe_corr_timing;
  logic [31:0] fe_corr_freq;
  logic [2:0]  fe_corr_ssb;
  logic        llr_valid;
  logic        llr_ready;
  logic        llr_first;
  logic        llr_last;
  logic [47:0] llr_data;
  logic        dec_valid;
  logic        dec_ready;
  logic [63:0] dec_data;
  logic [7:0]  dec_keep;
  logic        dec_last;
  logic        dec_crc_ok;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pgd_top dut (.*);

  // Run control
  int    errors = 0;
  int    seed = 1;
  string test_name = "";
  real   period_ns = 0.941;
  bit    checks_on = 1'b0;
  logic [31:0] rng_state = 32'h1;

  // APB bus state
  int apb_ticket_next = 0;
  int apb_ticket_served = 0;
  int apb_last_waits = 0;
  int apb_max_waits = 0;

  // Decoded data sink
  typedef struct packed {
    logic        check_data;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        crc_ok;
  } dec_beat_t;

  localparam int DEC_RANDOM   = 0;
  localparam int DEC_HOLD_LOW = 1;
  localparam int DEC_LONG     = 2;

  dec_beat_t dec_expected [$];
  int        dec_mode = DEC_RANDOM;
  int        dec_stall_percent = 0;
  int        dec_run_left = 0;
  logic      dec_run_ready = 1'b1;
  logic      dec_prev_stalled = 1'b0;
  logic [73:0] dec_prev_word = '0;
  logic      rst_n_prev = 1'b0;

  // Vectors
  logic [63:0] paging_words [0:CASE_WORDS-1];
  int          paging_case_at [$];
  bit          paging_loaded = 1'b0;
  logic [63:0] fe_vec_words [0:CASE_WORDS-1];
  int          fe_vec_case_at [$];
  bit          fe_vec_loaded = 1'b0;

  // Figures
  int max_job_cycles = 0;

  // Set while no correction record may arrive
  bit fe_corr_forbidden = 1'b0;

  // The SRAM wrappers clock a macro only for an access, so in idle and after a configuration no
  // macro may see a clock edge with ce_in low. The macro models count such edges.
  int unsigned deselected_seen = 0;

  always @(negedge clk) begin
    if (checks_on && pgd_macro_clocks::deselected_edges != deselected_seen) begin
      tb_fail($sformatf("%0d macro clock edges with ce_in low", pgd_macro_clocks::deselected_edges - deselected_seen));
    end
    deselected_seen = pgd_macro_clocks::deselected_edges;
  end

  // Clocks
  initial begin
    realtime high_time;
    realtime low_time;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // An odd phase keeps pclk edges away from clk edges.
  initial begin
    pclk = 1'b0;
    #3.137;
    forever begin
      #5 pclk = ~pclk;
    end
  end

  // Random numbers
  function automatic logic [31:0] rng_next();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rng_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(rng_next() % limit);
  endfunction

  // Reporting
  task automatic tb_fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
  endtask

  task automatic bench_finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic step(input string name);
    $display("step: %s (at %0t)", name, $realtime);
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  // APB master
  // One server process drives the bus, so each call site only posts a request.
  // Inputs change on falling pclk edges and the response is sampled 1 ns later,
  // so a transfer completes at the rising edge after a sample with pready high.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        immediate;
    logic        check_slverr;
    logic        slverr;
    logic [31:0] data;
    logic [31:0] mask;
  } apb_request_t;

  apb_request_t apb_request;
  bit           apb_pending = 1'b0;
  logic [31:0]  apb_response_data = '0;
  logic         apb_response_slverr = 1'b0;

  initial begin : apb_server
    int waits;
    forever begin
      wait (apb_pending);
      if (!apb_request.immediate) begin
        @(negedge pclk);
      end

      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request.write;
      apb_paddr = apb_request.addr;
      apb_pwdata = apb_request.write ? apb_request.wdata : 32'h0;
      @(negedge pclk);
      apb_penable = 1'b1;
      #1;

      waits = 0;
      while (apb_pready !== 1'b1 && waits <= 64) begin
        @(negedge pclk);
        #1;
        waits++;
      end
      apb_response_data = apb_prdata;
      apb_response_slverr = apb_pslverr;
      apb_last_waits = waits;
      if (waits > apb_max_waits) begin
        apb_max_waits = waits;
      end

      if (waits > 64) begin
        tb_fail($sformatf("APB %s at 0x%03h: pready low for 64 cycles", apb_request.write ? "write" : "read",
                          apb_request.addr));
      end else if (checks_on && ($isunknown(apb_response_data) || $isunknown(apb_response_slverr))) begin
        tb_fail($sformatf("APB access at 0x%03h: unknown prdata or pslverr", apb_request.addr));
      end else if (apb_request.check_slverr && apb_response_slverr !== apb_request.slverr) begin
        tb_fail($sformatf("APB %s 0x%08h at 0x%03h: pslverr %b, expected %b", apb_request.write ? "write" : "read",
                          apb_request.wdata, apb_request.addr, apb_response_slverr, apb_request.slverr));
      end else if ((apb_response_data & apb_request.mask) !== (apb_request.data & apb_request.mask)) begin
        tb_fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", apb_request.addr,
                          apb_response_data, apb_request.data, apb_request.mask));
      end

      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pending = 1'b0;
    end
  end

  // Callers take tickets, so a process that polls in a loop can't starve the others.
  task automatic apb_go(input apb_request_t request);
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    wait (apb_ticket_served == ticket);
    apb_request = request;
    apb_pending = 1'b1;
    wait (!apb_pending);
    apb_ticket_served++;
  endtask

  // Plain access without checks
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit immediate = 1'b0);
    apb_go({write, addr, wdata, immediate, 1'b0, 1'b0, 32'h0, 32'h0});
    rdata = apb_response_data;
    slverr = apb_response_slverr;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_go({1'b1, addr, data, 1'b0, 1'b1, 1'b0, 32'h0, 32'h0});
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] data, input logic slverr);
    apb_go({1'b1, addr, data, 1'b0, 1'b1, slverr, 32'h0, 32'h0});
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_go({1'b0, addr, 32'h0, 1'b0, 1'b1, 1'b0, 32'h0, 32'h0});
    data = apb_response_data;
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask);
    apb_go({1'b0, addr, 32'h0, 1'b0, 1'b1, 1'b0, data, mask});
  endtask

  // Resets
  // Every clk-side ready and valid must be low from the third rising edge after
  // rst_n falls until the reset ends.
  task automatic reset_clk(int cycles = CLK_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (checks_on && cycle >= 3) begin
        if ({fe_re_ready, llr_ready, fe_corr_valid, dec_valid} !== 4'b0000) begin
          tb_fail($sformatf("clk reset cycle %0d: fe_re_ready %b llr_ready %b fe_corr_valid %b dec_valid %b",
                            cycle, fe_re_ready, llr_ready, fe_corr_valid, dec_valid));
        end
      end
    end
    rst_n = 1'b1;
  endtask

  task automatic reset_apb(int pclk_cycles = PCLK_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (pclk_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_both(int clk_cycles = CLK_RESET_CYCLES, int pclk_cycles = PCLK_RESET_CYCLES);
    fork
      reset_clk(clk_cycles);
      reset_apb(pclk_cycles);
    join
  endtask

  // Poll STATUS until the clk domain is out of reset and no SSB configuration is on its way.
  task automatic wait_block_ready(int max_polls = 200);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if ((status & (STATUS_CLK_RESET | STATUS_SSB_PENDING)) == 0) begin
        break;
      end
      polls++;
      if (polls > max_polls) begin
        tb_fail($sformatf("STATUS stays 0x%08h after reset", status));
        break;
      end
    end
  endtask

  `include "pgd_tb_ssb.svh"
  `include "pgd_tb_release11.svh"
  `include "pgd_tb_release12.svh"

  // Decoded data sink
  // Runs on falling edges: dec_ready is chosen first, and a beat counts when
  // dec_valid and the new dec_ready are high, because both then hold up to the
  // next rising edge.
  always @(negedge clk) begin
    logic ready_next;
    dec_beat_t expected;
    logic [73:0] word;

    case (dec_mode)
      DEC_HOLD_LOW: begin
        ready_next = 1'b0;
      end
      DEC_LONG: begin
        if (dec_run_left <= 0) begin
          dec_run_ready = !dec_run_ready;
          dec_run_left = dec_run_ready ? 1 + rng_below(12) : 200 + rng_below(800);
        end
        dec_run_left--;
        ready_next = dec_run_ready;
      end
      default: begin
        ready_next = (rng_below(100) >= dec_stall_percent);
      end
    endcase
    dec_ready = ready_next;

    word = {dec_data, dec_keep, dec_last, dec_crc_ok};
    if (checks_on) begin
      if (rst_n === 1'b1 && rst_n_prev === 1'b1 && dec_prev_stalled) begin
        if (dec_valid !== 1'b1 || word !== dec_prev_word) begin
          tb_fail("dec_* changed while dec_valid was high and dec_ready low");
        end
      end
      if (rst_n === 1'b1 && $isunknown(dec_valid)) begin
        tb_fail("dec_valid unknown");
      end
      if (dec_valid === 1'b1 && ready_next) begin
        if (dec_expected.size() == 0) begin
          tb_fail($sformatf("unexpected dec beat 0x%016h keep %02h last %b", dec_data, dec_keep, dec_last));
        end else begin
          expected = dec_expected.pop_front();
          if (dec_keep !== expected.keep || dec_last !== expected.last) begin
            tb_fail($sformatf("dec beat keep %02h last %b, expected keep %02h last %b",
                              dec_keep, dec_last, expected.keep, expected.last));
          end
          if (expected.check_data) begin
            for (int b = 0; b < 8; b++) begin
              if (expected.keep[b] && dec_data[8*b +: 8] !== expected.data[8*b +: 8]) begin
                tb_fail($sformatf("dec_data 0x%016h, expected 0x%016h (keep %02h)",
                                  dec_data, expected.data, expected.keep));
                break;
              end
            end
            if (expected.last && dec_crc_ok !== expected.crc_ok) begin
              tb_fail($sformatf("dec_crc_ok %b on the last beat, expected %b", dec_crc_ok, expected.crc_ok));
            end
          end
        end
      end
    end
    dec_prev_stalled = checks_on && (dec_valid === 1'b1) && !ready_next;
    dec_prev_word = word;
    rst_n_prev = rst_n;
  end

  task automatic dec_wait_empty(int max_cycles = 200000);
    int waited;
    waited = 0;
    while (dec_expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > max_cycles) begin
        tb_fail($sformatf("%0d dec beats missing", dec_expected.size()));
        dec_expected.delete();
      end
    end
  endtask

  // LLR source
  // Call at a falling clk edge; returns at the falling edge after the beat moved.
  task automatic llr_send(input logic first, input logic last, input logic [47:0] data,
                          input int gap_percent = 0, input int max_wait = 200000);
    logic taken;
    int waited;
    while (gap_percent > 0 && rng_below(100) < gap_percent) begin
      llr_valid = 1'b0;
      @(negedge clk);
    end
    llr_valid = 1'b1;
    llr_first = first;
    llr_last = last;
    llr_data = data;
    waited = 0;
    forever begin
      taken = llr_ready;
      @(negedge clk);
      if (taken === 1'b1) begin
        break;
      end
      waited++;
      if (waited > max_wait) begin
        tb_fail("llr_ready stays low");
        break;
      end
    end
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_last = 1'b0;
  endtask

  task automatic llr_send_word(input logic [63:0] word, input int gap_percent = 0);
    llr_send(word[49], word[48], word[47:0], gap_percent);
  endtask

  // A random LLR frame for jobs that drop it
  task automatic llr_send_junk_frame(int beats, int gap_percent = 0);
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      llr_send(b == 0, b == beats - 1, 48'({rng_next(), rng_next()}), gap_percent);
    end
  endtask

  // Check that llr_ready stays low, with a beat offered all the while.
  task automatic llr_expect_idle(int cycles);
    llr_valid = 1'b1;
    llr_first = 1'b1;
    llr_last = 1'b1;
    llr_data = 48'({rng_next(), rng_next()});
    for (int c = 0; c < cycles; c++) begin
      if (llr_ready !== 1'b0) begin
        tb_fail("llr_ready high while no job waits for LLRs");
        break;
      end
      @(negedge clk);
    end
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_last = 1'b0;
  endtask

  // Paging vectors
  function automatic int paging_llr_beats(int at);
    return int'(paging_words[at][31:16]);
  endfunction

  function automatic int paging_out_beats(int at);
    return int'(paging_words[at][15:0]);
  endfunction

  function automatic int paging_number(int at);
    return int'(paging_words[at][47:32]);
  endfunction

  function automatic logic [31:0] paging_status(int at);
    return paging_words[at + 2][63:32];
  endfunction

  function automatic bit paging_good(int at);
    logic [31:0] status;
    status = paging_status(at);
    return status[11:8] == 0 && status[13:12] == 0;
  endfunction

  task automatic paging_load();
    int fd;
    int at;
    fd = $fopen("tests/cases/paging.memh", "r");
    if (fd == 0) begin
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/paging.memh", paging_words);
    at = 0;
    forever begin
      if (at >= CASE_WORDS - 3) begin
        tb_fail("paging vectors: no end marker");
        break;
      end
      if (paging_words[at] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        break;
      end
      if (paging_words[at][63:48] !== 16'hCA5E) begin
        tb_fail($sformatf("paging vectors: bad header 0x%016h at word %0d", paging_words[at], at));
        break;
      end
      paging_case_at.push_back(at);
      at += 3 + paging_llr_beats(at) + 2 * paging_out_beats(at);
    end
    paging_loaded = paging_case_at.size() > 0;
  endtask

  task automatic need_paging();
    if (!paging_loaded) begin
      tb_fail("tests/cases/paging.memh is missing or empty");
      bench_finish();
    end
  endtask

  // Cheapest accepted case, weighing iterations at 800 cycles
  function automatic int paging_pick_small(int min_out = 1);
    int best;
    int best_cost;
    int cost;
    best = -1;
    best_cost = 0;
    foreach (paging_case_at[i]) begin
      int at;
      at = paging_case_at[i];
      cost = paging_llr_beats(at) + paging_out_beats(at) + 800 * int'(paging_status(at)[3:0]);
      if (paging_good(at) && paging_out_beats(at) >= min_out && (best < 0 || cost < best_cost)) begin
        best = at;
        best_cost = cost;
      end
    end
    if (best < 0) begin
      errors++;
      $display("BENCH FAIL: paging vectors hold no accepted case");
      $error("no accepted paging case");
      best = paging_case_at[0];
    end
    return best;
  endfunction

  // Accepted case with the most output beats, the n-th of equals
  function automatic int paging_pick_long(int skip = 0);
    int best;
    int found;
    best = -1;
    found = 0;
    foreach (paging_case_at[i]) begin
      int at;
      at = paging_case_at[i];
      if (paging_good(at) && (best < 0 || paging_out_beats(at) > paging_out_beats(best))) begin
        best = at;
      end
    end
    if (best < 0) begin
      errors++;
      $display("BENCH FAIL: paging vectors hold no accepted case");
      $error("no accepted paging case");
      return paging_case_at[0];
    end
    foreach (paging_case_at[i]) begin
      int at;
      at = paging_case_at[i];
      if (paging_good(at) && paging_out_beats(at) == paging_out_beats(best)) begin
        if (found == skip) begin
          return at;
        end
        found++;
      end
    end
    return best;
  endfunction

  // Jobs
  function automatic logic [31:0] job_size_word(int tbs, bit crc16);
    return {15'b0, crc16, 6'b0, 10'(tbs)};
  endfunction

  function automatic logic [31:0] job_code_word(int zc, int ils, int rv, int qm, int max_iter);
    return {4'b0, 4'(max_iter), 5'b0, 3'(qm), 2'b0, 2'(rv), 1'b0, 3'(ils), 1'b0, 7'(zc)};
  endfunction

  task automatic job_write_fields(logic [31:0] size, logic [31:0] code, logic [31:0] e);
    apb_write(ADDR_JOB_SIZE, size);
    apb_write(ADDR_JOB_CODE, code);
    apb_write(ADDR_JOB_E, e);
  endtask

  task automatic job_program(int at);
    job_write_fields(paging_words[at + 1][31:0], paging_words[at + 1][63:32], paging_words[at + 2][31:0]);
    apb_write(ADDR_JOB_START, 32'h1);
  endtask

  task automatic dec_expect_case(int at, bit check_data = 1'b1);
    int base;
    dec_beat_t beat;
    base = at + 3 + paging_llr_beats(at);
    for (int k = 0; k < paging_out_beats(at); k++) begin
      beat.check_data = check_data;
      beat.data = paging_words[base + 2 * k];
      beat.keep = paging_words[base + 2 * k + 1][7:0];
      beat.last = paging_words[base + 2 * k + 1][8];
      beat.crc_ok = paging_words[base + 2 * k + 1][9];
      dec_expected.push_back(beat);
    end
  endtask

  task automatic llr_send_case(int at, int gap_percent = 0, int from = 0, int upto = -1);
    int beats;
    beats = (upto < 0) ? paging_llr_beats(at) : upto;
    @(negedge clk);
    for (int b = from; b < beats; b++) begin
      llr_send_word(paging_words[at + 3 + b], gap_percent);
    end
  endtask

  task automatic job_wait_end(output logic [31:0] status, input int max_polls = 6000);
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_JOB_STATUS, status);
      if (status[16] && !status[17]) begin
        break;
      end
      polls++;
      if (polls > max_polls) begin
        tb_fail($sformatf("job does not end, JOB_STATUS 0x%08h", status));
        break;
      end
    end
  endtask

  task automatic events_expect_job_done();
    logic [31:0] events;
    apb_read(ADDR_EVENTS, events);
    if (!events[0]) begin
      tb_fail("EVENTS.job_done not set at the end of a job");
    end
    apb_write(ADDR_EVENTS, 32'h1);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
  endtask

  task automatic job_check(int at, logic [31:0] status, int llr_code = -1, bit check_events = 1'b1);
    logic [31:0] expected;
    logic [31:0] cycles;
    expected = paging_status(at);
    if (llr_code >= 0) begin
      expected[13:12] = 2'(llr_code);
    end
    if (status !== expected) begin
      tb_fail($sformatf("case %0d: JOB_STATUS 0x%08h, expected 0x%08h", paging_number(at), status, expected));
    end
    if (expected[11:8] == 0) begin
      apb_read(ADDR_JOB_CYCLES, cycles);
      if (int'(cycles[15:0]) > max_job_cycles) begin
        max_job_cycles = int'(cycles[15:0]);
      end
    end
    if (check_events) begin
      events_expect_job_done();
    end
  endtask

  task automatic paging_run_case(int at, int gap_percent = 0, bit check_events = 1'b1);
    logic [31:0] status;
    job_program(at);
    dec_expect_case(at);
    llr_send_case(at, gap_percent);
    dec_wait_empty();
    job_wait_end(status);
    job_check(at, status, -1, check_events);
  endtask

  // A job of our own that must be rejected with the given code
  task automatic job_run_rejected(logic [31:0] size, logic [31:0] code, logic [31:0] e, int reject);
    logic [31:0] status;
    job_write_fields(size, code, e);
    apb_write(ADDR_JOB_START, 32'h1);
    llr_send_junk_frame(3 + rng_below(4));
    job_wait_end(status);
    if (status[11:8] != 4'(reject)) begin
      tb_fail($sformatf("size 0x%08h code 0x%08h e %0d: reject %0d, expected %0d",
                        size, code, e, status[11:8], reject));
    end
    events_expect_job_done();
  endtask

  // SSB vectors
  function automatic int fe_vec_bursts(int at);
    return int'(fe_vec_words[at][31:16]);
  endfunction

  function automatic int fe_vec_writes(int at);
    return int'(fe_vec_words[at][15:0]);
  endfunction

  function automatic int fe_vec_burst_at(int at, int burst);
    int position;
    position = at + 1 + fe_vec_writes(at);
    for (int b = 0; b < burst; b++) begin
      position += 1 + SSB_BEATS + (fe_vec_words[position][0] ? 2 : 0);
    end
    return position;
  endfunction

  task automatic fe_vec_load();
    int fd;
    int at;
    fd = $fopen("tests/cases/ssb.memh", "r");
    if (fd == 0) begin
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/ssb.memh", fe_vec_words);
    at = 0;
    forever begin
      if (at >= CASE_WORDS - 1) begin
        tb_fail("SSB vectors: no end marker");
        break;
      end
      if (fe_vec_words[at] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        break;
      end
      if (fe_vec_words[at][63:48] !== 16'h55B0) begin
        tb_fail($sformatf("SSB vectors: bad header 0x%016h at word %0d", fe_vec_words[at], at));
        break;
      end
      fe_vec_case_at.push_back(at);
      at = fe_vec_burst_at(at, fe_vec_bursts(at));
    end
    fe_vec_loaded = fe_vec_case_at.size() > 0;
  endtask

  task automatic need_fe_vec();
    if (!fe_vec_loaded) begin
      tb_fail("tests/cases/ssb.memh is missing or empty");
      bench_finish();
    end
  endtask

  task automatic fe_vec_program(int at);
    for (int r = 0; r < fe_vec_writes(at); r++) begin
      apb_write(fe_vec_words[at + 1 + r][43:32], fe_vec_words[at + 1 + r][31:0]);
    end
  endtask

  // Call at a falling clk edge; returns at the falling edge after the beat moved.
  task automatic fe_send(input logic [63:0] word, input int max_wait = 20000);
    logic taken;
    int waited;
    fe_re_valid = 1'b1;
    fe_re_first = word[48];
    fe_re_data = word[47:0];
    waited = 0;
    forever begin
      taken = fe_re_ready;
      if (fe_corr_forbidden && fe_corr_valid === 1'b1) begin
        tb_fail("fe_corr_valid without an expected record");
        fe_corr_forbidden = 1'b0;
      end
      @(negedge clk);
      if (taken === 1'b1) begin
        break;
      end
      waited++;
      if (waited > max_wait) begin
        tb_fail("fe_re_ready stays low");
        break;
      end
    end
    fe_re_valid = 1'b0;
    fe_re_first = 1'b0;
  endtask

  task automatic fe_send_burst(int burst_at, int from = 0, int upto = SSB_BEATS);
    for (int b = from; b < upto; b++) begin
      fe_send(fe_vec_words[burst_at + 1 + b]);
    end
  endtask

  // Wait for the record of a burst, optionally hold it off, then accept it.
  task automatic fe_expect_record(int burst_at, int hold_cycles = 0);
    logic [63:0] words;
    logic [2:0] index;
    logic [66:0] held;
    int waited;
    words = fe_vec_words[burst_at + 1 + SSB_BEATS];
    index = fe_vec_words[burst_at + 2 + SSB_BEATS][2:0];
    waited = 0;
    while (fe_corr_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        tb_fail("no correction record within 2,000 cycles of the last RE");
        return;
      end
    end
    held = {fe_corr_timing, fe_corr_freq, fe_corr_ssb};
    for (int c = 0; c < hold_cycles; c++) begin
      @(negedge clk);
      if (fe_corr_valid !== 1'b1 || {fe_corr_timing, fe_corr_freq, fe_corr_ssb} !== held) begin
        tb_fail("fe_corr_* changed while fe_corr_ready was low");
        break;
      end
    end
    if (fe_corr_timing !== words[63:32] || fe_corr_freq !== words[31:0] || fe_corr_ssb !== index) begin
      tb_fail($sformatf("record timing 0x%08h freq 0x%08h ssb %0d, expected 0x%08h 0x%08h %0d",
                        fe_corr_timing, fe_corr_freq, fe_corr_ssb, words[63:32], words[31:0], index));
    end
    fe_corr_ready = 1'b1;
    @(negedge clk);
    fe_corr_ready = 1'b0;
  endtask

  // Send bursts of a case; aligned says the caller is already at a falling clk edge.
  task automatic fe_vec_replay(int at, int first_burst, int bursts, int hold_cycles = 0, bit aligned = 1'b0);
    if (!aligned) begin
      @(negedge clk);
    end
    for (int burst = first_burst; burst < first_burst + bursts && burst < fe_vec_bursts(at); burst++) begin
      int burst_at;
      burst_at = fe_vec_burst_at(at, burst);
      fe_send_burst(burst_at);
      if (fe_vec_words[burst_at][0]) begin
        fe_corr_forbidden = 1'b0;
        fe_expect_record(burst_at, hold_cycles);
      end
      fe_corr_forbidden = 1'b1;
    end
  endtask

  // The registers show the last record that the front end took.
  task automatic fe_vec_check_registers(int at, int bursts);
    logic [31:0] timing;
    logic [31:0] events;
    logic [31:0] status;
    int last;
    last = -1;
    for (int burst = 0; burst < bursts && burst < fe_vec_bursts(at); burst++) begin
      if (fe_vec_words[fe_vec_burst_at(at, burst)][0]) begin
        last = fe_vec_burst_at(at, burst);
      end
    end
    if (last < 0) begin
      return;
    end
    timing = ~fe_vec_words[last + 1 + SSB_BEATS][63:32];
    for (int polls = 0; polls < 20 && timing !== fe_vec_words[last + 1 + SSB_BEATS][63:32]; polls++) begin
      apb_read(ADDR_CORR_TIMING, timing);
    end
    apb_read_expect(ADDR_CORR_TIMING, fe_vec_words[last + 1 + SSB_BEATS][63:32], '1);
    apb_read_expect(ADDR_CORR_FREQ, fe_vec_words[last + 1 + SSB_BEATS][31:0], '1);
    apb_read_expect(ADDR_CORR_SSB, {29'b0, fe_vec_words[last + 2 + SSB_BEATS][2:0]}, '1);
    apb_read(ADDR_EVENTS, events);
    if (events[1] !== 1'b1 || events[4] !== 1'b1) begin
      tb_fail($sformatf("EVENTS 0x%08h after accepted records, expected ssb_update and corr_accepted", events));
    end
    apb_write(ADDR_EVENTS, 32'h12);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h12);
    apb_read(ADDR_SSB_STATUS, status);
    if (status[{2'b0, fe_vec_words[last + 2 + SSB_BEATS][2:0]}] !== 1'b1) begin
      tb_fail($sformatf("SSB_STATUS 0x%08h: serving index not valid after its records", status));
    end
  endtask

  // Make sure no record of the last burst turns up.
  task automatic fe_vec_quiet(int cycles = 2100);
    for (int c = 0; c < cycles; c++) begin
      if (fe_corr_forbidden && fe_corr_valid === 1'b1) begin
        tb_fail("fe_corr_valid without an expected record");
        break;
      end
      @(negedge clk);
    end
    fe_corr_forbidden = 1'b0;
  endtask

  // Tests

  task automatic test_workload();
    need_paging();
    ssb_workload_start();
    foreach (paging_case_at[i]) begin
      paging_run_case(paging_case_at[i], 0, 1'b0);
    end
    ssb_workload_wait();
    $display("FIGURE iteration_cycles %0d", max_job_cycles);
  endtask

  task automatic test_paging();
    logic [31:0] status;
    logic [47:0] llrs;
    need_paging();
    dec_stall_percent = 30;
    foreach (paging_case_at[i]) begin
      paging_run_case(paging_case_at[i], 20, 1'b1);
    end
    dec_stall_percent = 0;

    // All-zero codeword with one weak wrong LLR. LLR 2189 of this frame is bit 38 of column 51,
    // which only the last row of base graph 2 checks, so the first iteration corrects it in its
    // last layer and the job must end after exactly two iterations, as the reference model gives.
    step("One weak wrong LLR on the parity bit of the last row");
    job_write_fields(job_size_word(360, 1'b0), job_code_word(48, 1, 0, 2, 8), 32'd2400);
    apb_write(ADDR_JOB_START, 32'h1);
    for (int k = 0; k < 6; k++) begin
      dec_expected.push_back({1'b1, 64'h0, (k == 5) ? 8'h1F : 8'hFF, k == 5, 1'b1});
    end
    @(negedge clk);
    for (int b = 0; b < 300; b++) begin
      for (int l = 0; l < 8; l++) begin
        llrs[6*l +: 6] = (8 * b + l == 2189) ? 6'h3F : 6'd31;
      end
      llr_send(b == 0, b == 299, llrs);
    end
    dec_wait_empty();
    job_wait_end(status);
    if (status !== 32'h0001_0032) begin
      tb_fail($sformatf("weak LLR on the last row: JOB_STATUS 0x%08h, expected 0x00010032", status));
    end
    events_expect_job_done();
    $display("FIGURE iteration_cycles %0d", max_job_cycles);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] ones;
    logic [31:0] threshold_reset;
    logic [31:0] timing_reset;
    logic [31:0] freq_reset;
    logic [31:0] coupling_reset;
    logic slverr;
    logic [11:0] unmapped [0:8];
    logic [11:0] rw_addr [0:11];
    logic [31:0] rw_mask [0:11];
    logic [31:0] base_size;
    logic [31:0] base_code;

    // Reset values
    step("Reset values");
    apb_read_expect(ADDR_ID, ID_VALUE, '1);
    apb_read_expect(ADDR_STATUS, 32'h0, '1);
    apb_read_expect(ADDR_EVENTS, 32'h0, '1);
    apb_read_expect(ADDR_JOB_SIZE, 32'h0, '1);
    apb_read_expect(ADDR_JOB_CODE, 32'h0, '1);
    apb_read_expect(ADDR_JOB_E, 32'h0, '1);
    apb_read_expect(ADDR_JOB_START, 32'h0, '1);
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
    apb_read_expect(ADDR_JOB_CYCLES, 32'h0, '1);
    apb_read_expect(ADDR_SSB_CTRL, 32'h0, '1);
    apb_read_expect(ADDR_SSB_CELL, 32'h0, '1);
    apb_read_expect(ADDR_SSB_SERVING, 32'h0, '1);
    apb_read_expect(ADDR_SSB_SPACING, 32'd1096, '1);
    apb_read_expect(ADDR_SSB_STALE, 32'd16, '1);
    apb_read_expect(ADDR_SSB_STATUS, 32'h0, '1);
    apb_read_expect(ADDR_SSB_METRIC, 32'h0, '1);
    apb_read_expect(ADDR_CORR_TIMING, 32'h0, '1);
    apb_read_expect(ADDR_CORR_FREQ, 32'h0, '1);
    apb_read_expect(ADDR_CORR_SSB, 32'h0, '1);
    threshold_reset = 32'h0080_0000;
    timing_reset = 32'h0001_0703;
    freq_reset = 32'h0001_0703;
    coupling_reset = 32'hFEAE_F52D;
    apb_read_expect(ADDR_SSB_THRESHOLD, threshold_reset, '1);
    apb_read_expect(ADDR_LOOP_TIMING, timing_reset, '1);
    apb_read_expect(ADDR_LOOP_FREQ, freq_reset, '1);
    apb_read_expect(ADDR_LOOP_COUPLING, coupling_reset, '1);

    // Unmapped addresses
    step("Unmapped addresses");
    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h06C, 12'h07C, 12'h080, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, value, slverr);
      if (slverr !== 1'b1 || value !== 32'h0) begin
        tb_fail($sformatf("read of unmapped 0x%03h: pslverr %b data 0x%08h", unmapped[i], slverr, value));
      end
      apb_write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_read_expect(ADDR_JOB_SIZE, 32'h0, '1);
    apb_read_expect(ADDR_SSB_CTRL, 32'h0, '1);

    // Read-write fields; the loop registers have no field list, so their masks are learned
    step("Read-write fields");
    rw_addr = '{ADDR_JOB_SIZE, ADDR_JOB_CODE, ADDR_JOB_E, ADDR_SSB_CTRL, ADDR_SSB_CELL, ADDR_SSB_SERVING,
                ADDR_SSB_THRESHOLD, ADDR_SSB_SPACING, ADDR_LOOP_TIMING, ADDR_LOOP_FREQ, ADDR_LOOP_COUPLING,
                ADDR_SSB_STALE};
    rw_mask = '{32'h0001_03FF, 32'h0F07_377F, 32'h0000_FFFF, 32'h0000_0001, 32'h0000_03FF, 32'h0000_0007,
                32'hFFFF_FFFF, 32'h0000_0FFF, 32'h0, 32'h0, 32'h0, 32'h0000_00FF};
    foreach (rw_addr[i]) begin
      apb_write(rw_addr[i], 32'hFFFF_FFFF);
      apb_read(rw_addr[i], ones);
      if (rw_mask[i] == 0) begin
        rw_mask[i] = ones;
        if (ones == 0) begin
          tb_fail($sformatf("register 0x%03h holds no bits", rw_addr[i]));
        end
      end else if (ones !== rw_mask[i]) begin
        tb_fail($sformatf("register 0x%03h reads 0x%08h after all ones, expected 0x%08h", rw_addr[i], ones, rw_mask[i]));
      end
      apb_write(rw_addr[i], 32'hA5C3_5A3C);
      apb_read_expect(rw_addr[i], 32'hA5C3_5A3C & rw_mask[i], '1);
      apb_write(rw_addr[i], 32'h5A3C_A5C3);
      apb_read_expect(rw_addr[i], 32'h5A3C_A5C3 & rw_mask[i], '1);
      apb_write(rw_addr[i], 32'h0);
      apb_read_expect(rw_addr[i], 32'h0, '1);
    end

    registers_read_only();

    // SSB writes while a configuration is on its way
    step("SSB writes while a configuration is on its way");
    apb_write(ADDR_SSB_CELL, 32'd101);
    apb_read_expect(ADDR_STATUS, STATUS_SSB_PENDING, STATUS_SSB_PENDING);
    apb_write(ADDR_SSB_CELL, 32'd102);
    apb_write(ADDR_SSB_SERVING, 32'd3);
    if (apb_last_waits == 0) begin
      tb_fail("SSB write right after another completed without wait states");
    end
    if (apb_last_waits > 8) begin
      tb_fail($sformatf("SSB write held for %0d pclk cycles", apb_last_waits));
    end
    apb_write(ADDR_SSB_STALE, 32'd5);
    if (apb_last_waits > 8) begin
      tb_fail($sformatf("SSB write held for %0d pclk cycles", apb_last_waits));
    end
    wait_block_ready();
    apb_read_expect(ADDR_SSB_CELL, 32'd102, '1);
    apb_read_expect(ADDR_SSB_SERVING, 32'd3, '1);
    apb_read_expect(ADDR_SSB_STALE, 32'd5, '1);

    // Job registers while a job runs: a rejected job waits for its frame
    step("Job registers while a job runs");
    base_size = job_size_word(360, 1'b0);
    base_code = job_code_word(48, 1, 0, 2, 8);
    job_write_fields(base_size, job_code_word(48, 1, 0, 3, 8), 32'd1200);
    apb_write(ADDR_JOB_START, 32'h1);
    apb_read_expect(ADDR_JOB_STATUS, JOB_RUNNING, JOB_RUNNING | JOB_DONE);
    wait_clk(20);
    apb_read_expect(ADDR_STATUS, STATUS_JOB_BUSY, STATUS_JOB_BUSY);
    apb_write_expect(ADDR_JOB_SIZE, 32'h0, 1'b1);
    apb_write_expect(ADDR_JOB_CODE, 32'h0, 1'b1);
    apb_write_expect(ADDR_JOB_E, 32'h0, 1'b1);
    apb_write_expect(ADDR_JOB_START, 32'h1, 1'b1);
    apb_read_expect(ADDR_JOB_SIZE, base_size, '1);
    apb_read_expect(ADDR_JOB_CODE, job_code_word(48, 1, 0, 3, 8), '1);
    apb_read_expect(ADDR_JOB_E, 32'd1200, '1);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
    llr_send_junk_frame(4);
    job_wait_end(value);
    if (value[11:8] != 4'd1) begin
      tb_fail($sformatf("qm of 3: reject %0d, expected 1", value[11:8]));
    end

    // Events are cleared by writing ones
    step("Events are cleared by writing ones");
    apb_read_expect(ADDR_EVENTS, 32'h1, 32'h1);
    apb_write(ADDR_EVENTS, 32'h0);
    apb_read_expect(ADDR_EVENTS, 32'h1, 32'h1);
    apb_write(ADDR_EVENTS, 32'h1E);
    apb_read_expect(ADDR_EVENTS, 32'h1, 32'h1);
    apb_write(ADDR_EVENTS, 32'h1);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
    apb_read_expect(ADDR_STATUS, 32'h0, STATUS_JOB_BUSY);

    // Reject codes, one faulty field each; TBS 360 with CRC24A needs Zc 48 of set 1
    step("Reject codes, one faulty field each");
    job_run_rejected(base_size, job_code_word(48, 1, 0, 0, 8), 32'd1200, 1);
    job_run_rejected(base_size, job_code_word(48, 0, 0, 2, 8), 32'd1200, 2);
    job_run_rejected(job_size_word(488, 1'b1), job_code_word(64, 0, 0, 2, 8), 32'd1200, 2);
    job_run_rejected(base_size, job_code_word(24, 1, 0, 2, 8), 32'd1200, 3);
    job_run_rejected(job_size_word(376, 1'b1), base_code, 32'd1200, 3);
    job_run_rejected(base_size, base_code, 32'd1201, 4);
    job_run_rejected(base_size, base_code, 32'd0, 4);
    job_run_rejected(base_size, base_code, 32'd8194, 4);
    job_run_rejected(base_size, job_code_word(48, 1, 0, 6, 8), 32'd1204, 4);
    job_run_rejected(base_size, job_code_word(48, 1, 0, 2, 0), 32'd1200, 5);
    job_run_rejected(base_size, job_code_word(48, 1, 0, 2, 9), 32'd1200, 5);
    job_run_rejected(job_size_word(100, 1'b1), job_code_word(20, 2, 0, 2, 8), 32'd600, 6);
    job_run_rejected(job_size_word(0, 1'b1), job_code_word(3, 1, 0, 2, 8), 32'd600, 6);

    // presetn restores the reset values
    step("presetn restores the reset values");
    job_write_fields(32'h0001_00AA, 32'h0102_0304, 32'h0000_1234);
    apb_write(ADDR_SSB_THRESHOLD, ~threshold_reset);
    apb_write(ADDR_LOOP_TIMING, ~timing_reset & rw_mask[8]);
    apb_write(ADDR_LOOP_FREQ, ~freq_reset & rw_mask[9]);
    apb_write(ADDR_LOOP_COUPLING, ~coupling_reset & rw_mask[10]);
    apb_write(ADDR_SSB_SPACING, 32'd2000);
    wait_block_ready();
    reset_apb();
    wait_block_ready();
    apb_read_expect(ADDR_JOB_SIZE, 32'h0, '1);
    apb_read_expect(ADDR_JOB_CODE, 32'h0, '1);
    apb_read_expect(ADDR_JOB_E, 32'h0, '1);
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
    apb_read_expect(ADDR_EVENTS, 32'h0, '1);
    apb_read_expect(ADDR_SSB_CELL, 32'h0, '1);
    apb_read_expect(ADDR_SSB_SERVING, 32'h0, '1);
    apb_read_expect(ADDR_SSB_STALE, 32'd16, '1);
    apb_read_expect(ADDR_SSB_SPACING, 32'd1096, '1);
    apb_read_expect(ADDR_SSB_THRESHOLD, threshold_reset, '1);
    apb_read_expect(ADDR_LOOP_TIMING, timing_reset, '1);
    apb_read_expect(ADDR_LOOP_FREQ, freq_reset, '1);
    apb_read_expect(ADDR_LOOP_COUPLING, coupling_reset, '1);
    apb_read_expect(ADDR_ID, ID_VALUE, '1);

    // test_mode: the register file works with the reset pin in place of its synchroniser,
    // and a presetn pulse shorter than the synchroniser still clears it
    step("test_mode replaces the synchronised reset by its pin");
    @(negedge pclk);
    test_mode = 1'b1;
    repeat (4) @(negedge pclk);
    apb_write(ADDR_JOB_E, 32'h0000_0123);
    apb_read_expect(ADDR_JOB_E, 32'h0000_0123, '1);
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    apb_read_expect(ADDR_JOB_E, 32'h0, '1);
    @(negedge pclk);
    test_mode = 1'b0;
    repeat (4) @(negedge pclk);
    wait_block_ready();
    $display("FIGURE apb_max_wait_cycles %0d", apb_max_waits);
  endtask

  task automatic test_llr_framing();
    int good;
    int other;
    int beats;
    logic [31:0] status;
    logic [63:0] word;
    need_paging();
    good = paging_pick_long();
    other = paging_pick_small();
    beats = paging_llr_beats(good);

    // Junk before llr_first, one junk beat with llr_last among it
    step("Junk before llr_first, one junk beat with llr_last among it");
    job_program(good);
    dec_expect_case(good);
    @(negedge clk);
    for (int b = 0; b < 6; b++) begin
      llr_send(1'b0, b == 2, 48'({rng_next(), rng_next()}), 10);
    end
    llr_send_case(good, 10);
    dec_wait_empty();
    job_wait_end(status);
    job_check(good, status);

    // Long frame: extra beats after the E LLRs are dropped
    step("Long frame");
    job_program(good);
    dec_expect_case(good);
    llr_send_case(good, 0, 0, beats - 1);
    word = paging_words[good + 2 + beats];
    llr_send(word[49], 1'b0, word[47:0]);
    for (int b = 0; b < 5; b++) begin
      llr_send(1'b0, b == 4, 48'({rng_next(), rng_next()}));
    end
    dec_wait_empty();
    job_wait_end(status);
    job_check(good, status, 2);

    // Rejected job, then a good one straight after
    step("Rejected job, then a good one straight after");
    job_run_rejected(job_size_word(360, 1'b0), job_code_word(48, 1, 0, 3, 8), 32'd1200, 1);
    paging_run_case(other);
    job_write_fields(job_size_word(360, 1'b0), job_code_word(48, 1, 0, 2, 9), 32'd1200);
    apb_write(ADDR_JOB_START, 32'h1);
    @(negedge clk);
    for (int b = 0; b < 3; b++) begin
      llr_send(1'b0, 1'b0, 48'({rng_next(), rng_next()}));
    end
    llr_send_junk_frame(8);
    job_wait_end(status);
    if (status[11:8] != 4'd5) begin
      tb_fail($sformatf("max_iter of 9: reject %0d, expected 5", status[11:8]));
    end
    events_expect_job_done();
    paging_run_case(good, 20);

    // Short frame: the missing LLRs count as 0, so only framing and status are checked
    step("Short frame");
    job_program(good);
    dec_expect_case(good, 1'b0);
    llr_send_case(good, 0, 0, beats / 2);
    word = paging_words[good + 3 + beats / 2];
    llr_send(1'b0, 1'b1, word[47:0]);
    dec_wait_empty();
    job_wait_end(status);
    if (status[13:12] != 2'd1 || status[11:8] != 0) begin
      tb_fail($sformatf("short frame: JOB_STATUS 0x%08h, expected llr 1 and reject 0", status));
    end
    events_expect_job_done();

    // clk reset in mid-frame; the rest of that frame reaches the next job first
    step("clk reset in mid-frame");
    job_program(good);
    dec_expect_case(good);
    llr_send_case(good, 0, 0, beats / 2);
    reset_clk();
    dec_expected.delete();
    wait_block_ready();
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING | JOB_DONE);
    job_program(other);
    dec_expect_case(other);
    llr_send_case(good, 0, beats / 2);
    llr_send_case(other);
    dec_wait_empty();
    job_wait_end(status);
    job_check(other, status, -1, 1'b0);
    paging_run_case(good);
  endtask

  // Poll STATUS and note whether clk_reset shows.
  bit status_poll_on = 1'b0;
  bit status_clk_reset_seen = 1'b0;

  task automatic status_poll();
    logic [31:0] status;
    while (status_poll_on) begin
      apb_read(ADDR_STATUS, status);
      if (status[0]) begin
        status_clk_reset_seen = 1'b1;
      end
    end
  endtask

  task automatic test_reset_clk();
    int good;
    int other;
    int beats;
    int ssb_case;
    logic [31:0] status;
    need_paging();
    need_fe_vec();
    good = paging_pick_long();
    other = paging_pick_small(2);
    beats = paging_llr_beats(good);

    // Mid-job, during the LLR frame
    step("Mid-job, during the LLR frame");
    job_program(good);
    dec_expect_case(good);
    llr_send_case(good, 0, 0, beats / 2);
    status_poll_on = 1'b1;
    status_clk_reset_seen = 1'b0;
    fork
      status_poll();
    join_none
    reset_clk();
    llr_expect_idle(60);
    dec_expected.delete();
    apb_write(ADDR_JOB_SIZE, paging_words[other + 1][31:0]);
    wait_block_ready();
    status_poll_on = 1'b0;
    wait_clk(60);
    if (!status_clk_reset_seen) begin
      tb_fail("STATUS.clk_reset never seen during a clk reset");
    end
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING | JOB_DONE);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
    paging_run_case(other);

    // Mid-output, with dec_valid held off
    step("Mid-output, with dec_valid held off");
    dec_mode = DEC_HOLD_LOW;
    job_program(other);
    dec_expect_case(other);
    llr_send_case(other);
    for (int c = 0; dec_valid !== 1'b1; c++) begin
      if (c > 50000) begin
        tb_fail("dec_valid never rises");
        break;
      end
      @(negedge clk);
    end
    wait_clk(4);
    reset_clk();
    dec_expected.delete();
    dec_mode = DEC_RANDOM;
    wait_block_ready();
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING | JOB_DONE);
    apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
    paging_run_case(good, 10);

    // JOB_START while in reset; a longer reset makes the window certain
    step("JOB_START while in reset");
    job_write_fields(paging_words[other + 1][31:0], paging_words[other + 1][63:32], paging_words[other + 2][31:0]);
    fork
      reset_clk(400);
      begin
        status = 32'h0;
        for (int polls = 0; !status[0]; polls++) begin
          if (polls > 30) begin
            tb_fail("STATUS.clk_reset not seen during a long clk reset");
            break;
          end
          apb_read(ADDR_STATUS, status);
        end
        apb_write_expect(ADDR_JOB_START, 32'h1, 1'b1);
        apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING);
      end
    join
    wait_block_ready();
    llr_expect_idle(100);
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING);
    apb_read_expect(ADDR_STATUS, 32'h0, STATUS_JOB_BUSY);

    // Mid-SSB; after the reset the first beat is offered at once
    step("Mid-SSB");
    ssb_case = fe_vec_case_at[0];
    reset_both();
    wait_block_ready();
    fe_vec_program(ssb_case);
    wait_block_ready();
    @(negedge clk);
    fe_send_burst(fe_vec_burst_at(ssb_case, 0), 0, SSB_BEATS / 2);
    reset_clk();
    fe_vec_replay(ssb_case, 0, 4, 0, 1'b1);
    fe_vec_quiet();

    // A job and SSBs side by side after a reset
    step("A job and SSBs side by side after a reset");
    reset_both();
    wait_block_ready();
    fe_vec_program(ssb_case);
    wait_block_ready();
    fork
      paging_run_case(good);
      fe_vec_replay(ssb_case, 0, 3);
    join
    fe_vec_quiet();
    ssb_reset_checks();
  endtask

  task automatic test_reset_apb();
    int good;
    int other;
    int beats;
    int ssb_case;
    logic [31:0] status;
    logic [31:0] unused;
    logic slverr;
    need_paging();
    need_fe_vec();
    good = paging_pick_long();
    other = paging_pick_small();
    beats = paging_llr_beats(good);

    // Mid-job with the start toggle at 1 (one job) and at 0 (two jobs)
    step("Mid-job with the start toggle at 1 (one job) and at 0 (two jobs)");
    for (int jobs = 1; jobs <= 2; jobs++) begin
      reset_both();
      wait_block_ready();
      if (jobs == 2) begin
        paging_run_case(other);
      end
      job_program(good);
      dec_expect_case(good);
      llr_send_case(good, 0, 0, beats / 2);
      reset_apb();
      apb_access(1'b1, ADDR_JOB_SIZE, 32'h0000_0008, unused, slverr, 1'b1);
      if (slverr !== 1'b1) begin
        tb_fail("job register write right after presetn completed without pslverr");
      end
      apb_write_expect(ADDR_JOB_START, 32'h1, 1'b1);
      apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
      apb_read_expect(ADDR_JOB_SIZE, 32'h0, '1);
      apb_read_expect(ADDR_STATUS, STATUS_JOB_BUSY, STATUS_JOB_BUSY);
      llr_send_case(good, 0, beats / 2);
      dec_wait_empty();
      status = STATUS_JOB_BUSY;
      for (int polls = 0; status[1]; polls++) begin
        apb_read(ADDR_STATUS, status);
        if (polls > 2000) begin
          tb_fail("STATUS.job_busy stays high after the job");
          break;
        end
      end
      apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
      apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
      llr_expect_idle(100);
      paging_run_case(other);
    end

    // Idle, with the start toggle at 1 and then at 0
    step("Idle, with the start toggle at 1 and then at 0");
    for (int jobs = 1; jobs <= 2; jobs++) begin
      paging_run_case(other);
      reset_apb();
      apb_read_expect(ADDR_ID, ID_VALUE, '1);
      llr_expect_idle(200);
      apb_read_expect(ADDR_STATUS, 32'h0, STATUS_JOB_BUSY);
      apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
      apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1);
    end
    paging_run_case(good);

    // Mid-SSB, with the configuration toggle at both values
    step("Mid-SSB, with the configuration toggle at both values");
    ssb_case = fe_vec_case_at[0];
    for (int parity = 0; parity < 2; parity++) begin
      int burst_at;
      reset_both();
      wait_block_ready();
      fe_vec_program(ssb_case);
      if (parity == 1) begin
        apb_write(ADDR_SSB_STALE, 32'd16);
      end
      wait_block_ready();
      burst_at = fe_vec_burst_at(ssb_case, 0);
      @(negedge clk);
      fork
        begin
          fe_send_burst(burst_at, 0, SSB_BEATS / 2);
          fe_send_burst(burst_at, SSB_BEATS / 2);
          if (fe_vec_words[burst_at][0]) begin
            fe_expect_record(burst_at);
          end
        end
        begin
          wait_clk(SSB_BEATS / 2);
          reset_apb();
        end
      join
      apb_read_expect(ADDR_SSB_CTRL, 32'h0, '1);
      wait_block_ready();
      fe_vec_program(ssb_case);
      wait_block_ready();
      @(negedge clk);
      fe_corr_forbidden = 1'b1;
      fe_vec_replay(ssb_case, 1, 3);
      fe_vec_quiet();
    end
  endtask

  task automatic test_reset_sweep();
    int quick;
    logic [31:0] status;
    logic [31:0] unused;
    logic slverr;
    need_paging();
    quick = paging_pick_small();

    // Both at the minimum length together
    step("Both at the minimum length together");
    reset_both();
    wait_block_ready();
    paging_run_case(quick);

    for (int offset = 0; offset < 32; offset++) begin
      // rst_n across the JOB_START crossing
      step("rst_n across the JOB_START crossing");
      job_write_fields(paging_words[quick + 1][31:0], paging_words[quick + 1][63:32], paging_words[quick + 2][31:0]);
      @(negedge pclk);
      fork
        apb_access(1'b1, ADDR_JOB_START, 32'h1, unused, slverr);
        begin
          wait_clk(offset);
          reset_clk();
        end
      join
      wait_block_ready();
      llr_expect_idle(30);
      apb_read_expect(ADDR_JOB_STATUS, 32'h0, JOB_RUNNING);
      apb_read_expect(ADDR_STATUS, 32'h0, STATUS_JOB_BUSY);
      apb_write(ADDR_EVENTS, 32'h1F);

      // rst_n across the completion crossing
      step("rst_n across the completion crossing");
      job_program(quick);
      dec_expect_case(quick);
      llr_send_case(quick);
      dec_wait_empty();
      wait_clk(offset);
      reset_clk();
      wait_block_ready();
      apb_read(ADDR_JOB_STATUS, status);
      if (status[17]) begin
        tb_fail($sformatf("offset %0d: JOB_STATUS.running after a clk reset", offset));
      end else if (status[16] && status !== paging_status(quick)) begin
        tb_fail($sformatf("offset %0d: JOB_STATUS 0x%08h, expected 0x%08h", offset, status, paging_status(quick)));
      end
      apb_write(ADDR_EVENTS, 32'h1F);

      step("rst_n across an SSB configuration crossing");
      @(negedge pclk);
      fork
        apb_write(ADDR_SSB_SERVING, 32'(offset % 8));
        begin
          wait_clk(offset);
          reset_clk();
        end
      join
      wait_block_ready();
      apb_read_expect(ADDR_SSB_SERVING, 32'(offset % 8), '1);
      apb_write(ADDR_SSB_STALE, 32'd16);
      apb_write(ADDR_SSB_STALE, 32'd16);
      if (apb_last_waits > 8) begin
        tb_fail($sformatf("offset %0d: SSB write held for %0d pclk cycles after a clk reset", offset, apb_last_waits));
      end
    end
    paging_run_case(quick);

    step("Overlapping resets, presetn starting later each time");
    for (int offset = 0; offset <= 40; offset += 10) begin
      fork
        reset_clk();
        begin
          wait_clk(offset);
          reset_apb();
        end
      join
      wait_block_ready();
      apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
      paging_run_case(quick);
    end
  endtask

  task automatic test_backpressure();
    int ssb_case;
    need_paging();
    need_fe_vec();
    dec_mode = DEC_LONG;
    paging_run_case(paging_pick_long(0), 10);
    paging_run_case(paging_pick_long(1), 10);
    dec_mode = DEC_RANDOM;

    // Records held off for a while
    step("Records held off for a while");
    ssb_case = fe_vec_case_at[0];
    reset_both();
    wait_block_ready();
    fe_vec_program(ssb_case);
    wait_block_ready();
    @(negedge clk);
    fe_vec_replay(ssb_case, 0, 4, 3000);
    fe_vec_quiet();
    fe_vec_check_registers(ssb_case, 4);
  endtask

  task automatic test_ssb_cases();
    ssb_replay_cases();
    ssb_second_review_tests();
  endtask

  task automatic test_loop();
    ssb_closed_loop();
  endtask

  // Power scenarios
  // Each test opens a window of steady activity. The bench writes no file: with +vcd, the power
  // runs' own dump module records the design while power_window is set, and the run ends with it.
  localparam int POWER_N_ID  = 302;
  localparam int POWER_INDEX = 2;

  bit      power_window = 1'b0;
  realtime power_window_start = 0.0;

  task automatic power_configure();
    apb_write(ADDR_SSB_CELL, 32'(POWER_N_ID));
    apb_write(ADDR_SSB_SERVING, 32'(POWER_INDEX));
    apb_write(ADDR_SSB_CTRL, 32'h1);
    job_write_fields(job_size_word(360, 1'b0), job_code_word(48, 1, 0, 2, 8), 32'd1200);
    wait_block_ready();
    apb_read_expect(ADDR_SSB_CTRL, 32'h1, '1);
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
    fe_corr_ready = 1'b1;
  endtask

  task automatic power_window_open();
    power_window_start = $realtime;
    power_window = 1'b1;
    step("power window opens");
  endtask

  task automatic power_window_close();
    $display("FIGURE power_window_ns %.3f", $realtime - power_window_start);
    power_window = 1'b0;
    if ($test$plusargs("vcd=")) begin
      #0;
      bench_finish();
    end
  endtask

  // Both engines configured and idle, clocks running, no traffic on any port
  task automatic test_idle();
    int cycles;
    if (!$value$plusargs("power_cycles=%d", cycles)) begin
      cycles = 10000;
    end
    power_configure();
    apb_read_expect(ADDR_STATUS, 32'h0, '1);
    apb_read_expect(ADDR_EVENTS, 32'h0, '1);
    wait_clk(200);

    power_window_open();
    for (int c = 0; c < cycles; c++) begin
      if ({fe_re_ready, llr_ready, fe_corr_valid, dec_valid} !== 4'b1000) begin
        tb_fail($sformatf("idle: fe_re_ready %b llr_ready %b fe_corr_valid %b dec_valid %b", fe_re_ready, llr_ready,
                          fe_corr_valid, dec_valid));
        break;
      end
      @(negedge clk);
    end
    power_window_close();
  endtask

  // SSBs of the serving index at a fixed spacing, each answered by a record, no paging job.
  // The warm-up SSBs come back to back, and the window starts once the loop has converged.
  task automatic test_ssb_track();
    int bursts;
    int spacing;
    int warm_up;
    longint start;
    real true_samples;
    real true_hz;
    if (!$value$plusargs("power_bursts=%d", bursts)) begin
      bursts = 4;
    end
    if (!$value$plusargs("burst_cycles=%d", spacing)) begin
      spacing = 4000;
    end
    warm_up = 4;
    power_configure();
    ssb_watch = 1'b1;
    true_samples = 0.3;
    true_hz = 40.0;

    for (int burst = 0; burst < warm_up + bursts; burst++) begin
      if (burst == warm_up) begin
        wait_clk(200);
        power_window_open();
      end
      start = ssb_cycle;
      ssb_send_synth(POWER_N_ID, POWER_INDEX, true_samples, true_hz, 1'b1);
      if (burst >= warm_up - 1) begin
        ssb_check_near(true_samples, true_hz, POWER_INDEX, $sformatf("tracking burst %0d", burst));
      end
      if (burst >= warm_up) begin
        if (ssb_cycle > start + longint'(spacing)) begin
          tb_fail($sformatf("burst %0d took %0d cycles, more than its spacing of %0d", burst, ssb_cycle - start,
                            spacing));
        end
        while (ssb_cycle < start + longint'(spacing)) begin
          @(negedge clk);
        end
      end
      true_samples += 0.05;
      true_hz -= 2.0;
    end
    ssb_watch = 1'b0;
    $display("FIGURE power_burst_cycles %0d", spacing);
    $display("FIGURE power_bursts %0d", bursts);
    power_window_close();
    apb_read_expect(ADDR_JOB_STATUS, 32'h0, '1);
  endtask

  // Each test runs in a process of its own, because Verilator inlines every task call
  // and one process that held all tests took half an hour to compile.
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "loop", "ssb_cases", "paging", "registers", "llr_framing", "reset_clk", "reset_apb", "reset_sweep", "backpressure", "idle", "ssb_track", "reset_corr"})) begin
      tb_fail($sformatf("unknown test '%s'", test_name));
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "loop") begin
      test_loop();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ssb_cases") begin
      test_ssb_cases();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "paging") begin
      test_paging();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "llr_framing") begin
      test_llr_framing();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_corr") begin
      test_reset_corr();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      test_idle();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ssb_track") begin
      test_ssb_track();
      run_finished = 1'b1;
    end
  end

  // Watchdog
  initial begin
    #1ms;
    tb_fail("watchdog: run took more than 1 ms");
    bench_finish();
  end

  // Dispatcher
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    fe_re_valid = 1'b0;
    fe_re_first = 1'b0;
    fe_re_data = '0;
    fe_corr_ready = 1'b0;
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_last = 1'b0;
    llr_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    checks_on = 1'b0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    paging_load();
    fe_vec_load();

    // Power-up reset, longer than the minimum
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_block_ready();
    checks_on = 1'b1;
    apb_read_expect(ADDR_ID, ID_VALUE, '1);
    $display("test %s, seed %0d, %0d paging and %0d SSB cases", test_name, seed,
             paging_case_at.size(), fe_vec_case_at.size());

    run_started = 1'b1;
    wait (run_finished);

    wait_clk(20);
    if (dec_expected.size() != 0) begin
      tb_fail($sformatf("%0d dec beats never came", dec_expected.size()));
    end
    bench_finish();
  end

endmodule
