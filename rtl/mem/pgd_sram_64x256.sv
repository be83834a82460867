// Single-port 64x256 SRAM wrapper with its own clock gate
module pgd_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic access;
  logic macro_clk;

  // The macro sees an edge on an access only. During shift its clock runs with ce held low,
  // so that the shift mode still times its pins.
  assign access = ce & ~scan_en;

  pgd_clock_gate u_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (access),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
