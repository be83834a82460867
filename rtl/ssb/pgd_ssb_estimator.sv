// SSB estimator: configuration, read pass, index selection, angles and loop update.
// Between SSBs it applies a new configuration (with a Gold setup when the cell changes).
// A pass reads the full half in the order symbol 0, symbol 2, then symbols 1 and 3 word by
// word with a free slot after each symbol 3 word for the cross product, and last the word
// with the front end's correction. The strongest hypothesis gives the index, its products
// give timing and frequency, and a detected SSB updates the loops of its index.
module pgd_ssb_estimator (
  input  logic         clk,
  input  logic         rst,

  // Configuration
  input  logic         cfg_pending,
  output logic         cfg_taken,
  input  logic         cfg_enable,
  input  logic [9:0]   cfg_n_id,
  input  logic [2:0]   cfg_serving,
  input  logic [31:0]  cfg_threshold,
  input  logic [11:0]  cfg_spacing,
  input  logic [31:0]  cfg_loop_timing,
  input  logic [31:0]  cfg_loop_freq,
  input  logic [31:0]  cfg_loop_coupling,
  input  logic [7:0]   cfg_stale,

  // RE buffer
  input  logic         half_ready,
  input  logic         half_new_cfg,
  input  logic         receiving_old,
  output logic         release_half,
  output logic         re_ce,
  output logic [7:0]   re_addr,
  input  logic [127:0] re_rdata,

  // Loop state macro
  output logic         loop_ce,
  output logic         loop_we,
  output logic [5:0]   loop_addr,
  output logic [27:0]  loop_wdata,
  input  logic [27:0]  loop_rdata,

  // Records and status
  output logic         busy,
  output logic         record_load,
  output logic         record_withdraw,
  output logic [31:0]  record_timing,
  output logic [31:0]  record_freq,
  output logic [2:0]   record_ssb,
  output logic [7:0]   status_valid,
  output logic [2:0]   status_last_index,
  output logic         status_last_missed,
  output logic [31:0]  status_metric,
  output logic         event_update,
  output logic         event_missed
);

  typedef enum logic [3:0] {
    IDLE,
    APPLY,
    SETUP,
    SERVING,
    FETCH,
    PASS,
    DRAIN,
    SELECT,
    TIMING,
    FREQUENCY,
    DIVIDE,
    UPDATE,
    CLOSE,
    FINISH
  } state_t;

  state_t state;

  // Active configuration
  logic        enable;
  logic [9:0]  n_id;
  logic [2:0]  serving;
  logic [31:0] threshold;
  logic [11:0] spacing;
  logic [31:0] loop_timing;
  logic [31:0] loop_freq;
  logic [31:0] loop_coupling;
  logic [7:0]  stale;
  logic        prepared;
  logic        cell_changed;
  logic        serving_changed;

  // Pass and estimate
  logic [1:0]  phase;
  logic [5:0]  position;
  logic [1:0]  slot;
  logic [2:0]  drain_count;
  logic [3:0]  select_count;
  logic [2:0]  select;
  logic [2:0]  best;
  logic [26:0] best_score;
  logic [26:0] score;
  logic [2:0]  score_index;
  logic [24:0] magnitude_slope_re;
  logic [24:0] magnitude_slope_im;
  logic [24:0] magnitude_cross_re;
  logic [24:0] magnitude_cross_im;
  logic [2:0]  chosen_index;
  logic        detected;
  logic        above_threshold;
  logic [31:0] measured_timing;
  logic        stage_start;

  // Word tokens through the read pipeline
  logic        token_valid [3];
  logic [1:0]  token_symbol [3];
  logic [5:0]  token_position [3];
  logic        token_cross [3];
  logic        token_correction [3];
  logic [127:0] word_data;

  // Sub-unit handshakes
  logic        setup_start;
  logic        setup_busy;
  logic        pass_start;
  logic        cordic_start;
  logic        cordic_done;
  logic [31:0] cordic_x;
  logic [31:0] cordic_y;
  logic [31:0] angle;
  logic        divide_start;
  logic        divide_done;
  logic [31:0] quotient;
  logic        loop_update;
  logic        loop_fetch;
  logic        loop_done;
  logic [2:0]  loop_index;
  logic        loop_load;
  logic [31:0] loop_timing_out;
  logic [31:0] loop_freq_out;

  // Sequences and correlator
  logic [15:0] bits_a;
  logic [15:0] bits_b;
  logic [3:0]  pss_bits;
  logic [3:0]  sss_bits;
  logic        step_a;
  logic        step_b;
  logic        step_pss;
  logic        step_sss;
  logic [31:0] metric;
  logic [31:0] correction_timing;
  logic [31:0] correction_freq;
  logic [24:0] slope_re;
  logic [24:0] slope_im;
  logic [24:0] cross_re;
  logic [24:0] cross_im;

  // Valid flags and ages
  logic [7:0]  valid;
  logic [7:0]  age [8];

  assign busy = state != IDLE;
  assign status_valid = valid;

  // Hypothesis score, two stages behind select
  function automatic logic [24:0] magnitude(input logic [24:0] value);
    logic [24:0] negated;
    negated = -value;
    return value[24] ? negated : value;
  endfunction

  always_ff @(posedge clk) begin
    magnitude_slope_re <= magnitude(slope_re);
    magnitude_slope_im <= magnitude(slope_im);
    magnitude_cross_re <= magnitude(cross_re);
    magnitude_cross_im <= magnitude(cross_im);
    chosen_index <= select;
    score <= 27'(magnitude_slope_re) + 27'(magnitude_slope_im) + 27'(magnitude_cross_re)
             + 27'(magnitude_cross_im);
    score_index <= chosen_index;
  end

  // Metric and threshold are settled long before the selection ends
  always_ff @(posedge clk) begin
    above_threshold <= metric >= threshold;
  end

  // Read address of the next step
  logic [7:0] step_addr;
  logic [1:0] step_symbol;

  always_comb begin
    case (phase)
      2'd0: step_symbol = 2'd0;
      2'd1: step_symbol = 2'd2;
      default: step_symbol = (slot == 2'd0) ? 2'd1 : 2'd3;
    endcase
    case (step_symbol)
      2'd0: step_addr = 8'(position);
      2'd1: step_addr = 8'd60 + 8'(position);
      2'd2: step_addr = 8'd120 + 8'(position);
      default: step_addr = 8'd180 + 8'(position);
    endcase
    if (phase == 2'd3) begin
      step_addr = 8'd240;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      enable <= 1'b0;
      n_id <= '0;
      serving <= '0;
      threshold <= 32'h00800000;
      spacing <= 12'd1096;
      loop_timing <= 32'h00010703;
      loop_freq <= 32'h00010703;
      loop_coupling <= 32'hfeaef52d;
      stale <= 8'd16;
      prepared <= 1'b0;
      cell_changed <= 1'b0;
      serving_changed <= 1'b0;
      cfg_taken <= 1'b0;
      setup_start <= 1'b0;
      pass_start <= 1'b0;
      release_half <= 1'b0;
      re_ce <= 1'b0;
      cordic_start <= 1'b0;
      divide_start <= 1'b0;
      loop_update <= 1'b0;
      loop_fetch <= 1'b0;
      record_load <= 1'b0;
      record_withdraw <= 1'b0;
      event_update <= 1'b0;
      event_missed <= 1'b0;
      valid <= '0;
      status_last_index <= '0;
      status_last_missed <= 1'b0;
      status_metric <= '0;
      for (int h = 0; h < 8; h++) begin
        age[h] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        token_valid[i] <= 1'b0;
      end
    end else begin
      cfg_taken <= 1'b0;
      setup_start <= 1'b0;
      pass_start <= 1'b0;
      release_half <= 1'b0;
      re_ce <= 1'b0;
      cordic_start <= 1'b0;
      divide_start <= 1'b0;
      loop_update <= 1'b0;
      loop_fetch <= 1'b0;
      record_load <= 1'b0;
      record_withdraw <= 1'b0;
      event_update <= 1'b0;
      event_missed <= 1'b0;
      token_valid[0] <= 1'b0;
      token_valid[1] <= token_valid[0];
      token_valid[2] <= token_valid[1];
      stage_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cfg_pending & (half_ready ? half_new_cfg : !receiving_old)) begin
            cfg_taken <= 1'b1;
            enable <= cfg_enable;
            n_id <= cfg_n_id;
            serving <= cfg_serving;
            threshold <= cfg_threshold;
            spacing <= cfg_spacing;
            loop_timing <= cfg_loop_timing;
            loop_freq <= cfg_loop_freq;
            loop_coupling <= cfg_loop_coupling;
            stale <= cfg_stale;
            cell_changed <= !prepared | (cfg_n_id != n_id);
            serving_changed <= cfg_serving != serving;
            state <= APPLY;
          end else if (half_ready) begin
            if (enable & prepared) begin
              pass_start <= 1'b1;
              phase <= '0;
              position <= '0;
              slot <= '0;
              state <= PASS;
            end else begin
              release_half <= 1'b1;
              state <= FINISH;
            end
          end
        end

        APPLY: begin
          if (cell_changed) begin
            setup_start <= 1'b1;
            prepared <= 1'b1;
            stage_start <= 1'b1;
          end
          state <= SETUP;
        end

        SETUP: begin
          if (!stage_start & !setup_busy) begin
            state <= SERVING;
          end
        end

        SERVING: begin
          if (serving_changed & valid[serving]) begin
            loop_fetch <= 1'b1;
            loop_index <= serving;
            state <= FETCH;
          end else begin
            record_withdraw <= serving_changed;
            state <= FINISH;
          end
        end

        FETCH: begin
          if (loop_done) begin
            record_load <= 1'b1;
            state <= FINISH;
          end
        end

        PASS: begin
          token_valid[0] <= 1'b1;
          token_symbol[0] <= step_symbol;
          token_position[0] <= position;
          token_cross[0] <= (phase == 2'd2) & (slot == 2'd2);
          token_correction[0] <= phase == 2'd3;
          if (!((phase == 2'd2) & (slot == 2'd2))) begin
            re_ce <= 1'b1;
            re_addr <= step_addr;
          end
          if (phase == 2'd2) begin
            slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          end
          if ((phase != 2'd2) | (slot == 2'd2)) begin
            position <= (position == 6'd59) ? 6'd0 : position + 6'd1;
            if ((position == 6'd59) | (phase == 2'd3)) begin
              phase <= phase + 2'd1;
            end
          end
          if (phase == 2'd3) begin
            drain_count <= '0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd6) begin
            release_half <= 1'b1;
            select_count <= '0;
            select <= '0;
            best <= '0;
            best_score <= '0;
            state <= SELECT;
          end
        end

        SELECT: begin
          if (select_count == 4'd10) begin
            select <= best;
            detected <= above_threshold;
            status_metric <= metric;
            status_last_index <= best;
            status_last_missed <= !above_threshold;
            if (above_threshold) begin
              cordic_start <= 1'b1;
              state <= TIMING;
            end else begin
              event_missed <= 1'b1;
              state <= CLOSE;
            end
          end else begin
            if ((select_count >= 4'd2) & ((select_count == 4'd2) | (score > best_score))) begin
              best <= score_index;
              best_score <= score;
            end
            select <= select + 3'd1;
            select_count <= select_count + 4'd1;
          end
        end

        TIMING: begin
          if (cordic_done) begin
            measured_timing <= {{9{angle[31]}}, angle[31:9]};
            cordic_start <= 1'b1;
            state <= FREQUENCY;
          end
        end

        FREQUENCY: begin
          if (cordic_done) begin
            divide_start <= 1'b1;
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            loop_update <= 1'b1;
            loop_index <= best;
            loop_load <= !valid[best];
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (loop_done) begin
            event_update <= 1'b1;
            record_load <= best == serving;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          for (int h = 0; h < 8; h++) begin
            if (detected & (best == 3'(h))) begin
              age[h] <= '0;
              valid[h] <= 1'b1;
            end else begin
              age[h] <= (age[h] == 8'hff) ? 8'hff : age[h] + 8'd1;
              if ((stale != 8'd0) & ({1'b0, age[h]} + 9'd1 >= {1'b0, stale})) begin
                valid[h] <= 1'b0;
              end
            end
          end
          state <= FINISH;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Token pipeline and read register
  always_ff @(posedge clk) begin
    token_symbol[1] <= token_symbol[0];
    token_symbol[2] <= token_symbol[1];
    token_position[1] <= token_position[0];
    token_position[2] <= token_position[1];
    token_cross[1] <= token_cross[0];
    token_cross[2] <= token_cross[1];
    token_correction[1] <= token_correction[0];
    token_correction[2] <= token_correction[1];
    word_data <= re_rdata;
  end

  // CORDIC operands: the selected hypothesis's slope, then its cross product
  assign cordic_x = (state == FREQUENCY) ? {cross_re[24], cross_re, 6'd0} : {slope_re[24], slope_re, 6'd0};
  assign cordic_y = (state == FREQUENCY) ? {cross_im[24], cross_im, 6'd0} : {slope_im[24], slope_im, 6'd0};

  assign record_timing = loop_timing_out;
  assign record_freq = loop_freq_out;
  assign record_ssb = serving;

  pgd_ssb_gold u_gold (
    .clk        (clk),
    .rst        (rst),
    .n_id       (n_id),
    .setup_start(setup_start),
    .setup_busy (setup_busy),
    .pass_start (pass_start),
    .step_a     (step_a),
    .step_b     (step_b),
    .step_pss   (step_pss),
    .step_sss   (step_sss),
    .bits_a     (bits_a),
    .bits_b     (bits_b),
    .pss_bits   (pss_bits),
    .sss_bits   (sss_bits)
  );

  pgd_ssb_correlator u_correlator (
    .clk              (clk),
    .pass_start       (pass_start),
    .lane             (n_id[1:0]),
    .word_valid       (token_valid[2]),
    .word_symbol      (token_symbol[2]),
    .word_position    (token_position[2]),
    .word_cross       (token_cross[2]),
    .word_correction  (token_correction[2]),
    .word_data        (word_data),
    .bits_a           (bits_a),
    .bits_b           (bits_b),
    .pss_bits         (pss_bits),
    .sss_bits         (sss_bits),
    .step_a           (step_a),
    .step_b           (step_b),
    .step_pss         (step_pss),
    .step_sss         (step_sss),
    .metric           (metric),
    .correction_timing(correction_timing),
    .correction_freq  (correction_freq),
    .select           (select),
    .slope_re         (slope_re),
    .slope_im         (slope_im),
    .cross_re         (cross_re),
    .cross_im         (cross_im)
  );

  pgd_ssb_cordic u_cordic (
    .clk  (clk),
    .rst  (rst),
    .start(cordic_start),
    .x_in (cordic_x),
    .y_in (cordic_y),
    .done (cordic_done),
    .angle(angle)
  );

  pgd_ssb_divider u_divider (
    .clk     (clk),
    .rst     (rst),
    .start   (divide_start),
    .dividend(angle),
    .divisor (spacing),
    .done    (divide_done),
    .quotient(quotient)
  );

  pgd_ssb_loop u_loop_update (
    .clk            (clk),
    .rst            (rst),
    .update         (loop_update),
    .fetch          (loop_fetch),
    .index          (loop_index),
    .load           (loop_load),
    .measured_timing(measured_timing),
    .measured_freq  (quotient),
    .accepted_timing(correction_timing),
    .accepted_freq  (correction_freq),
    .loop_timing    (loop_timing),
    .loop_freq      (loop_freq),
    .loop_coupling  (loop_coupling),
    .done           (loop_done),
    .timing         (loop_timing_out),
    .freq           (loop_freq_out),
    .ram_ce         (loop_ce),
    .ram_we         (loop_we),
    .ram_addr       (loop_addr),
    .ram_wdata      (loop_wdata),
    .ram_rdata      (loop_rdata)
  );

endmodule
