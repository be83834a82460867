`timescale 1ns/1ps

// Four-state check that no control output of pgd_top is unknown after reset
module pgd_xcheck_tb;

  localparam int RESET_CYCLES = 50;
  localparam int IDLE_CYCLES  = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_re_valid = 1'b0;
  logic        fe_re_ready;
  logic        fe_re_first = 1'b0;
  logic [47:0] fe_re_data = '0;
  logic        fe_corr_valid;
  logic        fe_corr_ready = 1'b0;
  logic [31:0] fe_corr_timing;
  logic [31:0] fe_corr_freq;
  logic [2:0]  fe_corr_ssb;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic        llr_first = 1'b0;
  logic        llr_last = 1'b0;
  logic [47:0] llr_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [63:0] dec_data;
  logic [7:0]  dec_keep;
  logic        dec_last;
  logic        dec_crc_ok;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pgd_top dut (.*);

  int  errors = 0;
  bit  checking = 1'b0;

  initial begin
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #3.137;
    forever begin
      #5 pclk = ~pclk;
    end
  end

  task automatic report(input string message);
    errors++;
    $error("%s at %0t", message, $realtime);
  endtask

  // clk-side control outputs
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({fe_re_ready, fe_corr_valid, llr_ready, dec_valid, dec_last})) begin
        report($sformatf("unknown control output: fe_re_ready %b fe_corr_valid %b llr_ready %b dec_valid %b dec_last %b",
                         fe_re_ready, fe_corr_valid, llr_ready, dec_valid, dec_last));
      end
      if (dec_valid === 1'b1 && $isunknown({dec_crc_ok, dec_keep})) begin
        report("unknown dec_crc_ok or dec_keep with dec_valid");
      end
    end
  end

  // APB outputs
  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      report($sformatf("unknown apb_pready %b or apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  task automatic apb_read_check(input logic [11:0] addr);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 32) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      report($sformatf("read of 0x%03h: apb_pready %b", addr, apb_pready));
    end else if ($isunknown({apb_prdata, apb_pslverr})) begin
      report($sformatf("read of 0x%03h: prdata %h pslverr %b", addr, apb_prdata, apb_pslverr));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    fork
      repeat (IDLE_CYCLES) @(negedge clk);
      begin
        repeat (8) @(negedge pclk);
        apb_read_check(12'h000);
        apb_read_check(12'h004);
        apb_read_check(12'h020);
        apb_read_check(12'h064);
        apb_read_check(12'h070);
      end
    join

    if (errors == 0) begin
      $display("xcheck: no unknown control output in %0d cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
