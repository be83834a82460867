// PBCH DMRS Gold streams and the PSS and SSS sequence registers.
// A setup after each new cell identity steps the eight x2 registers 8 bits a cycle from
// c_init, keeping the states at bit 1600 (stream A, m = 0) and bit 1720 (stream B, m = 60),
// and steps the SSS registers to their cyclic shifts. Every pass reloads the working
// registers from these start states, and each stream then steps 2 bits per DMRS RE.
module pgd_ssb_gold (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  n_id,
  input  logic        setup_start,
  output logic        setup_busy,
  input  logic        pass_start,
  input  logic        step_a,
  input  logic        step_b,
  input  logic        step_pss,
  input  logic        step_sss,
  output logic [15:0] bits_a,
  output logic [15:0] bits_b,
  output logic [3:0]  pss_bits,
  output logic [3:0]  sss_bits
);

  localparam logic [30:0] X1_START_A = 31'h5e485840;
  localparam logic [30:0] X1_START_B = 31'h40dbcc52;
  localparam int SETUP_CYCLES = 215;

  // LFSR steps, bit i holds x(n + i)
  function automatic logic [30:0] x1_step(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[0] ^ next[3], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[0] ^ next[1] ^ next[2] ^ next[3], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [6:0] m_step(input logic [6:0] state, input logic [2:0] tap, input int steps);
    logic [6:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[0] ^ next[tap], next[6:1]};
    end
    return next;
  endfunction

  // Cell identity split
  logic [19:0] third_product;
  logic [8:0]  n_id1;
  logic [1:0]  n_id2;
  logic [1:0]  n_id1_group;
  logic [6:0]  m0;
  logic [6:0]  m1;
  logic [7:0]  n_id_quarter;
  logic [6:0]  pss_start;

  assign third_product = n_id * 10'd683;
  assign n_id1_group = (n_id1 >= 9'd224) ? 2'd2 : (n_id1 >= 9'd112) ? 2'd1 : 2'd0;
  assign n_id_quarter = n_id[9:2];

  // Two register stages from n_id to the shifts. A new n_id is taken three edges before
  // the setup first steps the SSS registers, so m0 and m1 are in place by then, and a
  // pass loads pss_start far later.
  always_ff @(posedge clk) begin
    n_id1 <= third_product[19:11];
    n_id2 <= 2'(n_id - 10'(third_product[19:11] * 2'd3));
    m0 <= 7'(n_id1_group * 4'd15) + 7'(n_id2 * 3'd5);
    m1 <= 7'(n_id1 - 9'(n_id1_group * 7'd112));
    case (n_id2)
      2'd1: pss_start <= 7'h18;
      2'd2: pss_start <= 7'h3f;
      default: pss_start <= 7'h76;
    endcase
  end

  // Setup counter
  logic [7:0] setup_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_busy <= 1'b0;
      setup_count <= '0;
    end else if (setup_start) begin
      setup_busy <= 1'b1;
      setup_count <= '0;
    end else if (setup_busy) begin
      setup_count <= setup_count + 8'd1;
      if (setup_count == 8'(SETUP_CYCLES - 1)) begin
        setup_busy <= 1'b0;
      end
    end
  end

  // x2 registers per hypothesis
  logic [30:0] x1_a;
  logic [30:0] x1_b;
  logic [30:0] start_a [8];
  logic [30:0] start_b [8];
  logic [30:0] work_a [8];
  logic [30:0] work_b [8];

  for (genvar h = 0; h < 8; h++) begin : g_hypothesis
    logic [21:0] c_init;

    assign c_init = {11'(n_id_quarter * 4'(h + 1) + 11'(h + 1)), 11'd0}
                    + 22'((h + 1) * 64) + 22'(n_id[1:0]);

    always_ff @(posedge clk) begin
      if (setup_start) begin
        work_a[h] <= 31'(c_init);
      end else if (setup_busy) begin
        work_a[h] <= x2_step(work_a[h], 8);
      end else if (pass_start) begin
        work_a[h] <= start_a[h];
      end else if (step_a) begin
        work_a[h] <= x2_step(work_a[h], 2);
      end
      if (pass_start) begin
        work_b[h] <= start_b[h];
      end else if (step_b) begin
        work_b[h] <= x2_step(work_b[h], 2);
      end
      if (setup_busy & (setup_count == 8'd199)) begin
        start_a[h] <= x2_step(work_a[h], 8);
      end
      if (setup_busy & (setup_count == 8'(SETUP_CYCLES - 1))) begin
        start_b[h] <= x2_step(work_a[h], 8);
      end
    end

    assign bits_a[2 * h +: 2] = work_a[h][1:0] ^ x1_a[1:0];
    assign bits_b[2 * h +: 2] = work_b[h][1:0] ^ x1_b[1:0];
  end

  // Shared x1 registers
  always_ff @(posedge clk) begin
    if (pass_start) begin
      x1_a <= X1_START_A;
      x1_b <= X1_START_B;
    end else begin
      if (step_a) begin
        x1_a <= x1_step(x1_a, 2);
      end
      if (step_b) begin
        x1_b <= x1_step(x1_b, 2);
      end
    end
  end

  // PSS and SSS sequences, four subcarriers a word
  logic [6:0] sss_start_x0;
  logic [6:0] sss_start_x1;
  logic [6:0] pss_state;
  logic [6:0] sss_x0;
  logic [6:0] sss_x1;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      sss_start_x0 <= 7'h01;
      sss_start_x1 <= 7'h01;
    end else if (setup_busy) begin
      if (7'(setup_count) < m0 && setup_count < 8'd127) begin
        sss_start_x0 <= m_step(sss_start_x0, 4, 1);
      end
      if (7'(setup_count) < m1 && setup_count < 8'd127) begin
        sss_start_x1 <= m_step(sss_start_x1, 1, 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pss_state <= pss_start;
      sss_x0 <= sss_start_x0;
      sss_x1 <= sss_start_x1;
    end else begin
      if (step_pss) begin
        pss_state <= m_step(pss_state, 4, 4);
      end
      if (step_sss) begin
        sss_x0 <= m_step(sss_x0, 4, 4);
        sss_x1 <= m_step(sss_x1, 1, 4);
      end
    end
  end

  assign pss_bits = pss_state[3:0];
  assign sss_bits = sss_x0[3:0] ^ sss_x1[3:0];

endmodule
