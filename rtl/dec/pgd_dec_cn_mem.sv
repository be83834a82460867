// Check-node memory: two 256x128 macros holding each layer's 24-bit lane records at words 6l to 6l+5.
// Lanes 0 to LANES/2-1 sit in u_cn0 and the rest in u_cn1, each half packed from bit 0 of word 0
// up. Read words land in the staging record one after the other, and the lanes take it at a layer change.
module pgd_dec_cn_mem #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // accesses, decided one cycle ahead
  input  logic                read_issue,
  input  logic                write_issue,
  input  logic [7:0]          address,
  input  logic [2:0]          word,
  input  logic                write_owed,
  input  logic [2:0]          write_word,
  input  logic [LANES*24-1:0] final_records,

  output logic [LANES*24-1:0] staged_records
);

  localparam int HALF = LANES * 12;

  // halves padded to eight words of 128 bits, of which six are used
  logic [1023:0] final_low;
  logic [1023:0] final_high;

  assign final_low = 1024'(final_records[HALF-1:0]);
  assign final_high = 1024'(final_records[LANES*24-1:HALF]);

  // port registers
  logic         cn_ce_q;
  logic         cn_we_q;
  logic [7:0]   cn_address_q;
  logic [255:0] cn_write_q;
  logic [255:0] cn_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cn_ce_q <= 1'b0;
    end else begin
      cn_ce_q <= read_issue | write_issue;
    end
  end

  always_ff @(posedge clk) begin
    cn_we_q <= write_issue;
    cn_address_q <= address;
  end

  // The write data is taken in every cycle in which a record word is owed, granted or not, so
  // that the port arbitration stays off the 256 enables. A word that loses the port to a read
  // is taken again with its grant, and the macro only uses the register in a write.
  always_ff @(posedge clk) begin
    if (write_owed) begin
      cn_write_q <= {final_high[128*write_word +: 128], final_low[128*write_word +: 128]};
    end
  end

  logic [127:0] rdata_low;
  logic [127:0] rdata_high;

  pgd_sram_256x128 u_cn0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (cn_ce_q),
    .we     (cn_we_q),
    .addr   (cn_address_q),
    .wdata  (cn_write_q[127:0]),
    .rdata  (rdata_low)
  );

  pgd_sram_256x128 u_cn1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (cn_ce_q),
    .we     (cn_we_q),
    .addr   (cn_address_q),
    .wdata  (cn_write_q[255:128]),
    .rdata  (rdata_high)
  );

  always_ff @(posedge clk) begin
    cn_read_q <= {rdata_high, rdata_low};
  end

  // read words: port cycle, read data, staging
  logic       port_read_q;
  logic [2:0] port_word_q;
  logic       data_read_q;
  logic [2:0] data_word_q;
  logic       stage_read_q;
  logic [2:0] stage_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_read_q <= 1'b0;
      data_read_q <= 1'b0;
      stage_read_q <= 1'b0;
    end else begin
      port_read_q <= read_issue;
      data_read_q <= port_read_q;
      stage_read_q <= data_read_q;
    end
  end

  always_ff @(posedge clk) begin
    port_word_q <= word;
    data_word_q <= port_word_q;
    stage_word_q <= data_word_q;
  end

  logic [767:0] staged_low;
  logic [767:0] staged_high;

  // One enable a word, so that every slice of the staging register has a constant place
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (stage_read_q && stage_word_q == 3'(slot)) begin
        staged_low[128*slot +: 128] <= cn_read_q[127:0];
        staged_high[128*slot +: 128] <= cn_read_q[255:128];
      end
    end
  end

  assign staged_records = {staged_high[HALF-1:0], staged_low[HALF-1:0]};

endmodule
