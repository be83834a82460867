// Formal stand-ins: the clock gate passes the clock and the memory macros give free read data
module pgd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module pgd_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  (* anyseq *) logic [127:0] free_data;

  assign rdata = free_data;

endmodule

module pgd_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  (* anyseq *) logic [255:0] free_data;

  assign rdata = free_data;

endmodule
