// Paging decoder with SSB resynchronisation, top level
module pgd_top (
  // Main clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Front-end REs
  input  logic        fe_re_valid,
  output logic        fe_re_ready,
  input  logic        fe_re_first,
  input  logic [47:0] fe_re_data,

  // Timing and frequency corrections
  output logic        fe_corr_valid,
  input  logic        fe_corr_ready,
  output logic [31:0] fe_corr_timing,
  output logic [31:0] fe_corr_freq,
  output logic [2:0]  fe_corr_ssb,

  // Demapper LLRs
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [47:0] llr_data,

  // Decoded transport block
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic [7:0]  dec_keep,
  output logic        dec_last,
  output logic        dec_crc_ok,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
