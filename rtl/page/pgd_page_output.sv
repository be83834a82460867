// Output unit: reads the hard decisions column by column, runs the CRC over the K' bits
// a bit a cycle and packs the first TBS bits into 64-bit beats, each byte MSB first.
// The last beat waits for the CRC bits that follow the transport block, so that it can
// carry the CRC result.
module pgd_page_output #(parameter int LANES = pgd_pkg::LANES) (
  input  logic             clk,
  input  logic             rst,

  input  logic             active,
  input  logic [9:0]       tbs,
  input  logic             crc16,
  input  logic [6:0]       zc,
  output logic             busy,
  output logic             finished,
  output logic             crc_ok,

  output logic             hd_req,
  output logic [3:0]       hd_col,
  input  logic             hd_valid,
  input  logic [LANES-1:0] hd_bits,

  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [63:0]      dec_data,
  output logic [7:0]       dec_keep,
  output logic             dec_last,
  output logic             dec_crc_ok
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [23:0] CRC24A_POLY = 24'h864CFB;
  localparam logic [23:0] CRC16_POLY = 24'h001021;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_BITS,
    SHIFT,
    LAST_BEAT,
    DONE
  } state_t;

  state_t state;

  logic [LANES-1:0]     bits;
  logic [LANE_BITS-1:0] lane;
  logic [10:0]          count;
  logic [10:0]          kprime;
  logic [63:0]          packer;
  logic                 packer_full;
  logic [23:0]          crc;
  logic                 bit_now;
  logic                 feedback;
  logic                 shifting;
  logic                 output_free;
  logic                 tb_bit;
  logic                 tb_final;
  logic                 kprime_final;
  logic                 column_end;
  logic [5:0]           position;
  logic [2:0]           last_bytes;

  assign kprime = {1'b0, tbs} + (crc16 ? 11'd16 : 11'd24);
  assign output_free = !dec_valid | dec_ready;
  assign bit_now = bits[0];
  assign shifting = (state == SHIFT) & !packer_full;
  assign tb_bit = count < {1'b0, tbs};
  assign tb_final = count == {1'b0, tbs} - 11'd1;
  assign kprime_final = count == kprime - 11'd1;
  assign column_end = {1'b0, lane} == 7'(zc - 7'd1);
  assign position = count[5:0];
  assign last_bytes = 3'(((tbs - 10'd1) >> 3) & 10'd7);

  // CRC, a bit a cycle
  assign feedback = (crc16 ? crc[15] : crc[23]) ^ bit_now;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      crc <= '0;
    end else if (shifting) begin
      crc <= {crc[22:0], 1'b0} ^ (feedback ? (crc16 ? CRC16_POLY : CRC24A_POLY) : 24'd0);
    end
  end

  assign crc_ok = crc16 ? (crc[15:0] == 16'd0) : (crc == 24'd0);

  // Hard decisions of one column
  always_ff @(posedge clk) begin
    if (state == WAIT_BITS && hd_valid) begin
      bits <= hd_bits;
    end else if (shifting) begin
      bits <= bits >> 1;
    end
  end

  // Packer: bit n goes to byte (n mod 64) / 8 at bit 7 - (n mod 8).
  logic        stage_valid;
  logic        stage_load;
  logic        last_staged;
  logic [63:0] stage_data;
  logic [7:0]  stage_keep;
  logic        stage_last;
  logic        stage_crc_ok;
  logic        output_load;

  assign stage_load = !stage_valid & (packer_full | ((state == LAST_BEAT) & !last_staged));

  always_ff @(posedge clk) begin
    if (state == IDLE || (packer_full && stage_load)) begin
      packer <= '0;
    end else if (shifting && tb_bit) begin
      packer[position ^ 6'd7] <= bit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      packer_full <= 1'b0;
    end else if (packer_full && stage_load) begin
      packer_full <= 1'b0;
    end else if (shifting && tb_bit && !tb_final && position == 6'd63) begin
      packer_full <= 1'b1;
    end
  end

  // Staging beat, so that dec_ready only reaches the output register
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      stage_valid <= 1'b0;
      last_staged <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      last_staged <= !packer_full;
    end else if (output_load) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= packer;
      if (packer_full) begin
        stage_keep <= 8'hFF;
        stage_last <= 1'b0;
        stage_crc_ok <= 1'b0;
      end else begin
        stage_keep <= 8'hFF >> (3'd7 - last_bytes);
        stage_last <= 1'b1;
        stage_crc_ok <= crc_ok;
      end
    end
  end

  // Output beat
  logic last_taken;

  assign output_load = stage_valid & output_free;

  // The last handshake is registered, so that dec_ready, which arrives late in the cycle,
  // reaches no more than the output register and this flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= dec_valid & dec_ready & dec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      dec_data <= stage_data;
      dec_keep <= stage_keep;
      dec_crc_ok <= stage_crc_ok;
    end
  end

  // dec_last is a control output, so it is known from reset on even without a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_last <= 1'b0;
    end else if (output_load) begin
      dec_last <= stage_last;
    end
  end

  // Column sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hd_req <= 1'b0;
    end else begin
      hd_req <= 1'b0;
      case (state)
        IDLE: begin
          if (active) begin
            state <= REQUEST;
            hd_req <= 1'b1;
          end
        end
        REQUEST: state <= WAIT_BITS;
        WAIT_BITS: begin
          if (hd_valid) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          if (shifting) begin
            if (kprime_final) begin
              state <= LAST_BEAT;
            end else if (column_end) begin
              state <= REQUEST;
              hd_req <= 1'b1;
            end
          end
        end
        LAST_BEAT: begin
          if (last_taken) begin
            state <= DONE;
          end
        end
        default: begin
          if (!active) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      hd_col <= '0;
      lane <= '0;
      count <= '0;
    end else begin
      if (state == REQUEST) begin
        lane <= '0;
      end
      if (shifting) begin
        lane <= lane + 1'b1;
        count <= count + 11'd1;
        if (column_end) begin
          hd_col <= hd_col + 4'd1;
        end
      end
    end
  end

  assign busy = state != IDLE;
  assign finished = state == DONE;

endmodule
