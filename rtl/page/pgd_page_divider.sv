// Sequential restoring divider, one quotient bit a cycle
module pgd_page_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [11:0] divisor,
  output logic        busy,
  output logic [15:0] quotient,
  output logic [11:0] remainder
);

  logic [4:0]  count;
  logic [15:0] shifter;
  logic [11:0] partial;
  logic [11:0] held_divisor;
  logic [12:0] trial;
  logic        fits;

  assign trial = {partial, shifter[15]};
  assign fits = trial >= {1'b0, held_divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd16;
    end else if (busy) begin
      count <= count - 5'd1;
      busy <= count != 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shifter <= dividend;
      partial <= '0;
      held_divisor <= divisor;
    end else if (busy) begin
      shifter <= {shifter[14:0], fits};
      partial <= fits ? 12'(trial - {1'b0, held_divisor}) : trial[11:0];
    end
  end

  assign quotient = shifter;
  assign remainder = partial;

endmodule
