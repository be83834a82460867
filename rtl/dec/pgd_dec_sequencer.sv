// Layer sequencer of the decoder core.
// Each cycle it decides what both memory ports do in the next cycle: an APP write-back of the
// layer being written, else an APP read of the next edge in read order once the scoreboard
// allows it, and a check-node read of the next layer's record, else a check-node write of the
// finished layer's record. A layer's last read waits until the next record is fully read and
// the previous layer's record fully written, which keeps two layers in flight at most. Each
// write-back edge is walked once for the lanes' Q store read (stage 5) and followed two cycles
// later, after the lanes' L_new add, by the APP port (stage 7). The write order is looked up one
// edge ahead, and the lanes get the write position from a copy per group of lanes.
module pgd_dec_sequencer #(
  parameter int GROUPS = 6
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] ils,
  input  logic [3:0] max_iter,

  input  logic       start,
  input  logic       hd_req,
  input  logic [3:0] hd_col,
  output logic       running,
  output logic       job_start,

  // iteration control
  input  logic [3:0] iteration,
  input  logic       advance,
  input  logic       stop,
  output logic       evaluate,
  output logic       dirty_clear,

  // APP port and rotation
  output logic       app_read_issue,
  output logic       app_write_issue,
  output logic [5:0] app_address,
  output logic       turn_update,
  output logic [7:0] turn_shift,

  // check-node port
  output logic       cn_read_issue,
  output logic       cn_write_issue,
  output logic [7:0] cn_address,
  output logic [2:0] cn_word,
  output logic       cn_write_owed,
  output logic [2:0] cn_write_word,

  // lanes, stages 2 and 3
  output logic [3:0] old_position,
  output logic       old_ahead,
  output logic       record_load,
  output logic       record_zero,

  // lanes, stage 4
  output logic       update_valid,
  output logic       update_last,
  output logic [3:0] update_position,

  // lanes, stage 5
  output logic       write_valid,
  output logic       write_last,
  output logic [4*GROUPS-1:0] write_position,
  output logic [3:0] write_position_next,

  // lanes, stage 7
  output logic       check_valid,
  output logic       check_first,
  output logic       check_last,

  output logic       hd_valid,
  output logic       pipe_busy,
  output logic [15:0] iteration_cycles
);

  localparam logic [7:0] LAST_EDGE = 8'd196;
  localparam logic [5:0] LAST_LAYER = 6'd41;
  localparam logic [2:0] WORDS = 3'd6;

  logic running_q;

  assign job_start = start & ~running_q;
  assign running = running_q;

  // ROM and edge candidates
  logic [7:0] read_edge_q;
  logic [7:0] ahead_edge_q;
  logic [7:0] read_following;
  logic [7:0] ahead_following;
  logic [5:0] rom_read_column;
  logic [7:0] rom_read_shift;
  logic       rom_read_last;
  logic [5:0] rom_write_column;
  logic [3:0] rom_write_position;
  logic       rom_write_last;

  assign read_following = (read_edge_q == LAST_EDGE) ? 8'd0 : read_edge_q + 8'd1;
  assign ahead_following = (ahead_edge_q == LAST_EDGE) ? 8'd0 : ahead_edge_q + 8'd1;

  pgd_dec_bg2_rom u_rom (
    .ils           (ils),
    .read_edge     (job_start ? 8'd0 : read_following),
    .read_column   (rom_read_column),
    .read_shift    (rom_read_shift),
    .read_last     (rom_read_last),
    .write_edge    (job_start ? 8'd0 : ahead_following),
    .write_column  (rom_write_column),
    .write_position(rom_write_position),
    .write_last    (rom_write_last)
  );

  logic [5:0] read_column_q;
  logic [7:0] read_shift_q;
  logic       read_last_q;
  logic [3:0] read_position_q;
  logic [5:0] read_layer_q;
  logic       reads_done_q;
  logic [5:0] ahead_column_q;
  logic [3:0] ahead_position_q;
  logic       ahead_last_q;
  logic       ahead_final_q;
  logic [5:0] write_column_q;
  logic [3:0] write_position_q;
  logic       write_last_q;
  logic       write_final_q;
  logic [4*GROUPS-1:0] write_position_copy_q;

  // check-node port state
  logic [2:0] cn_reads_q;
  logic [2:0] cn_owed_q;
  logic       final_valid_q;
  logic [5:0] final_layer_q;

  // write-back state, stage 5
  logic       prime_q;
  logic       write_step;
  logic       write_active_q;
  logic       write_first_q;

  // write-back state, stage 6
  logic       add_write_q;
  logic [5:0] add_column_q;
  logic       add_first_q;
  logic       add_last_q;
  logic       add_final_q;

  // write-back state, stage 7
  logic       port_write_q;
  logic [5:0] port_column_q;
  logic       port_first_q;
  logic       port_last_q;
  logic       port_final_q;
  logic       evaluate_q;

  // stage tags: port cycle, read data, shift stage 1, shift stage 2, update
  logic       tag_valid_q [5];
  logic       tag_hd_q [5];
  logic       tag_last_q [5];
  logic       tag_final_q [5];
  logic [3:0] tag_position_q [5];

  // Check-node port
  logic       cn_read;
  logic       cn_write;
  logic [2:0] cn_reads_next;
  logic [2:0] cn_owed_next;
  logic [5:0] target_layer;

  assign cn_read = running_q & (cn_reads_q != WORDS);
  assign cn_write = running_q & ~cn_read & (cn_owed_q != 3'd0) & final_valid_q;
  assign cn_reads_next = cn_reads_q + {2'd0, cn_read};
  assign cn_owed_next = cn_owed_q - {2'd0, cn_write};
  assign target_layer = (read_layer_q == LAST_LAYER) ? 6'd0 : read_layer_q + 6'd1;

  assign cn_read_issue = cn_read;
  assign cn_write_issue = cn_write;
  assign cn_word = cn_read ? cn_reads_q : WORDS - cn_owed_q;
  assign cn_write_owed = (cn_owed_q != 3'd0) & final_valid_q;
  assign cn_write_word = WORDS - cn_owed_q;
  assign cn_address = 8'(cn_read ? target_layer : final_layer_q) * 8'd6 + {5'd0, cn_word};

  // APP read decision
  logic pending;
  logic read_issue;
  logic hd_issue;

  assign read_issue = running_q & ~reads_done_q & ~port_write_q & ~pending
                      & (~read_last_q | (cn_reads_next == WORDS & cn_owed_next == 3'd0));
  assign hd_issue = ~running_q & ~start & hd_req;

  assign app_read_issue = read_issue | hd_issue;
  assign app_write_issue = port_write_q;
  assign app_address = port_write_q ? port_column_q : (hd_issue ? {2'd0, hd_col} : read_column_q);

  assign turn_update = read_issue;
  assign turn_shift = hd_issue ? 8'd0 : read_shift_q;

  pgd_dec_scoreboard u_scoreboard (
    .clk           (clk),
    .rst           (rst),
    .clear         (job_start),
    .mark_valid    (read_issue),
    .mark_column   (read_column_q),
    .release_valid (port_write_q),
    .release_column(port_column_q),
    .query_column  (read_column_q),
    .query_pending (pending)
  );

  // Record targets of the first iteration are skipped, because its old messages are zero, and
  // so are targets past max_iter.
  logic [3:0] next_target_iteration;
  logic       next_target_skip;

  always_comb begin
    if (read_layer_q == LAST_LAYER - 6'd1 || read_layer_q == LAST_LAYER) begin
      next_target_iteration = iteration + 4'd1;
    end else begin
      next_target_iteration = iteration;
    end
  end

  assign next_target_skip = (next_target_iteration == 4'd1) | (next_target_iteration > max_iter);

  // Read stream
  always_ff @(posedge clk) begin
    if (job_start || read_issue) begin
      read_edge_q <= job_start ? 8'd0 : read_following;
      read_column_q <= rom_read_column;
      read_shift_q <= rom_read_shift;
      read_last_q <= rom_read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      read_position_q <= 4'd0;
      read_layer_q <= 6'd0;
    end else if (read_issue) begin
      read_position_q <= read_last_q ? 4'd0 : read_position_q + 4'd1;
      if (read_last_q) begin
        read_layer_q <= (read_layer_q == LAST_LAYER) ? 6'd0 : read_layer_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      reads_done_q <= 1'b1;
    end else if (job_start) begin
      running_q <= 1'b1;
      reads_done_q <= 1'b0;
    end else if (stop) begin
      running_q <= 1'b0;
      reads_done_q <= 1'b1;
    end else if (advance) begin
      reads_done_q <= 1'b0;
    end else if (read_issue && read_last_q && read_layer_q == LAST_LAYER) begin
      reads_done_q <= 1'b1;
    end
  end

  // Check-node counters
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      cn_reads_q <= WORDS;
      cn_owed_q <= 3'd0;
    end else if (read_issue && read_last_q) begin
      cn_reads_q <= next_target_skip ? WORDS : 3'd0;
      cn_owed_q <= WORDS;
    end else begin
      cn_reads_q <= cn_reads_next;
      cn_owed_q <= cn_owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && read_last_q) begin
      final_layer_q <= read_layer_q;
    end
  end

  logic update_end;

  assign update_end = tag_valid_q[4] & ~tag_hd_q[4] & tag_last_q[4];

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      final_valid_q <= 1'b0;
    end else if (update_end) begin
      final_valid_q <= 1'b1;
    end else if (cn_write && cn_owed_q == 3'd1) begin
      final_valid_q <= 1'b0;
    end
  end

  // Write-back stream. The ahead registers hold the edge after the current one, so the next
  // write position comes from a register and the ROM lookup ends in a register too. A job
  // start loads edge 0 ahead, and the prime cycle after it moves it to the current edge.
  assign write_step = prime_q | write_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prime_q <= 1'b0;
    end else begin
      prime_q <= job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start || write_step) begin
      ahead_edge_q <= job_start ? 8'd0 : ahead_following;
      ahead_column_q <= rom_write_column;
      ahead_position_q <= rom_write_position;
      ahead_last_q <= rom_write_last;
      ahead_final_q <= ~job_start & (ahead_following == LAST_EDGE);
    end
  end

  always_ff @(posedge clk) begin
    if (write_step) begin
      write_column_q <= ahead_column_q;
      write_position_q <= ahead_position_q;
      write_last_q <= ahead_last_q;
      write_final_q <= ahead_final_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      write_active_q <= 1'b0;
      write_first_q <= 1'b0;
    end else begin
      if (update_end) begin
        write_active_q <= 1'b1;
      end else if (write_active_q && write_last_q) begin
        write_active_q <= 1'b0;
      end
      if (update_end) begin
        write_first_q <= 1'b1;
      end else if (write_active_q) begin
        write_first_q <= 1'b0;
      end
    end
  end

  assign write_valid = write_active_q;
  assign write_last = write_last_q;
  assign write_position_next = write_step ? ahead_position_q : write_position_q;

  // Each copy always equals write_position_q. The copies cut the fanout to the lanes, where the
  // position selects min1 or min2 in front of the L_new add.
  always_ff @(posedge clk) begin
    write_position_copy_q <= {GROUPS{write_position_next}};
  end

  assign write_position = write_position_copy_q;

  // L_new add in the lanes
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      add_write_q <= 1'b0;
      add_final_q <= 1'b0;
    end else begin
      add_write_q <= write_active_q;
      add_final_q <= write_active_q & write_final_q;
    end
  end

  always_ff @(posedge clk) begin
    add_column_q <= write_column_q;
    add_first_q <= write_first_q;
    add_last_q <= write_last_q;
  end

  // APP port of the write-back, one cycle behind the add
  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      port_write_q <= 1'b0;
      port_final_q <= 1'b0;
      evaluate_q <= 1'b0;
    end else begin
      port_write_q <= add_write_q;
      port_final_q <= add_final_q;
      evaluate_q <= port_final_q;
    end
  end

  always_ff @(posedge clk) begin
    port_column_q <= add_column_q;
    port_first_q <= add_first_q;
    port_last_q <= add_last_q;
  end

  assign evaluate = evaluate_q;
  assign dirty_clear = job_start | advance;

  assign check_valid = port_write_q;
  assign check_first = port_first_q;
  assign check_last = port_last_q;

  // Stage tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        tag_valid_q[stage] <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= read_issue | hd_issue;
      for (int stage = 1; stage < 5; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_hd_q[0] <= hd_issue;
    tag_last_q[0] <= read_last_q;
    tag_final_q[0] <= read_last_q & (read_layer_q == LAST_LAYER);
    tag_position_q[0] <= read_position_q;
    for (int stage = 1; stage < 5; stage++) begin
      tag_hd_q[stage] <= tag_hd_q[stage-1];
      tag_last_q[stage] <= tag_last_q[stage-1];
      tag_final_q[stage] <= tag_final_q[stage-1];
      tag_position_q[stage] <= tag_position_q[stage-1];
    end
  end

  // The record after the last layer belongs to the next iteration, so it is never the zero one.
  assign old_position = tag_position_q[2];
  assign record_load = tag_valid_q[3] & ~tag_hd_q[3] & tag_last_q[3];
  assign old_ahead = record_load;
  assign record_zero = (iteration == 4'd1) & ~tag_final_q[3];

  assign update_valid = tag_valid_q[4] & ~tag_hd_q[4];
  assign update_last = tag_last_q[4];
  assign update_position = tag_position_q[4];

  assign hd_valid = tag_valid_q[4] & tag_hd_q[4];
  assign pipe_busy = tag_valid_q[0] | tag_valid_q[1] | tag_valid_q[2] | tag_valid_q[3] | tag_valid_q[4];

  // Iteration span, first read to last write-back, in port cycles
  logic        first_read_q;
  logic [15:0] span_q;
  logic [15:0] span_max_q;

  always_ff @(posedge clk) begin
    if (job_start || advance) begin
      first_read_q <= 1'b1;
    end else if (read_issue) begin
      first_read_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && first_read_q) begin
      span_q <= 16'd1;
    end else begin
      span_q <= span_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      span_max_q <= 16'd0;
    end else if (port_final_q && span_q + 16'd1 > span_max_q) begin
      span_max_q <= span_q + 16'd1;
    end
  end

  assign iteration_cycles = span_max_q;

  // Write phases of consecutive layers never overlap.
  always_ff @(posedge clk) begin
    if (!rst && update_end) begin
      assert (!write_active_q || write_last_q);
    end
  end

endmodule
