// Signed angle over the symbol spacing by 32 steps of restoring division
module pgd_ssb_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [11:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  logic [31:0] magnitude;
  logic [11:0] remainder;
  logic [12:0] trial;
  logic        negative;
  logic        busy;
  logic [4:0]  step;

  assign trial = {remainder, magnitude[31]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (step == 5'd31);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd31) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The quotient bits shift in behind the dividend bits, so one register holds both.
  always_ff @(posedge clk) begin
    if (start) begin
      negative <= dividend[31];
      magnitude <= dividend[31] ? -dividend : dividend;
      remainder <= '0;
    end else if (busy) begin
      if (trial >= {1'b0, divisor}) begin
        remainder <= 12'(trial - {1'b0, divisor});
        magnitude <= {magnitude[30:0], 1'b1};
      end else begin
        remainder <= trial[11:0];
        magnitude <= {magnitude[30:0], 1'b0};
      end
    end
  end

  assign quotient = negative ? -magnitude : magnitude;

endmodule
