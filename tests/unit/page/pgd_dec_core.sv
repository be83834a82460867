// Behavioural stand-in for the decoder core: keeps the APP image, decodes nothing and
// returns the signs of the loaded APP values as hard decisions.
module pgd_dec_core #(parameter int LANES = pgd_pkg::LANES) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [6:0]         zc,
  input  logic [2:0]         ils,
  input  logic [3:0]         max_iter,
  input  logic               load_ce,
  input  logic               load_we,
  input  logic [5:0]         load_col,
  input  logic [LANES*8-1:0] load_wdata,
  output logic [LANES*8-1:0] load_rdata,
  input  logic               start,
  output logic               busy,
  output logic               done,
  output logic [3:0]         iterations,
  output logic               parity_ok,
  output logic [15:0]        iteration_cycles,
  input  logic               hd_req,
  input  logic [3:0]         hd_col,
  output logic               hd_valid,
  output logic [LANES-1:0]   hd_bits
);

  logic [LANES*8-1:0] app [64];
  logic [5:0] countdown;
  logic [1:0] hd_pipe;
  logic [3:0] hd_col_held;

  // rdata after a write is garbage, as in the macro, to catch a read-after-write slip.
  always_ff @(posedge clk) begin
    if (load_ce) begin
      if (load_we) begin
        app[load_col] <= load_wdata;
        load_rdata <= ~load_wdata;
      end else begin
        load_rdata <= app[load_col];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      countdown <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        countdown <= 6'd40;
      end else if (busy) begin
        countdown <= countdown - 6'd1;
        if (countdown == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // APP image at the start, against the model's (+app=FILE)
  logic [LANES*8-1:0] app_expected [1 << 13];
  bit check_app = 1'b0;
  int app_base = 0;
  int app_errors = 0;

  initial begin
    string app_path;
    if ($value$plusargs("app=%s", app_path)) begin
      check_app = 1'b1;
      $readmemh(app_path, app_expected);
    end
  end

  always @(posedge clk) begin
    if (check_app && start && !rst) begin
      for (int column = 0; column < 52; column++) begin
        if (app[column] !== app_expected[app_base + column]) begin
          $error("APP column %0d of decoded job %0d differs\n  got %h\n  exp %h", column,
                 app_base / 52, app[column], app_expected[app_base + column]);
          app_errors = app_errors + 1;
        end
      end
      app_base = app_base + 52;
    end
  end

  assign iterations = 4'd0;
  assign parity_ok = 1'b0;
  assign iteration_cycles = 16'(zc) + 16'(ils) + 16'(max_iter) + 16'(scan_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_pipe <= '0;
    end else begin
      hd_pipe <= {hd_pipe[0], hd_req};
    end
    if (hd_req) begin
      hd_col_held <= hd_col;
    end
  end

  assign hd_valid = hd_pipe[1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hd_bits[lane] = app[hd_col_held][8*lane + 7];
    end
  end

endmodule
