// Behavioural model of the fakeram7_64x256 macro: a write replaces the word, a read returns it
`ifndef PGD_MACRO_CLOCKS
`define PGD_MACRO_CLOCKS
// Clock edges that reach any macro with ce_in low, which the testbench reads. The wrappers gate
// each macro clock with its ce, so in functional mode the count must stay at zero.
package pgd_macro_clocks;
  int unsigned deselected_edges = 0;
endpackage
`endif

module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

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
