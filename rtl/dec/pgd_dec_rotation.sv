// Shift reduction and rotation table.
// The table shift of each read is reduced mod zc by restoring subtraction over three cycles
// (the decision cycle, the port cycle and the read-data cycle), and the turn for the shift
// network is the reduced shift minus the column's stored rotation, mod zc. The stored rotation
// is looked up a cycle before the turn. The column then holds the new shift as its rotation,
// which its write-back, issued later, makes true.
module pgd_dec_rotation (
  input  logic       clk,
  input  logic       job_start,
  input  logic [6:0] zc,

  // decision cycle
  input  logic       issue_update,
  input  logic [5:0] issue_column,
  input  logic [7:0] issue_shift,

  // shift network stage 1, three cycles later
  output logic [5:0] delta
);

  // one restoring step: subtract zc << weight where it fits
  function automatic logic [7:0] reduce(input logic [7:0] value, input logic [6:0] size, input int weight);
    logic [14:0] divisor;
    divisor = {8'd0, size} << weight;
    if ({7'd0, value} >= divisor) begin
      reduce = value - divisor[7:0];
    end else begin
      reduce = value;
    end
  endfunction

  // Cycle 1: weights 6 to 4
  logic [7:0] partial_first;
  logic [7:0] partial_first_q;
  logic       update_first_q;
  logic [5:0] column_first_q;

  assign partial_first = reduce(reduce(reduce(issue_shift, zc, 6), zc, 5), zc, 4);

  always_ff @(posedge clk) begin
    partial_first_q <= partial_first;
    update_first_q <= issue_update;
    column_first_q <= issue_column;
  end

  // Cycle 2: weights 3 to 1
  logic [5:0] rotation [52];
  logic [5:0] shift;
  logic [7:0] partial_second;
  logic [7:0] partial_second_q;
  logic       update_second_q;
  logic [5:0] column_second_q;

  assign partial_second = reduce(reduce(reduce(partial_first_q, zc, 3), zc, 2), zc, 1);

  always_ff @(posedge clk) begin
    partial_second_q <= partial_second;
    update_second_q <= update_first_q;
    column_second_q <= column_first_q;
  end

  // Stored rotation of the column, as the table will hold it in cycle 3. The table write of
  // the read ahead is forwarded, and a job start clears the table, so the early lookup gives
  // the same value as a lookup in cycle 3 would.
  logic [5:0] rotation_padded [64];
  logic [5:0] stored;
  logic [5:0] stored_q;

  always_comb begin
    for (int column = 0; column < 64; column++) begin
      rotation_padded[column] = (column < 52) ? rotation[column % 52] : 6'd0;
    end
  end

  always_comb begin
    if (job_start) begin
      stored = 6'd0;
    end else if (update_second_q && column_second_q == column_first_q) begin
      stored = shift;
    end else begin
      stored = rotation_padded[column_first_q];
    end
  end

  always_ff @(posedge clk) begin
    stored_q <= stored;
  end

  // Cycle 3: last step, turn and table update. The turn is shift - stored, plus zc where that
  // is negative. zc - stored comes from registers and is ready before the last step ends.
  logic [6:0] gap;

  // the reduced shift is below zc, so it fits six bits
  assign shift = 6'(reduce(partial_second_q, zc, 0));
  assign gap = zc - {1'b0, stored_q};

  always_ff @(posedge clk) begin
    if (shift < stored_q) begin
      delta <= 6'({1'b0, shift} + gap);
    end else begin
      delta <= shift - stored_q;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      for (int column = 0; column < 52; column++) begin
        rotation[column] <= 6'd0;
      end
    end else if (update_second_q) begin
      rotation[column_second_q] <= shift;
    end
  end

endmodule
