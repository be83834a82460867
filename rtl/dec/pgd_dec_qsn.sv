// Cyclic shift network for any lifting size up to LANES, in two pipeline stages.
// Output lane i takes input lane (i + delta) mod zc. A left shifter by delta and a right
// shifter by zc - delta run side by side, the first stage moving whole groups of eight lanes
// and the second the rest. Input lanes at and above zc are cleared first, so the two results
// can be merged by OR, and output lanes at and above zc are cleared at the end. The second
// stage is registered in the lanes, after the old message has been taken off.
module pgd_dec_qsn #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic               clk,
  input  logic [6:0]         zc,
  input  logic [5:0]         delta,
  input  logic [LANES*8-1:0] data_in,
  output logic [LANES*8-1:0] data_out
);

  logic [7:0] masked [LANES];
  logic [6:0] reverse;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      masked[lane] = (7'(lane) < zc) ? data_in[8*lane +: 8] : 8'd0;
    end
  end

  assign reverse = zc - {1'b0, delta};

  // Stage 1: groups of eight lanes
  logic [7:0] left_coarse [LANES];
  logic [7:0] right_coarse [LANES];
  logic [7:0] left_coarse_q [LANES];
  logic [7:0] right_coarse_q [LANES];
  // The fine steps are registered one-hot, once for each group of eight output lanes, so that
  // stage 2 starts from a register close by with no decode in front of its selects.
  localparam int GROUPS = (LANES + 7) / 8;

  logic [7:0] left_fine_q [GROUPS];
  logic [7:0] right_fine_q [GROUPS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      left_coarse[lane] = 8'd0;
      right_coarse[lane] = 8'd0;
      for (int group = 0; group < 8; group++) begin
        if (delta[5:3] == 3'(group) && lane + 8 * group < LANES) begin
          left_coarse[lane] = masked[lane + 8 * group];
        end
      end
      for (int group = 0; group < 8; group++) begin
        if (reverse[6:3] == 4'(group) && lane >= 8 * group) begin
          right_coarse[lane] = masked[lane - 8 * group];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    left_coarse_q <= left_coarse;
    right_coarse_q <= right_coarse;
    for (int group = 0; group < GROUPS; group++) begin
      left_fine_q[group] <= 8'd1 << delta[2:0];
      right_fine_q[group] <= 8'd1 << reverse[2:0];
    end
  end

  // Stage 2: single lanes and merge
  logic [7:0] merged [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] left;
      logic [7:0] right;
      left = 8'd0;
      right = 8'd0;
      for (int step = 0; step < 8; step++) begin
        if (lane + step < LANES) begin
          left = left | (left_coarse_q[lane + step] & {8{left_fine_q[lane / 8][step]}});
        end
        if (lane >= step) begin
          right = right | (right_coarse_q[lane - step] & {8{right_fine_q[lane / 8][step]}});
        end
      end
      merged[lane] = (7'(lane) < zc) ? (left | right) : 8'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      data_out[8*lane +: 8] = merged[lane];
    end
  end

endmodule
