// Behavioural model of the fakeram_256x128 macro: a write replaces the word, a read returns it
`ifndef PGD_MACRO_CLOCKS
`define PGD_MACRO_CLOCKS
// Clock edges that reach any macro with ce_in low, which the testbench reads. The wrappers gate
// each macro clock with its ce, so in functional mode the count must stay at zero.
package pgd_macro_clocks;
  int unsigned deselected_edges = 0;
endpackage
`endif

module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      pgd_macro_clocks::deselected_edges++;
    end
  end

  // A write leaves the read data unknown, as the wrapper's contract says, so that no design
  // can come to rely on the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
