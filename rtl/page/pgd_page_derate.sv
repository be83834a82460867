// De-rate-matcher: builds the APP image of one code block in the decoder's memory.
// At the start of a job it derives the filler geometry and the start position of each
// interleaver row with a small divider, then writes all 52 columns with their initial
// values. Each LLR is then added to its codeword position with 8-bit saturation, the
// LLRs of a beat row by row. One column word is held in a register and written back when
// the next LLR falls in another column, so a run of LLRs in one column costs a cycle each.
module pgd_page_derate #(parameter int LANES = pgd_pkg::LANES) (
  input  logic                 clk,
  input  logic                 rst,

  // Job
  input  logic                 active,
  input  logic                 discard,
  input  logic [9:0]           tbs,
  input  logic                 crc16,
  input  logic [6:0]           zc,
  input  logic [1:0]           rv,
  input  logic [2:0]           qm,
  input  logic [15:0]          e,
  output logic                 busy,
  output logic                 app_loaded,
  output logic                 finished,
  output logic [1:0]           llr_code,

  // LLR pins
  input  logic                 llr_valid,
  output logic                 llr_ready,
  input  logic                 llr_first,
  input  logic                 llr_last,
  input  logic [47:0]          llr_data,

  // APP load port
  output logic                 load_ce,
  output logic                 load_we,
  output logic [5:0]           load_col,
  output logic [LANES*8-1:0]   load_wdata,
  input  logic [LANES*8-1:0]   load_rdata
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [4:0] {
    IDLE,
    GEOMETRY,
    FILL_DIVIDE,
    FILL_WAIT,
    ROW_LENGTH_DIVIDE,
    ROW_LENGTH_WAIT,
    STEP_DIVIDE,
    STEP_WAIT,
    ROW_DIVIDE,
    ROW_ADVANCE,
    ROW_WAIT,
    CLEAR,
    ACCUMULATE,
    FLUSH,
    LOADED,
    DISCARD,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    RUN,
    READ,
    CAPTURE
  } access_t;

  state_t state;
  access_t access;

  // Local copy of zc, taken as the job starts
  // The pager's zc also drives the core and the job check, and its wide tree is too slow
  // for the geometry products, so every zc term below reads this copy.
  logic [6:0] zc_held;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      zc_held <= zc;
    end
  end

  // Geometry
  logic [10:0] kprime;
  logic [9:0]  fillers;
  logic [11:0] nfree;
  logic [10:0] info_end;
  logic [11:0] k0_free;
  logic [3:0]  fill_col;
  logic [LANE_BITS-1:0] fill_lane;
  logic [5:0]  info_last_col;
  logic [LANE_BITS-1:0] info_last_lane;
  logic [15:0] row_length;
  logic [11:0] step;
  logic [11:0] free_index;
  logic [2:0]  row;

  logic [11:0] k0_position;
  logic [11:0] filler_offset;
  logic [12:0] free_sum;
  logic [11:0] free_next;
  logic        before_fillers;
  logic [11:0] row_position;

  always_comb begin
    case (rv)
      2'd1: k0_position = 12'(zc_held) * 12'd13;
      2'd2: k0_position = 12'(zc_held) * 12'd25;
      2'd3: k0_position = 12'(zc_held) * 12'd43;
      default: k0_position = '0;
    endcase
  end

  // Next row start and row position, a stage each
  // Both run every cycle. free_index holds still for at least 14 cycles before ROW_DIVIDE
  // reads row_position, so the two stages behind it have settled by then.
  always_ff @(posedge clk) begin
    free_sum <= {1'b0, free_index} + {1'b0, step};
    before_fillers <= free_index < 12'(info_end);
    row_position <= free_index + (before_fillers ? 12'({zc_held, 1'b0}) : filler_offset);
  end

  assign free_next = (free_sum >= {1'b0, nfree}) ? 12'(free_sum - {1'b0, nfree}) : free_sum[11:0];

  // Divider
  logic        divide_start;
  logic [15:0] dividend;
  logic [11:0] divisor;
  logic        divide_busy;
  logic [15:0] quotient;
  logic [11:0] remainder;

  always_comb begin
    divide_start = 1'b0;
    dividend = 16'(row_position);
    divisor = 12'(zc_held);
    case (state)
      FILL_DIVIDE: begin
        divide_start = 1'b1;
        dividend = 16'(kprime);
      end
      ROW_LENGTH_DIVIDE: begin
        divide_start = 1'b1;
        dividend = e;
        divisor = 12'(qm);
      end
      STEP_DIVIDE: begin
        divide_start = 1'b1;
        dividend = row_length;
        divisor = nfree;
      end
      ROW_DIVIDE: begin
        divide_start = 1'b1;
      end
      default: begin
      end
    endcase
  end

  pgd_page_divider u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .busy     (divide_busy),
    .quotient (quotient),
    .remainder(remainder)
  );

  // LLR input
  logic        arm;
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_data;
  logic [3:0]  beat_count;
  logic        beat_final;
  logic        frame_done;

  assign arm = (state == ACCUMULATE) | (state == FLUSH) | (state == LOADED) | (state == DISCARD) | (state == DONE);

  pgd_page_llr_input u_input (
    .clk       (clk),
    .rst       (rst),
    .arm       (arm),
    .discard   (discard),
    .e         (e),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_data  (llr_data),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data (beat_data),
    .beat_count(beat_count),
    .beat_final(beat_final),
    .frame_done(frame_done),
    .llr_code  (llr_code)
  );

  // Row pointers
  logic [5:0]           pointer_col [6];
  logic [LANE_BITS-1:0] pointer_lane [6];

  // Slot order inside a beat
  // The order is registered with the slot, a step ahead, so that the LLR select starts from flops.
  logic [2:0] slot;
  logic [2:0] phase;
  logic [2:0] slot_llr;
  logic [2:0] slot_row;
  logic [2:0] slot_next;
  logic [2:0] phase_next;

  function automatic logic [5:0] slot_order(logic [2:0] modulation, logic [2:0] beat_phase, logic [2:0] position);
    logic [2:0] llr;
    logic [2:0] llr_row;
    llr = position;
    llr_row = 3'd0;
    if (modulation == 3'd2) begin
      llr = {position[1:0], position[2]};
      llr_row = {2'd0, position[2]};
    end else if (modulation == 3'd4) begin
      llr = {position[0], position[2:1]};
      llr_row = {1'b0, position[2:1]};
    end else begin
      case ({beat_phase, position})
        6'o00: begin llr = 3'd0; llr_row = 3'd0; end
        6'o01: begin llr = 3'd6; llr_row = 3'd0; end
        6'o02: begin llr = 3'd1; llr_row = 3'd1; end
        6'o03: begin llr = 3'd7; llr_row = 3'd1; end
        6'o04: begin llr = 3'd2; llr_row = 3'd2; end
        6'o05: begin llr = 3'd3; llr_row = 3'd3; end
        6'o06: begin llr = 3'd4; llr_row = 3'd4; end
        6'o07: begin llr = 3'd5; llr_row = 3'd5; end
        6'o20: begin llr = 3'd4; llr_row = 3'd0; end
        6'o21: begin llr = 3'd5; llr_row = 3'd1; end
        6'o22: begin llr = 3'd0; llr_row = 3'd2; end
        6'o23: begin llr = 3'd6; llr_row = 3'd2; end
        6'o24: begin llr = 3'd1; llr_row = 3'd3; end
        6'o25: begin llr = 3'd7; llr_row = 3'd3; end
        6'o26: begin llr = 3'd2; llr_row = 3'd4; end
        6'o27: begin llr = 3'd3; llr_row = 3'd5; end
        6'o40: begin llr = 3'd2; llr_row = 3'd0; end
        6'o41: begin llr = 3'd3; llr_row = 3'd1; end
        6'o42: begin llr = 3'd4; llr_row = 3'd2; end
        6'o43: begin llr = 3'd5; llr_row = 3'd3; end
        6'o44: begin llr = 3'd0; llr_row = 3'd4; end
        6'o45: begin llr = 3'd6; llr_row = 3'd4; end
        6'o46: begin llr = 3'd1; llr_row = 3'd5; end
        6'o47: begin llr = 3'd7; llr_row = 3'd5; end
        default: begin llr = position; llr_row = 3'd0; end
      endcase
    end
    return {llr, llr_row};
  endfunction

  // Item of the current slot
  logic                 item_valid;
  logic                 item_add;
  logic [5:0]           item_col;
  logic [LANE_BITS-1:0] item_lane;
  logic [5:0]           item_raw;
  logic [5:0]           item_value;
  logic                 item_take;
  logic [5:0]           advance_col;
  logic [LANE_BITS-1:0] advance_lane;

  assign item_valid = (state == ACCUMULATE) & beat_valid;
  assign item_add = {1'b0, slot_llr} < beat_count;

  always_comb begin
    item_col = '0;
    item_lane = '0;
    for (int i = 0; i < 6; i++) begin
      if (slot_row == 3'(i)) begin
        item_col = pointer_col[i];
        item_lane = pointer_lane[i];
      end
    end
  end
  assign item_raw = beat_data[6*slot_llr +: 6];

  // -32 counts as -31.
  assign item_value = (item_raw == 6'b100000) ? 6'b100001 : item_raw;

  always_comb begin
    if (item_col == info_last_col && item_lane == info_last_lane) begin
      advance_col = 6'd10;
      advance_lane = '0;
    end else if ({1'b0, item_lane} == 7'(zc_held - 7'd1)) begin
      advance_col = (item_col == 6'd51) ? 6'd2 : item_col + 6'd1;
      advance_lane = '0;
    end else begin
      advance_col = item_col;
      advance_lane = item_lane + 1'b1;
    end
  end

  assign beat_ready = item_take & (slot == 3'd7);

  // Held column and the current item
  logic [LANES*8-1:0]   cache;
  logic [5:0]           cache_col;
  logic                 current_valid;
  logic                 current_add;
  logic [5:0]           current_col;
  logic [LANE_BITS-1:0] current_lane;
  logic [5:0]           current_value;
  logic                 input_complete;
  logic                 hit;
  logic                 miss;
  logic                 current_free;
  logic                 lookahead;

  assign hit = (state == ACCUMULATE) & (access == RUN) & current_valid & (!current_add | (current_col == cache_col));
  assign miss = (state == ACCUMULATE) & (access == RUN) & current_valid & current_add & (current_col != cache_col);
  assign current_free = (access == RUN) & (!current_valid | hit);
  assign item_take = item_valid & current_free;
  assign lookahead = hit & item_valid & item_add & (item_col != cache_col);

  // Lane update
  logic [7:0] lane_old;
  logic [8:0] lane_sum;
  logic [7:0] lane_new;

  assign lane_old = cache[8*current_lane +: 8];
  assign lane_sum = {lane_old[7], lane_old} + {{3{current_value[5]}}, current_value};

  always_comb begin
    if ($signed(lane_sum) > 9'sd127) begin
      lane_new = 8'd127;
    end else if ($signed(lane_sum) < -9'sd127) begin
      lane_new = 8'h81;
    end else begin
      lane_new = lane_sum[7:0];
    end
  end

  // Initial column words: fillers at +127, everything else 0
  logic [5:0]       clear_col;
  logic [LANES-1:0] fill_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_mask[lane] = (clear_col >= 6'(fill_col)) & (clear_col < 6'd10) & (lane < int'(zc_held))
                      & ((clear_col != 6'(fill_col)) | (lane >= int'(fill_lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      for (int lane = 0; lane < LANES; lane++) begin
        cache[8*lane +: 8] <= fill_mask[lane] ? 8'd127 : 8'd0;
      end
    end else if (access == CAPTURE) begin
      cache <= load_rdata;
    end else if (hit && current_add) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (current_lane == LANE_BITS'(lane)) begin
          cache[8*lane +: 8] <= lane_new;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      cache_col <= clear_col;
    end else if (access == CAPTURE) begin
      cache_col <= current_col;
    end
  end

  // Item pipeline
  always_ff @(posedge clk) begin
    if (rst || state != ACCUMULATE) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      current_add <= item_add;
      current_col <= item_col;
      current_lane <= item_lane;
      current_value <= item_value;
    end
  end

  assign slot_next = slot + 3'd1;
  assign phase_next = (slot != 3'd7 || qm != 3'd6) ? phase : (phase == 3'd4) ? 3'd0 : phase + 3'd2;

  always_ff @(posedge clk) begin
    if (rst || state != ACCUMULATE) begin
      slot <= '0;
      phase <= '0;
      {slot_llr, slot_row} <= slot_order(qm, 3'd0, 3'd0);
    end else if (item_take) begin
      slot <= slot_next;
      phase <= phase_next;
      {slot_llr, slot_row} <= slot_order(qm, phase_next, slot_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != ACCUMULATE) begin
      input_complete <= 1'b0;
    end else if (beat_ready && beat_final) begin
      input_complete <= 1'b1;
    end
  end

  // Column access sequence
  always_ff @(posedge clk) begin
    if (rst || state != ACCUMULATE) begin
      access <= RUN;
    end else begin
      case (access)
        RUN: begin
          if (miss || lookahead) begin
            access <= READ;
          end
        end
        READ: access <= CAPTURE;
        default: access <= RUN;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ce <= 1'b0;
      load_we <= 1'b0;
      load_col <= '0;
    end else begin
      load_ce <= 1'b0;
      load_we <= 1'b0;
      if (state == CLEAR) begin
        load_ce <= 1'b1;
        load_we <= 1'b1;
        load_col <= clear_col;
      end else if (state == ACCUMULATE) begin
        if (access == READ) begin
          load_ce <= 1'b1;
          load_we <= 1'b1;
          load_col <= cache_col;
        end else if (miss) begin
          load_ce <= 1'b1;
          load_col <= current_col;
        end else if (lookahead) begin
          load_ce <= 1'b1;
          load_col <= item_col;
        end else if (access == RUN && input_complete && !current_valid) begin
          load_ce <= 1'b1;
          load_we <= 1'b1;
          load_col <= cache_col;
        end
      end
    end
  end

  assign load_wdata = cache;

  // Job sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (active) begin
            state <= discard ? DISCARD : GEOMETRY;
          end
        end
        GEOMETRY: state <= FILL_DIVIDE;
        FILL_DIVIDE: state <= FILL_WAIT;
        FILL_WAIT: begin
          if (!divide_busy) begin
            state <= ROW_LENGTH_DIVIDE;
          end
        end
        ROW_LENGTH_DIVIDE: state <= ROW_LENGTH_WAIT;
        ROW_LENGTH_WAIT: begin
          if (!divide_busy) begin
            state <= STEP_DIVIDE;
          end
        end
        STEP_DIVIDE: state <= STEP_WAIT;
        STEP_WAIT: begin
          if (!divide_busy) begin
            state <= ROW_DIVIDE;
          end
        end
        ROW_DIVIDE: state <= ROW_ADVANCE;
        ROW_ADVANCE: state <= ROW_WAIT;
        ROW_WAIT: begin
          if (!divide_busy) begin
            state <= (row == qm - 3'd1) ? CLEAR : ROW_DIVIDE;
          end
        end
        CLEAR: begin
          if (clear_col == 6'd51) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (access == RUN && input_complete && !current_valid) begin
            state <= FLUSH;
          end
        end
        FLUSH: state <= LOADED;
        LOADED: begin
          if (frame_done) begin
            state <= DONE;
          end
        end
        DISCARD: begin
          if (frame_done) begin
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

  // Geometry and row starts
  // K' and k0 come first, and the sizes that depend on K' follow while K' / Zc runs.
  logic [11:0] k0_held;

  always_ff @(posedge clk) begin
    case (state)
      GEOMETRY: begin
        kprime <= {1'b0, tbs} + (crc16 ? 11'd16 : 11'd24);
        k0_held <= k0_position;
      end
      FILL_DIVIDE: begin
        fillers <= 10'(11'(zc_held) * 11'd10 - kprime);
        nfree <= 12'(zc_held) * 12'd40 + 12'(kprime);
        info_end <= kprime - 11'({zc_held, 1'b0});
        filler_offset <= 12'(zc_held) * 12'd12 - 12'(kprime);
      end
      FILL_WAIT: begin
        fill_col <= quotient[3:0];
        fill_lane <= remainder[LANE_BITS-1:0];
        k0_free <= (rv == 2'd0) ? 12'd0 : k0_held - 12'(fillers);
      end
      ROW_LENGTH_WAIT: begin
        row_length <= quotient;
        if (fill_lane == '0) begin
          info_last_col <= 6'(fill_col) - 6'd1;
          info_last_lane <= LANE_BITS'(zc_held - 7'd1);
        end else begin
          info_last_col <= 6'(fill_col);
          info_last_lane <= fill_lane - 1'b1;
        end
      end
      STEP_WAIT: begin
        step <= remainder;
        free_index <= k0_free;
        row <= '0;
      end
      ROW_ADVANCE: begin
        free_index <= free_next;
      end
      ROW_WAIT: begin
        if (!divide_busy) begin
          row <= row + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ROW_WAIT && !divide_busy) begin
      pointer_col[row] <= quotient[5:0];
      pointer_lane[row] <= remainder[LANE_BITS-1:0];
    end else if (item_take) begin
      pointer_col[slot_row] <= advance_col;
      pointer_lane[slot_row] <= advance_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (state != CLEAR) begin
      clear_col <= '0;
    end else begin
      clear_col <= clear_col + 6'd1;
    end
  end

  assign busy = state != IDLE;
  assign app_loaded = (state == LOADED) | ((state == DONE) & !discard);
  assign finished = state == DONE;

endmodule
