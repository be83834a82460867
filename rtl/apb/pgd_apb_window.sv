// Crossing ignore window: a reset and three cycles after it
module pgd_apb_window (
  input  logic clk,
  input  logic reset,
  output logic window
);

  logic [1:0] count;

  // The count is loaded while the reset is asserted, so it needs no reset of its own
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd3;
    end else if (count != 2'd0) begin
      count <= count - 2'd1;
    end
  end

  assign window = reset | (count != 2'd0);

endmodule
