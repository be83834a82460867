// Coupled timing and frequency loops of one SSB index, on one shared adder.
// An update reads the index's state from the loop macro (or starts from zero when the
// state is not valid), runs the loop equations as a fixed sequence of adds with
// truncating shifts, forms the coupled drift by 32 shift-add steps, and writes the
// state back. Each step takes two cycles, operands and shift in the first, the add in
// the second. A fetch only reads the state, for the record after a serving change.
module pgd_ssb_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        update,
  input  logic        fetch,
  input  logic [2:0]  index,
  input  logic        load,
  input  logic [31:0] measured_timing,
  input  logic [31:0] measured_freq,
  input  logic [31:0] accepted_timing,
  input  logic [31:0] accepted_freq,
  input  logic [31:0] loop_timing,
  input  logic [31:0] loop_freq,
  input  logic [31:0] loop_coupling,
  output logic        done,
  output logic [31:0] timing,
  output logic [31:0] freq,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [5:0]  ram_addr,
  output logic [27:0] ram_wdata,
  input  logic [27:0] ram_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    OPERATE,
    WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic        updating;
  logic [5:0]  op;
  logic        add_cycle;
  logic [2:0]  word;
  logic [1:0]  capture_valid;
  logic [2:0]  capture_word [2];

  logic [31:0] rate;
  logic [31:0] freq_rate;
  logic [7:0]  count;
  logic [31:0] measured;
  logic [31:0] error;
  logic [31:0] drift;

  // Gear shift: the proportional shift follows the update count up to its setting
  function automatic logic [4:0] gear(input logic [7:0] value, input logic [4:0] limit);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return (length < limit) ? length : limit;
  endfunction

  logic [4:0] timing_shift;
  logic [4:0] freq_shift;
  logic       timing_integral;
  logic       freq_integral;

  // Count is settled well before step 2 uses the shifts
  always_ff @(posedge clk) begin
    timing_shift <= gear(count, loop_timing[4:0]);
    freq_shift <= gear(count, loop_freq[4:0]);
  end

  assign timing_integral = loop_timing[16] & !load;
  assign freq_integral = loop_freq[16] & !load;

  // Shared adder
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [4:0]  alu_shift;
  logic        alu_subtract;
  logic [31:0] alu_shifted;
  logic [31:0] alu_sum;

  always_comb begin
    alu_a = measured;
    alu_b = timing;
    alu_shift = '0;
    alu_subtract = 1'b0;
    case (op)
      6'd0: begin
        alu_a = measured_timing;
        alu_b = accepted_timing;
      end
      6'd1: begin
        alu_a = measured;
        alu_b = timing;
        alu_subtract = 1'b1;
      end
      6'd2: begin
        alu_a = timing;
        alu_b = error;
        alu_shift = timing_shift;
      end
      6'd3: begin
        alu_a = rate;
        alu_b = timing_integral ? error : 32'd0;
        alu_shift = loop_timing[12:8];
      end
      6'd4: begin
        alu_a = measured_freq;
        alu_b = accepted_freq;
      end
      6'd5: begin
        alu_a = measured;
        alu_b = freq;
        alu_subtract = 1'b1;
      end
      6'd6: begin
        alu_a = freq;
        alu_b = error;
        alu_shift = freq_shift;
      end
      6'd7: begin
        alu_a = freq_rate;
        alu_b = freq_integral ? error : 32'd0;
        alu_shift = loop_freq[12:8];
      end
      6'd8: begin
        alu_a = freq;
        alu_b = freq_rate;
      end
      6'd9: begin
        alu_a = timing;
        alu_b = rate;
      end
      default: begin
        alu_a = timing;
        alu_b = drift;
      end
    endcase
  end

  assign alu_shifted = $signed(alu_b) >>> alu_shift;

  // Drift multiply, floor(freq * coupling / 2^32) on 33 bits
  logic [4:0]  bit_index;
  logic        coupling_bit;
  logic        coupling_sign;

  assign bit_index = 5'(op - 6'd10);
  assign coupling_bit = loop_coupling[bit_index];
  assign coupling_sign = coupling_bit & (bit_index == 5'd31);

  // Operand registers
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_carry;
  logic [32:0] drift_term;
  logic        drift_carry;

  always_ff @(posedge clk) begin
    operand_a <= alu_a;
    operand_b <= alu_subtract ? ~alu_shifted : alu_shifted;
    operand_carry <= alu_subtract;
    drift_term <= !coupling_bit ? 33'd0 : coupling_sign ? ~{freq[31], freq} : {freq[31], freq};
    drift_carry <= coupling_sign;
  end

  // Add cycle
  logic [32:0] drift_sum;

  assign alu_sum = operand_a + operand_b + 32'(operand_carry);
  assign drift_sum = {drift[31], drift} + drift_term + 33'(drift_carry);

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      ram_ce <= 1'b0;
      capture_valid <= '0;
    end else begin
      done <= 1'b0;
      ram_ce <= 1'b0;
      capture_valid <= {capture_valid[0], 1'b0};
      capture_word[1] <= capture_word[0];
      case (state)
        IDLE: begin
          word <= '0;
          op <= '0;
          add_cycle <= 1'b0;
          if (update | fetch) begin
            updating <= update;
            state <= (update & load) ? OPERATE : READ;
          end
        end
        READ: begin
          if (word <= 3'd4) begin
            ram_ce <= 1'b1;
            ram_we <= 1'b0;
            ram_addr <= {index, word};
            capture_valid[0] <= 1'b1;
            capture_word[0] <= word;
          end
          word <= word + 3'd1;
          if (word == 3'd6) begin
            word <= '0;
            state <= updating ? OPERATE : FINISH;
          end
        end
        OPERATE: begin
          add_cycle <= !add_cycle;
          if (add_cycle) begin
            op <= op + 6'd1;
            if (op == 6'd42) begin
              state <= WRITE;
            end
          end
        end
        WRITE: begin
          ram_ce <= 1'b1;
          ram_we <= 1'b1;
          ram_addr <= {index, word};
          case (word)
            3'd0: ram_wdata <= timing[27:0];
            3'd1: ram_wdata <= rate[27:0];
            3'd2: ram_wdata <= freq[27:0];
            3'd3: ram_wdata <= freq_rate[27:0];
            default: ram_wdata <= {4'd0, count, freq_rate[31:28], freq[31:28], rate[31:28], timing[31:28]};
          endcase
          word <= word + 3'd1;
          if (word == 3'd4) begin
            state <= FINISH;
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    if ((state == IDLE) & update & load) begin
      timing <= '0;
      rate <= '0;
      freq <= '0;
      freq_rate <= '0;
      count <= '0;
    end else if (capture_valid[1]) begin
      case (capture_word[1])
        3'd0: timing[27:0] <= ram_rdata;
        3'd1: rate[27:0] <= ram_rdata;
        3'd2: freq[27:0] <= ram_rdata;
        3'd3: freq_rate[27:0] <= ram_rdata;
        default: begin
          timing[31:28] <= ram_rdata[3:0];
          rate[31:28] <= ram_rdata[7:4];
          freq[31:28] <= ram_rdata[11:8];
          freq_rate[31:28] <= ram_rdata[15:12];
          count <= (ram_rdata[23:16] == 8'hff) ? 8'hff : ram_rdata[23:16] + 8'd1;
        end
      endcase
    end else if ((state == OPERATE) & add_cycle) begin
      case (op)
        6'd0, 6'd4: measured <= alu_sum;
        6'd1, 6'd5: error <= alu_sum;
        6'd2, 6'd9, 6'd42: timing <= alu_sum;
        6'd3: rate <= alu_sum;
        6'd6, 6'd8: freq <= alu_sum;
        6'd7: freq_rate <= alu_sum;
        default: begin
          drift <= drift_sum[32:1];
        end
      endcase
      if (op == 6'd9) begin
        drift <= '0;
      end
    end
  end

endmodule
