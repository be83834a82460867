// Reset synchroniser with the test mode bypass
module pgd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic released;

  // The raw pin is the data of the first stage, so assertion and release are both synchronous
  pgd_sync u_sync (
    .clk     (clk),
    .async_in(reset_n),
    .sync_out(released)
  );

  assign rst = test_mode ? !reset_n : !released;

endmodule
