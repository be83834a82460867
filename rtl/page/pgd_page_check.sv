// Job field check, giving the reject code of the lowest failing check a cycle after the fields
module pgd_page_check #(parameter int LANES = pgd_pkg::LANES) (
  input  logic        clk,
  input  logic [9:0]  tbs,
  input  logic        crc16,
  input  logic [6:0]  zc,
  input  logic [2:0]  ils,
  input  logic [2:0]  qm,
  input  logic [3:0]  max_iter,
  input  logic [15:0] e,
  output logic [3:0]  reject
);

  localparam int CAPACITY = 8192;

  logic        qm_ok;
  logic [6:0]  odd_part;
  logic [2:0]  zc_set;
  logic        zc_set_ok;
  logic        zc_in_set;
  logic [10:0] kprime;
  logic [3:0]  kb;
  logic [1:0]  step;
  logic [10:0] kb_zc;
  logic [10:0] kb_zc_below;
  logic        zc_size_ok;
  logic        qm_ok_held;
  logic        zc_in_set_held;
  logic        e_ok_held;
  logic        iterations_ok_held;
  logic        tbs_ok_held;
  logic [10:0] kprime_held;
  logic [10:0] kb_zc_held;
  logic [10:0] kb_zc_below_held;
  logic        zc_two_held;
  logic        e_mod_ok;
  logic        e_ok;
  logic        iterations_ok;
  logic        tbs_ok;

  // Modulation order
  assign qm_ok = (qm == 3'd2) | (qm == 3'd4) | (qm == 3'd6);

  // Lifting set of zc from its odd part
  always_comb begin
    odd_part = zc;
    for (int i = 0; i < 6; i++) begin
      if (odd_part[0] == 1'b0 && odd_part != 7'd0) begin
        odd_part = odd_part >> 1;
      end
    end
  end

  always_comb begin
    zc_set_ok = 1'b1;
    case (odd_part)
      7'd1: zc_set = 3'd0;
      7'd3: zc_set = 3'd1;
      7'd5: zc_set = 3'd2;
      7'd7: zc_set = 3'd3;
      7'd9: zc_set = 3'd4;
      7'd11: zc_set = 3'd5;
      7'd13: zc_set = 3'd6;
      7'd15: zc_set = 3'd7;
      default: begin
        zc_set = 3'd0;
        zc_set_ok = 1'b0;
      end
    endcase
  end

  assign zc_in_set = zc_set_ok & (zc_set == ils) & (zc >= 7'd2) & (zc <= 7'(LANES));

  // Smallest lifting size with kb * zc >= K'
  assign kprime = {1'b0, tbs} + (crc16 ? 11'd16 : 11'd24);

  // Kb compares TBS against the K' bounds less L, so that no adder sits ahead of the products.
  always_comb begin
    if (tbs > (crc16 ? 10'd624 : 10'd616)) begin
      kb = 4'd10;
    end else if (tbs > (crc16 ? 10'd544 : 10'd536)) begin
      kb = 4'd9;
    end else if (tbs > (crc16 ? 10'd176 : 10'd168)) begin
      kb = 4'd8;
    end else begin
      kb = 4'd6;
    end
  end

  // The next smaller lifting size is zc less 2^step: every size to 16, even sizes to 32,
  // multiples of 4 to 64.
  always_comb begin
    if (zc <= 7'd16) begin
      step = 2'd0;
    end else if (zc <= 7'd32) begin
      step = 2'd1;
    end else begin
      step = 2'd2;
    end
  end

  // Kb takes four values, so each product is a constant multiple of zc. The product below
  // subtracts Kb * 2^step from it instead of multiplying zc less the step, which keeps the
  // subtraction out of the chain. The two differ only at zc = 0, which fails code 2.
  always_comb begin
    case (kb)
      4'd10: begin
        kb_zc = 11'(zc) * 11'd10;
        kb_zc_below = 11'(zc) * 11'd10 - (11'd10 << step);
      end
      4'd9: begin
        kb_zc = 11'(zc) * 11'd9;
        kb_zc_below = 11'(zc) * 11'd9 - (11'd9 << step);
      end
      4'd8: begin
        kb_zc = 11'(zc) * 11'd8;
        kb_zc_below = 11'(zc) * 11'd8 - (11'd8 << step);
      end
      default: begin
        kb_zc = 11'(zc) * 11'd6;
        kb_zc_below = 11'(zc) * 11'd6 - (11'd6 << step);
      end
    endcase
  end

  // The products and compares are split by a register to keep the check within a cycle.
  always_ff @(posedge clk) begin
    qm_ok_held <= qm_ok;
    zc_in_set_held <= zc_in_set;
    e_ok_held <= e_ok;
    iterations_ok_held <= iterations_ok;
    tbs_ok_held <= tbs_ok;
    kprime_held <= kprime;
    kb_zc_held <= kb_zc;
    kb_zc_below_held <= kb_zc_below;
    zc_two_held <= zc == 7'd2;
  end

  assign zc_size_ok = (kb_zc_held >= kprime_held) & (zc_two_held | (kb_zc_below_held < kprime_held));

  // Frame length
  always_comb begin
    case (qm)
      3'd2: e_mod_ok = e[0] == 1'b0;
      3'd4: e_mod_ok = e[1:0] == 2'd0;
      default: e_mod_ok = (e[0] == 1'b0) & (e % 16'd3 == 16'd0);
    endcase
  end

  assign e_ok = (e != 16'd0) & e_mod_ok & (e <= 16'(CAPACITY));

  assign iterations_ok = (max_iter >= 4'd1) & (max_iter <= 4'd8);
  assign tbs_ok = (tbs != 10'd0) & (tbs[2:0] == 3'd0);

  always_comb begin
    if (!qm_ok_held) begin
      reject = 4'd1;
    end else if (!zc_in_set_held) begin
      reject = 4'd2;
    end else if (!zc_size_ok) begin
      reject = 4'd3;
    end else if (!e_ok_held) begin
      reject = 4'd4;
    end else if (!iterations_ok_held) begin
      reject = 4'd5;
    end else if (!tbs_ok_held) begin
      reject = 4'd6;
    end else begin
      reject = 4'd0;
    end
  end

endmodule
