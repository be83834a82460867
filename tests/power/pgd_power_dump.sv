// Dump of the design under pgd_tb over the bench's power window, for the power analysis

module pgd_power_dump;

  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      @(posedge pgd_tb.power_window);
      // Two levels reach the pins of every cell and macro of a netlist, which the power analysis annotates.
      $dumpfile(path);
      $dumpvars(2, pgd_tb.dut);
      @(negedge pgd_tb.power_window);
      $dumpflush;
    end
  end

endmodule
