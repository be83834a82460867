`timescale 1ns / 10ps

// Scan shift of the routed pgd_top, with a known pattern through all 16 chains at 100 MHz
module pgd_scan_shift_tb;

  `include "chain_lengths.svh"

  localparam int CHAINS = 16;
  localparam int CLK_CHAINS = 15;
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 128;

  // Chains 0 to 14 shift on clk and chain 15 on pclk, each clock alone, so that a flop on the
  // wrong clock breaks its chain.
  logic shift_clock = 1'b0;
  logic clk_running = 1'b0;
  logic pclk_running = 1'b0;
  wire clk = shift_clock & clk_running;
  wire pclk = shift_clock & pclk_running;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  pgd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_re_valid(1'b0),
    .fe_re_first(1'b0),
    .fe_re_data(48'd0),
    .fe_re_ready(),
    .fe_corr_ready(1'b0),
    .fe_corr_valid(),
    .fe_corr_timing(),
    .fe_corr_freq(),
    .fe_corr_ssb(),
    .llr_valid(1'b0),
    .llr_first(1'b0),
    .llr_last(1'b0),
    .llr_data(48'd0),
    .llr_ready(),
    .dec_ready(1'b0),
    .dec_valid(),
    .dec_last(),
    .dec_data(),
    .dec_keep(),
    .dec_crc_ok(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  initial begin
    #1ms;
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

  // Pattern of each chain from its own xorshift seed
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int moved [CHAINS];

  function automatic bit on_pclk(int chain);
    return chain >= CLK_CHAINS;
  endfunction

  // Shift the chains of one clock while the others must hold. A bit applied before edge t
  // comes out after edge t + length - 1, inverted once for each QN hop.
  task automatic shift(bit pclk_chains);
    int longest;
    int cycles;
    logic [CHAINS-1:0] held;
    logic [31:0] state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_pclk(chain) == pclk_chains && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain].delete();
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain].push_back(state[31]);
      end
    end

    @(negedge shift_clock);
    clk_running = !pclk_chains;
    pclk_running = pclk_chains;
    held = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge shift_clock);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        if (on_pclk(chain) != pclk_chains) begin
          if (scan_out[chain] !== held[chain]) begin
            moved[chain]++;
          end
          continue;
        end
        source = cycle + 1 - CHAIN_LENGTH[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ CHAIN_LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: bit %0d came out as %b after %0d shifts, %b expected", chain, source, scan_out[chain],
                       CHAIN_LENGTH[chain], expected);
            end
          end
        end
      end
    end
    @(negedge shift_clock);
    clk_running = 1'b0;
    pclk_running = 1'b0;
  endtask

  initial begin
    int flops;
    int failed;

    shift(1'b0);
    shift(1'b1);

    flops = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      $display("chain %0d on %s: %0d flops, %s, %0d bits checked, %0d wrong, %0d changes while its clock stood",
               chain, on_pclk(chain) ? "pclk" : "clk", CHAIN_LENGTH[chain], CHAIN_LENGTH[chain][0] ? "inverted" : "not inverted",
               checked[chain], mismatches[chain], moved[chain]);
      if (mismatches[chain] != 0 || moved[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, shifted at %.0f ns", CHAINS, flops, PERIOD_NS);
    end
    $finish;
  end

endmodule
