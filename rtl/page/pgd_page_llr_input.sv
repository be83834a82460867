// LLR input: two-entry buffer at the pins and the frame rules.
// While armed, beats are dropped up to llr_first, then E LLRs are handed on in beats,
// then the rest of the frame is dropped through llr_last. In discard mode (a rejected
// job) the whole frame from llr_first through llr_last is dropped.
module pgd_page_llr_input (
  input  logic        clk,
  input  logic        rst,

  input  logic        arm,
  input  logic        discard,
  input  logic [15:0] e,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [47:0] llr_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [47:0] beat_data,
  output logic [3:0]  beat_count,
  output logic        beat_final,

  output logic        frame_done,
  output logic [1:0]  llr_code
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    TAKE,
    DROP,
    DONE
  } frame_state_t;

  frame_state_t state;
  logic [15:0]  remaining;

  // Input buffer
  logic [49:0] entry [2];
  logic [1:0]  fill;
  logic        head_sel;
  logic        push;
  logic        pop;
  logic [1:0]  fill_next;
  logic        hold_off;
  logic        hold_off_next;
  logic [49:0] head;
  logic        head_valid;
  logic        head_first;
  logic        head_last;

  assign push = llr_valid & llr_ready;
  assign head = entry[head_sel];
  assign head_valid = fill != 2'd0;
  assign head_first = head[49];
  assign head_last = head[48];

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 2'd1;
    end else if (pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  // After a beat with llr_last, take nothing more until it has been handled, so that no
  // beat of the next frame is taken while this job still owns the input.
  assign hold_off_next = (push & llr_last) | (hold_off & (fill != 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      head_sel <= 1'b0;
      hold_off <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      if (pop) begin
        head_sel <= ~head_sel;
      end
      hold_off <= hold_off_next;
      llr_ready <= arm & (state != DONE) & (fill_next != 2'd2) & !hold_off_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[head_sel ^ fill[0]] <= {llr_first, llr_last, llr_data};
    end
  end

  // Frame rules
  logic taking;
  logic take_done;

  assign taking = head_valid & !discard & ((state == TAKE) | ((state == WAIT_FIRST) & head_first));
  assign take_done = remaining <= 16'd8;

  assign beat_valid = taking;
  assign beat_data = head[47:0];
  assign beat_count = take_done ? remaining[3:0] : 4'd8;
  assign beat_final = take_done | head_last;

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      if (taking) begin
        pop = beat_ready;
      end else if (state != DONE) begin
        pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !arm) begin
      state <= WAIT_FIRST;
      remaining <= e;
      llr_code <= 2'd0;
    end else if (pop) begin
      case (state)
        WAIT_FIRST: begin
          if (head_first) begin
            if (discard) begin
              state <= head_last ? DONE : DROP;
            end else begin
              remaining <= remaining - 16'(beat_count);
              if (take_done) begin
                state <= head_last ? DONE : DROP;
              end else if (head_last) begin
                state <= DONE;
                llr_code <= 2'd1;
              end else begin
                state <= TAKE;
              end
            end
          end
        end
        TAKE: begin
          remaining <= remaining - 16'(beat_count);
          if (take_done) begin
            state <= head_last ? DONE : DROP;
          end else if (head_last) begin
            state <= DONE;
            llr_code <= 2'd1;
          end
        end
        DROP: begin
          if (!discard) begin
            llr_code <= 2'd2;
          end
          if (head_last) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_done = state == DONE;

endmodule
