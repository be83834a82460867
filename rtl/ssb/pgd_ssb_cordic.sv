// Iterative vectoring CORDIC, 16 steps of two cycles each.
// The vector is first turned by +/-90 degrees into the right half-plane, and every step
// then drives y towards zero with truncating shifts. A step registers the shifted values
// and the arctangent in its first cycle and adds them in its second. The angle is in
// 2^-32 turns.
module pgd_ssb_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x_in,
  input  logic [31:0] y_in,
  output logic        done,
  output logic [31:0] angle
);

  logic signed [31:0] x;
  logic signed [31:0] y;
  logic [4:0]         step;
  logic               busy;
  logic               add_cycle;
  logic [31:0]        atan;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic [31:0]        atan_term;

  always_comb begin
    case (step[3:0])
      4'd0: atan = 32'h20000000;
      4'd1: atan = 32'h12e4051e;
      4'd2: atan = 32'h09fb385b;
      4'd3: atan = 32'h051111d4;
      4'd4: atan = 32'h028b0d43;
      4'd5: atan = 32'h0145d7e1;
      4'd6: atan = 32'h00a2f61e;
      4'd7: atan = 32'h00517c55;
      4'd8: atan = 32'h0028be53;
      4'd9: atan = 32'h00145f2f;
      4'd10: atan = 32'h000a2f98;
      4'd11: atan = 32'h000517cc;
      4'd12: atan = 32'h00028be6;
      4'd13: atan = 32'h000145f3;
      4'd14: atan = 32'h0000a2fa;
      default: atan = 32'h0000517d;
    endcase
  end

  // Shift cycle
  always_ff @(posedge clk) begin
    x_shifted <= x >>> step[3:0];
    y_shifted <= y >>> step[3:0];
    atan_term <= atan;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      add_cycle <= 1'b0;
    end else begin
      done <= busy & add_cycle & (step == 5'd15);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        add_cycle <= 1'b0;
      end else if (busy) begin
        add_cycle <= !add_cycle;
        if (add_cycle) begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in[31] & !y_in[31]) begin
        x <= y_in;
        y <= -x_in;
        angle <= 32'h40000000;
      end else if (x_in[31]) begin
        x <= -y_in;
        y <= x_in;
        angle <= 32'hc0000000;
      end else begin
        x <= x_in;
        y <= y_in;
        angle <= '0;
      end
    end else if (busy & add_cycle) begin
      if (!y[31]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + atan_term;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - atan_term;
      end
    end
  end

endmodule
