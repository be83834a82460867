// Shift reduction and rotation table.
// The table shift of each read is reduced mod zc by restoring subtraction over three cycles
// (the decision cycle, the port cycle and the read-data cycle), and the turn for the shift
// network is the reduced shift minus the column's stored rotation, mod zc. The column then
// holds the new shift as its rotation, which its write-back, issued later, makes true.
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

  // Cycle 3: last step, turn and table update
  logic [5:0] rotation [52];
  logic [5:0] shift;
  logic [5:0] stored;
  logic [6:0] difference;

  // the reduced shift is below zc, so it fits six bits
  assign shift = 6'(reduce(partial_second_q, zc, 0));
  logic [5:0] rotation_padded [64];

  always_comb begin
    for (int column = 0; column < 64; column++) begin
      rotation_padded[column] = (column < 52) ? rotation[column % 52] : 6'd0;
    end
  end

  assign stored = rotation_padded[column_second_q];
  assign difference = {1'b0, shift} - {1'b0, stored};

  always_ff @(posedge clk) begin
    if (difference[6]) begin
      delta <= 6'(difference + zc);
    end else begin
      delta <= difference[5:0];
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
