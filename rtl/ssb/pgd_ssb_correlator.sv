// PSS and SSS metric and the DMRS products of the eight SSB index hypotheses.
// Each buffer word arrives with its symbol and word position. PSS and SSS words add
// into two-word coherent segments whose power builds the metric. The DMRS RE of each
// word feeds one complex multiplier, which forms y(k-4) conj(y(k)) within a symbol and,
// in the slot after each symbol 3 word, y3(k) conj(y1(k)). Every hypothesis turns the
// product by its multiple of 90 degrees and adds it to its slope or cross accumulator.
module pgd_ssb_correlator (
  input  logic         clk,
  input  logic         pass_start,
  input  logic [1:0]   lane,

  // Word stream
  input  logic         word_valid,
  input  logic [1:0]   word_symbol,
  input  logic [5:0]   word_position,
  input  logic         word_cross,
  input  logic         word_correction,
  input  logic [127:0] word_data,

  // Sequences
  input  logic [15:0]  bits_a,
  input  logic [15:0]  bits_b,
  input  logic [3:0]   pss_bits,
  input  logic [3:0]   sss_bits,
  output logic         step_a,
  output logic         step_b,
  output logic         step_pss,
  output logic         step_sss,

  // Results
  output logic [31:0]  metric,
  output logic [31:0]  correction_timing,
  output logic [31:0]  correction_freq,
  input  logic [2:0]   select,
  output logic [24:0]  slope_re,
  output logic [24:0]  slope_im,
  output logic [24:0]  cross_re,
  output logic [24:0]  cross_im
);

  // Rotation code of conj(d_a) d_b: 0 is 1, 1 is j, 2 is -1, 3 is -j
  function automatic logic [1:0] rotation(input logic [1:0] a, input logic [1:0] b);
    if ((a[0] ^ b[0]) == (a[1] ^ b[1])) begin
      return (a[0] ^ b[0]) ? 2'd2 : 2'd0;
    end
    return (a[0] ^ b[1]) ? 2'd3 : 2'd1;
  endfunction

  // Word decode
  logic        word_re;
  logic        sequence_word;
  logic        pss_word;
  logic        sss_word;
  logic        segment_start;
  logic        segment_end;
  logic        dmrs_a;
  logic        dmrs_b;
  logic        slope_valid;
  logic [23:0] dmrs_re;

  assign word_re = word_valid & !word_cross & !word_correction;
  assign sequence_word = (word_position >= 6'd14) & (word_position <= 6'd45);
  assign pss_word = word_re & (word_symbol == 2'd0) & sequence_word;
  assign sss_word = word_re & (word_symbol == 2'd2) & sequence_word;
  assign segment_start = !word_position[0];
  assign segment_end = word_position[0];
  assign dmrs_a = word_re & (word_symbol == 2'd1);
  assign dmrs_b = word_re & ((word_symbol == 2'd3)
                  | ((word_symbol == 2'd2) & ((word_position < 6'd12) | (word_position >= 6'd48))));
  assign slope_valid = (dmrs_a | dmrs_b) & (word_position != 6'd0)
                       & !((word_symbol == 2'd2) & (word_position == 6'd48));
  assign dmrs_re = word_data[24 * lane +: 24];

  assign step_a = dmrs_a;
  assign step_b = dmrs_b;
  assign step_pss = pss_word;
  assign step_sss = sss_word;

  // Coherent segments
  logic [3:0]         lane_signs;
  logic [3:0]         lane_used;
  logic signed [12:0] sequence_pair_i [2];
  logic signed [12:0] sequence_pair_q [2];
  logic [2:0]         sequence_negations;
  logic               sequence_valid;
  logic               sequence_start;
  logic               sequence_end;
  logic signed [15:0] lane_sum_i;
  logic signed [15:0] lane_sum_q;
  logic signed [15:0] lane_total_i;
  logic signed [15:0] lane_total_q;
  logic               total_valid;
  logic               total_start;
  logic               total_end;
  logic signed [15:0] segment_i;
  logic signed [15:0] segment_q;
  logic signed [15:0] segment_next_i;
  logic signed [15:0] segment_next_q;

  // Only sequence words use the sums, so the symbol alone picks the signs
  assign lane_signs = (word_symbol == 2'd0) ? pss_bits : sss_bits;
  assign lane_used = (word_position == 6'd45) ? 4'b0111 : 4'b1111;

  // Signed lane terms and the sums of lanes 0, 1 and of lanes 2, 3, then the lane sums,
  // then the segment add. A negated lane is kept as its complement, and the count of
  // negated lanes adds the missing ones. The pair sums sit in the first stage, which has
  // the room, so the second adds three numbers instead of five.
  logic [95:0]        lane_terms;
  logic [2:0]         lane_negations;
  logic signed [12:0] lane_pair_i [2];
  logic signed [12:0] lane_pair_q [2];

  always_comb begin
    lane_terms = '0;
    lane_negations = '0;
    for (int l = 0; l < 4; l++) begin
      if (lane_used[l]) begin
        lane_terms[24 * l +: 24] = word_data[24 * l +: 24] ^ {24{lane_signs[l]}};
        lane_negations = lane_negations + 3'(lane_signs[l]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      lane_pair_i[p] = 13'(signed'(lane_terms[48 * p +: 12]))
                       + 13'(signed'(lane_terms[48 * p + 24 +: 12]));
      lane_pair_q[p] = 13'(signed'(lane_terms[48 * p + 12 +: 12]))
                       + 13'(signed'(lane_terms[48 * p + 36 +: 12]));
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      sequence_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sequence_valid <= pss_word | sss_word;
      total_valid <= sequence_valid;
    end
    sequence_start <= segment_start;
    sequence_end <= segment_end;
    sequence_pair_i <= lane_pair_i;
    sequence_pair_q <= lane_pair_q;
    sequence_negations <= lane_negations;
    total_start <= sequence_start;
    total_end <= sequence_end;
    lane_total_i <= lane_sum_i;
    lane_total_q <= lane_sum_q;
  end

  assign lane_sum_i = 16'(sequence_pair_i[0]) + 16'(sequence_pair_i[1]) + 16'(sequence_negations);
  assign lane_sum_q = 16'(sequence_pair_q[0]) + 16'(sequence_pair_q[1]) + 16'(sequence_negations);

  assign segment_next_i = (total_start ? 16'sd0 : segment_i) + lane_total_i;
  assign segment_next_q = (total_start ? 16'sd0 : segment_q) + lane_total_q;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      segment_i <= segment_next_i;
      segment_q <= segment_next_q;
    end
  end

  // Segment power, one squarer over two cycles
  logic signed [13:0] square_in;
  logic signed [13:0] square_next;
  logic [1:0]         square_state;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      square_state <= '0;
    end else if (total_valid & total_end) begin
      square_in <= segment_next_i[15:2];
      square_next <= segment_next_q[15:2];
      square_state <= 2'd1;
    end else if (square_state == 2'd1) begin
      square_in <= square_next;
      square_state <= 2'd2;
    end else begin
      square_state <= 2'd0;
    end
  end

  // With t = 2^7 h + l, t^2 = h^2 2^14 + h l 2^8 + l^2. The 14x14 square and even the 7x8
  // cross product missed 800 ps after placement, so we register short products and add
  // h^2 with l^2 (one word, as l^2 < 2^14) and h l in two accumulators. 64 terms of h l
  // fit in 20 bits. The metric settles three cycles later than with one squarer stage,
  // long before the estimator reads it.
  logic signed [6:0]  square_in_high;
  logic [6:0]         square_in_low;
  logic [13:0]        square_high;
  logic [13:0]        square_low;
  logic signed [9:0]  cross_high;
  logic signed [10:0] cross_low;
  logic               square_pieces_valid;
  logic signed [13:0] square_cross;
  logic               square_cross_valid;
  logic [31:0]        power_squares;
  logic signed [19:0] power_cross;

  assign square_in_high = square_in[13:7];
  assign square_in_low = square_in[6:0];

  always_ff @(posedge clk) begin
    square_high <= 14'(square_in_high * square_in_high);
    square_low <= square_in_low * square_in_low;
    cross_high <= square_in_high * $signed({1'b0, square_in_low[6:4]});
    cross_low <= square_in_high * $signed({1'b0, square_in_low[3:0]});
    square_cross <= (14'(cross_high) <<< 4) + 14'(cross_low);
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      square_pieces_valid <= 1'b0;
      square_cross_valid <= 1'b0;
      power_squares <= '0;
      power_cross <= '0;
      metric <= '0;
    end else begin
      square_pieces_valid <= square_state != 2'd0;
      square_cross_valid <= square_pieces_valid;
      if (square_pieces_valid) begin
        power_squares <= power_squares + 32'({square_high, square_low});
      end
      if (square_cross_valid) begin
        power_cross <= power_cross + 20'(square_cross);
      end
      metric <= power_squares + {{4{power_cross[19]}}, power_cross, 8'd0};
    end
  end

  // Accepted correction from word 240
  always_ff @(posedge clk) begin
    if (word_valid & word_correction) begin
      correction_timing <= word_data[63:32];
      correction_freq <= word_data[31:0];
    end
  end

  // Multiplier operands and rotation codes
  logic [23:0] last_a;
  logic [23:0] last_b;
  logic [15:0] last_bits_a;
  logic [15:0] last_bits_b;
  logic [23:0] operand_x;
  logic [23:0] operand_y;
  logic        operand_valid;
  logic        operand_cross;
  logic [15:0] operand_codes;

  always_ff @(posedge clk) begin
    if (dmrs_a) begin
      last_a <= dmrs_re;
      last_bits_a <= bits_a;
    end
    if (dmrs_b) begin
      last_b <= dmrs_re;
      last_bits_b <= bits_b;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= slope_valid | (word_valid & word_cross);
    end
    operand_cross <= word_cross;
    if (word_cross) begin
      operand_x <= last_b;
      operand_y <= last_a;
    end else begin
      operand_x <= dmrs_a ? last_a : last_b;
      operand_y <= dmrs_re;
    end
    for (int h = 0; h < 8; h++) begin
      if (word_cross) begin
        operand_codes[2 * h +: 2] <= rotation(last_bits_b[2 * h +: 2], last_bits_a[2 * h +: 2]);
      end else if (dmrs_a) begin
        operand_codes[2 * h +: 2] <= rotation(last_bits_a[2 * h +: 2], bits_a[2 * h +: 2]);
      end else begin
        operand_codes[2 * h +: 2] <= rotation(last_bits_b[2 * h +: 2], bits_b[2 * h +: 2]);
      end
    end
  end

  // Complex product x conj(y), floored by 2^7
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [12:0] piece_product [4][4];
  logic               piece_valid;
  logic               piece_cross;
  logic [15:0]        piece_codes;
  logic signed [23:0] partial_product [4];
  logic               partial_valid;
  logic               partial_cross;
  logic [15:0]        partial_codes;
  logic signed [24:0] product_full_re;
  logic signed [24:0] product_full_im;
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;
  logic               product_valid;
  logic               product_cross;
  logic [15:0]        product_codes;

  assign x_i = operand_x[11:0];
  assign x_q = operand_x[23:12];
  assign y_i = operand_y[11:0];
  assign y_q = operand_y[23:12];

  // Six-bit pieces, the low piece unsigned and the high piece signed
  function automatic logic signed [6:0] piece(input logic [11:0] value, input int half);
    return (half == 0) ? $signed({1'b0, value[5:0]}) : 7'(signed'(value[11:6]));
  endfunction

  function automatic logic signed [12:0] piece_times(input logic signed [6:0] a, input logic signed [6:0] b);
    logic signed [12:0] result;
    result = a * b;
    return result;
  endfunction

  // Real products x_i y_i, x_q y_q, x_q y_i and x_i y_q in three stages: pieces, real
  // products, then the complex sums
  logic [11:0] factor_a [4];
  logic [11:0] factor_b [4];

  assign factor_a = '{x_i, x_q, x_q, x_i};
  assign factor_b = '{y_i, y_q, y_i, y_q};

  always_ff @(posedge clk) begin
    if (pass_start) begin
      piece_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      piece_valid <= operand_valid;
      partial_valid <= piece_valid;
    end
    piece_cross <= operand_cross;
    piece_codes <= operand_codes;
    partial_cross <= piece_cross;
    partial_codes <= piece_codes;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        piece_product[p][k] <= piece_times(piece(factor_a[p], k / 2), piece(factor_b[p], k % 2));
      end
      partial_product[p] <= 24'(piece_product[p][0]) + (24'(piece_product[p][1]) <<< 6)
                            + (24'(piece_product[p][2]) <<< 6) + (24'(piece_product[p][3]) <<< 12);
    end
  end

  assign product_full_re = 25'(partial_product[0]) + 25'(partial_product[1]);
  assign product_full_im = 25'(partial_product[2]) - 25'(partial_product[3]);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
    product_cross <= partial_cross;
    product_codes <= partial_codes;
    product_re <= product_full_re[24:7];
    product_im <= product_full_im[24:7];
  end

  // Hypothesis accumulators
  logic signed [24:0] slope_acc_re [8];
  logic signed [24:0] slope_acc_im [8];
  logic signed [24:0] cross_acc_re [8];
  logic signed [24:0] cross_acc_im [8];

  for (genvar h = 0; h < 8; h++) begin : g_accumulate
    logic signed [17:0] turned_re;
    logic signed [17:0] turned_im;
    logic signed [24:0] base_re;
    logic signed [24:0] base_im;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;

    always_comb begin
      case (product_codes[2 * h +: 2])
        2'd1: begin
          turned_re = -product_im;
          turned_im = product_re;
        end
        2'd2: begin
          turned_re = -product_re;
          turned_im = -product_im;
        end
        2'd3: begin
          turned_re = product_im;
          turned_im = -product_re;
        end
        default: begin
          turned_re = product_re;
          turned_im = product_im;
        end
      endcase
    end

    assign base_re = product_cross ? cross_acc_re[h] : slope_acc_re[h];
    assign base_im = product_cross ? cross_acc_im[h] : slope_acc_im[h];
    assign sum_re = base_re + 25'(turned_re);
    assign sum_im = base_im + 25'(turned_im);

    always_ff @(posedge clk) begin
      if (pass_start) begin
        slope_acc_re[h] <= '0;
        slope_acc_im[h] <= '0;
        cross_acc_re[h] <= '0;
        cross_acc_im[h] <= '0;
      end else if (product_valid) begin
        if (product_cross) begin
          cross_acc_re[h] <= sum_re;
          cross_acc_im[h] <= sum_im;
        end else begin
          slope_acc_re[h] <= sum_re;
          slope_acc_im[h] <= sum_im;
        end
      end
    end
  end

  assign slope_re = slope_acc_re[select];
  assign slope_im = slope_acc_im[select];
  assign cross_re = cross_acc_re[select];
  assign cross_im = cross_acc_im[select];

endmodule
