// Hazard scoreboard of the APP columns: a read marks its column until the column's write-back issues
module pgd_dec_scoreboard (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  input  logic       mark_valid,
  input  logic [5:0] mark_column,
  input  logic       release_valid,
  input  logic [5:0] release_column,

  input  logic [5:0] query_column,
  output logic       query_pending
);

  logic [51:0] pending_q;
  logic [63:0] pending_padded;

  assign pending_padded = {12'd0, pending_q};
  assign query_pending = pending_padded[query_column];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending_q <= 52'd0;
    end else begin
      for (int column = 0; column < 52; column++) begin
        if (mark_valid && mark_column == 6'(column)) begin
          pending_q[column] <= 1'b1;
        end else if (release_valid && release_column == 6'(column)) begin
          pending_q[column] <= 1'b0;
        end
      end
    end
  end

endmodule
