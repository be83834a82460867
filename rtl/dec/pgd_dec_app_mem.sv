// APP memory: two 64x256 macros, lanes 0 to LANES/2-1 in u_app0, with the lane read and write registers at their pins
module pgd_dec_app_mem #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               busy,

  // load port, idle only
  input  logic               load_ce,
  input  logic               load_we,
  input  logic [5:0]         load_col,
  input  logic [LANES*8-1:0] load_wdata,
  output logic [LANES*8-1:0] load_rdata,

  // decoder accesses, decided one cycle ahead
  input  logic               read_issue,
  input  logic               write_issue,
  input  logic [5:0]         address,
  input  logic [LANES*8-1:0] write_data,
  output logic [LANES*8-1:0] read_data
);

  localparam int HALF = LANES * 4;

  logic               access_ce_q;
  logic               access_we_q;
  logic [5:0]         access_address_q;
  logic [LANES*8-1:0] app_write_q;
  logic [LANES*8-1:0] app_read_q;

  always_ff @(posedge clk) begin
    access_ce_q <= read_issue | write_issue;
    access_we_q <= write_issue;
    access_address_q <= address;
  end

  // The lanes hold L_new from the cycle before the write is issued, so the write registers take
  // it without an enable and stay a plain transfer from the lanes to the macro pins.
  always_ff @(posedge clk) begin
    app_write_q <= write_data;
  end

  // macro pins, with the load port while the decoder is idle
  logic               macro_ce;
  logic               macro_we;
  logic [5:0]         macro_address;
  logic [LANES*8-1:0] macro_wdata;
  logic [LANES*8-1:0] macro_rdata;
  logic [255:0]       rdata_low;
  logic [255:0]       rdata_high;

  assign macro_ce = access_ce_q | (load_ce & ~busy);
  assign macro_we = access_ce_q ? access_we_q : load_we;
  assign macro_address = access_ce_q ? access_address_q : load_col;
  assign macro_wdata = access_ce_q ? app_write_q : load_wdata;

  pgd_sram_64x256 u_app0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (macro_ce),
    .we     (macro_we),
    .addr   (macro_address),
    .wdata  (256'(macro_wdata[HALF-1:0])),
    .rdata  (rdata_low)
  );

  pgd_sram_64x256 u_app1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (macro_ce),
    .we     (macro_we),
    .addr   (macro_address),
    .wdata  (256'(macro_wdata[LANES*8-1:HALF])),
    .rdata  (rdata_high)
  );

  assign macro_rdata = {rdata_high[HALF-1:0], rdata_low[HALF-1:0]};
  assign load_rdata = macro_rdata;

  always_ff @(posedge clk) begin
    app_read_q <= macro_rdata;
  end

  assign read_data = app_read_q;

endmodule
