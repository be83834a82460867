// Single-port 64x28 SRAM wrapper with its own clock gate
module pgd_sram_64x28 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0] addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic access;
  logic macro_clk;

  // The macro only sees an edge on an access, and never during shift.
  assign access = ce & ~scan_en;

  pgd_clock_gate u_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk    (macro_clk),
    .ce_in  (access),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
