// Early stop: at the end of each iteration, stop when no lane saw a parity fault or a changed hard decision, or at max_iter
module pgd_dec_early_stop #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             job_start,
  input  logic [3:0]       max_iter,

  input  logic             evaluate,
  input  logic [LANES-1:0] lane_dirty,

  output logic [3:0]       iteration,
  output logic             advance,
  output logic             stop,
  output logic             done,
  output logic [3:0]       iterations,
  output logic             parity_ok
);

  logic clean;

  assign clean = ~|lane_dirty;
  assign stop = evaluate & (clean | (iteration >= max_iter));
  assign advance = evaluate & ~stop;

  always_ff @(posedge clk) begin
    if (job_start) begin
      iteration <= 4'd1;
    end else if (advance) begin
      iteration <= iteration + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= stop;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      iterations <= iteration;
      parity_ok <= clean;
    end
  end

endmodule
