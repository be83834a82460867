// Formal check of the check-node staging register: every record that a lane uses holds only
// words that ordinary reads have staged since reset. Each staging slot has a written flag, set by
// the staging write of an ordinary read and cleared by reset and by the extra write that a port
// read flag reset to 1 would add, and each lane has a flag that says whether its stored record is
// clean. The invariants below tie the read and write streams of the sequencer to the layer table.
module cn_stage_check #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [6:0]         zc,
  input  logic [2:0]         ils,
  input  logic [3:0]         max_iter_free,
  input  logic               load_ce,
  input  logic               load_we,
  input  logic [5:0]         load_col,
  input  logic [LANES*8-1:0] load_wdata,
  input  logic               start,
  input  logic               hd_req,
  input  logic [3:0]         hd_col
);

  localparam int HALF = LANES * 12;

  // power-up reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The pager holds max_iter for a whole job, so it only changes while the core is idle.
  logic       busy;
  logic [3:0] max_iter;
  logic [3:0] max_iter_q;

  assign max_iter = busy ? max_iter_q : max_iter_free;

  always_ff @(posedge clk) begin
    max_iter_q <= max_iter;
  end

  pgd_dec_core #(.LANES(LANES)) u_dec (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .zc              (zc),
    .ils             (ils),
    .max_iter        (max_iter),
    .load_ce         (load_ce),
    .load_we         (load_we),
    .load_col        (load_col),
    .load_wdata      (load_wdata),
    .load_rdata      (),
    .start           (start),
    .busy            (busy),
    .done            (),
    .iterations      (),
    .parity_ok       (),
    .iteration_cycles(),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .hd_valid        (),
    .hd_bits         ()
  );

  // Extra read of a port read flag reset to 1: it leaves the port stage when reset ends
  logic extra_port;
  logic extra_data;
  logic extra_stage;

  always_ff @(posedge clk) begin
    extra_port <= rst;
    extra_data <= !rst && extra_port;
    extra_stage <= !rst && extra_data;
  end

  // Written flags of the staging slots
  logic       stage_read;
  logic [2:0] stage_word;
  logic [5:0] written = 6'd0;

  assign stage_read = u_dec.u_cn_mem.stage_read_q;
  assign stage_word = u_dec.u_cn_mem.stage_word_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (rst) begin
        written[slot] <= 1'b0;
      end else if (stage_read && stage_word == 3'(slot)) begin
        written[slot] <= 1'b1;
      end else if (extra_stage) begin
        written[slot] <= 1'b0;
      end
    end
  end

  // Sequencer state
  logic       running;
  logic       reads_done;
  logic [7:0] read_edge;
  logic       read_last;
  logic [5:0] read_layer;
  logic       decision;
  logic       target_skip;
  logic       job_start;
  logic [2:0] cn_reads;
  logic [2:0] cn_owed;
  logic       final_valid;
  logic       prime;
  logic [7:0] ahead_edge;
  logic       ahead_last;
  logic       ahead_final;
  logic       write_last;
  logic       write_final;
  logic       write_active;
  logic       port_final;
  logic       evaluate;
  logic [3:0] iteration;
  logic [4:0] tag_real;
  logic [4:0] tag_end;
  logic [4:0] tag_final;

  assign running = u_dec.u_sequencer.running_q;
  assign reads_done = u_dec.u_sequencer.reads_done_q;
  assign read_edge = u_dec.u_sequencer.read_edge_q;
  assign read_last = u_dec.u_sequencer.read_last_q;
  assign read_layer = u_dec.u_sequencer.read_layer_q;
  assign decision = u_dec.u_sequencer.read_issue & u_dec.u_sequencer.read_last_q;
  assign target_skip = u_dec.u_sequencer.next_target_skip;
  assign job_start = u_dec.job_start;
  assign cn_reads = u_dec.u_sequencer.cn_reads_q;
  assign cn_owed = u_dec.u_sequencer.cn_owed_q;
  assign final_valid = u_dec.u_sequencer.final_valid_q;
  assign prime = u_dec.u_sequencer.prime_q;
  assign ahead_edge = u_dec.u_sequencer.ahead_edge_q;
  assign ahead_last = u_dec.u_sequencer.ahead_last_q;
  assign ahead_final = u_dec.u_sequencer.ahead_final_q;
  assign write_last = u_dec.u_sequencer.write_last_q;
  assign write_final = u_dec.u_sequencer.write_final_q;
  assign write_active = u_dec.u_sequencer.write_active_q;
  assign port_final = u_dec.u_sequencer.port_final_q;
  assign evaluate = u_dec.u_sequencer.evaluate_q;
  assign iteration = u_dec.u_early_stop.iteration;

  for (genvar stage = 0; stage < 5; stage++) begin : g_tag
    assign tag_real[stage] = u_dec.u_sequencer.tag_valid_q[stage] & ~u_dec.u_sequencer.tag_hd_q[stage];
    assign tag_end[stage] = tag_real[stage] & u_dec.u_sequencer.tag_last_q[stage];
    assign tag_final[stage] = u_dec.u_sequencer.tag_final_q[stage];
  end

  // Edge in stage 2 that goes on to the search
  logic edge_in_stage2;

  assign edge_in_stage2 = tag_real[2];

  // Slots that hold the bits of one lane's record
  function automatic logic [5:0] lane_slots(input int lane);
    lane_slots = 6'd0;
    for (int index = 24 * lane; index < 24 * lane + 24; index++) begin
      lane_slots[((index < HALF) ? index : index - HALF) / 128] = 1'b1;
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [5:0] SLOTS = lane_slots(lane);

    logic lane_job_start;
    logic old_ahead;
    logic record_load;
    logic record_zero;
    logic staged_clean;
    logic stored_clean = 1'b0;
    logic used_clean;

    assign lane_job_start = u_dec.g_lane[lane].u_lane.job_start;
    assign old_ahead = u_dec.g_lane[lane].u_lane.old_ahead;
    assign record_load = u_dec.g_lane[lane].u_lane.record_load;
    assign record_zero = u_dec.g_lane[lane].u_lane.record_zero;
    assign staged_clean = (written & SLOTS) == SLOTS;

    // follows the lane's own record register
    always_ff @(posedge clk) begin
      if (lane_job_start || (record_load && record_zero)) begin
        stored_clean <= 1'b1;
      end else if (rst) begin
        stored_clean <= 1'b0;
      end else if (record_load) begin
        stored_clean <= staged_clean;
      end
    end

    // follows the lane's stage 2 record select
    assign used_clean = old_ahead ? (record_zero | staged_clean) : stored_clean;

    always_comb begin
      if (!rst && edge_in_stage2) begin
        record_clean: assert (used_clean);
      end
      // A stored record can come from unwritten slots only at the last layer at the iteration
      // limit, and then no edge reaches stage 2 before the next job start.
      if (!rst && !stored_clean) begin
        assert (!running || (reads_done && iteration >= max_iter && tag_real[2:0] == 3'd0));
      end
    end
  end

  // Check-node read pipeline
  logic       port_read;
  logic [2:0] port_word;
  logic       data_read;
  logic [2:0] data_word;

  assign port_read = u_dec.u_cn_mem.port_read_q;
  assign port_word = u_dec.u_cn_mem.port_word_q;
  assign data_read = u_dec.u_cn_mem.data_read_q;
  assign data_word = u_dec.u_cn_mem.data_word_q;

  // Layer ends of base graph 2, the same in read and write order. The stream invariants below
  // compare them with the ROM at every edge the sequencer looks up.
  localparam logic [7:0] LAYER_END [42] = '{
    8'd7, 8'd17, 8'd25, 8'd35, 8'd39, 8'd45, 8'd51, 8'd57, 8'd61, 8'd66, 8'd71, 8'd76, 8'd80, 8'd85,
    8'd90, 8'd94, 8'd99, 8'd104, 8'd108, 8'd112, 8'd116, 8'd120, 8'd123, 8'd127, 8'd131, 8'd134,
    8'd139, 8'd142, 8'd146, 8'd149, 8'd154, 8'd157, 8'd161, 8'd165, 8'd169, 8'd173, 8'd177, 8'd180,
    8'd184, 8'd188, 8'd192, 8'd196
  };

  function automatic logic [5:0] layer_of(input logic [7:0] edge_index);
    layer_of = 6'd0;
    for (int layer = 0; layer < 41; layer++) begin
      if (edge_index > LAYER_END[layer]) begin
        layer_of = 6'(layer + 1);
      end
    end
  endfunction

  function automatic logic [7:0] layer_first(input logic [5:0] layer);
    layer_first = 8'd0;
    for (int index = 1; index < 42; index++) begin
      if (layer == 6'(index)) begin
        layer_first = LAYER_END[index - 1] + 8'd1;
      end
    end
  endfunction

  function automatic logic [7:0] layer_last(input logic [5:0] layer);
    layer_last = 8'd0;
    for (int index = 0; index < 42; index++) begin
      if (layer == 6'(index)) begin
        layer_last = LAYER_END[index];
      end
    end
  endfunction

  // Edge being written, one behind the ahead register
  logic [7:0] write_edge;
  logic [5:0] write_layer;
  logic [7:0] write_offset;
  logic [7:0] write_remain;

  assign write_edge = (ahead_edge == 8'd0) ? 8'd196 : ahead_edge - 8'd1;
  assign write_layer = layer_of(write_edge);
  assign write_offset = write_edge - layer_first(write_layer);
  assign write_remain = layer_last(write_layer) - write_edge;

  // Layers whose update has ended in this iteration
  logic [5:0] layers_decided;
  logic [5:0] layers_updated;
  logic [5:0] next_update;

  assign layers_decided = reads_done ? 6'd42 : read_layer;
  assign layers_updated = layers_decided - 6'(|tag_end);
  assign next_update = (layers_updated == 6'd42) ? 6'd0 : layers_updated;

  // Whether the record group being read, and the one that the next record load takes, were
  // read or skipped
  logic group_read;
  logic loaded_read;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      group_read <= 1'b0;
      loaded_read <= 1'b0;
    end else if (decision) begin
      loaded_read <= group_read;
      group_read <= !target_skip;
    end
  end

  // Words of a record in flight, by how far the pipeline has moved since the decision
  logic [5:0] in_port;
  logic [5:0] in_data;
  logic [5:0] in_stage;

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      in_port[slot] = port_read && port_word == 3'(slot);
      in_data[slot] = data_read && data_word == 3'(slot);
      in_stage[slot] = stage_read && stage_word == 3'(slot);
    end
  end

  logic [5:0] group_words;

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      group_words[slot] = 3'(slot) < cn_reads;
    end
  end

  // Invariants
  always_comb begin
    if (!rst) begin
      // idle core
      assert (!(|tag_real) || running);
      assert (running || (!write_active && !port_final && !evaluate && !prime));

      // check-node counters and the pending record load
      assert (cn_reads <= 3'd6 && cn_owed <= 3'd6);
      assert (!final_valid || cn_owed != 3'd0);
      assert ((tag_end & (tag_end - 5'd1)) == 5'd0);
      for (int stage = 0; stage < 5; stage++) begin
        if (tag_end[stage]) begin
          assert (cn_owed == 3'd6 && !final_valid);
          assert (tag_final[stage] == reads_done);
          assert (reads_done || read_layer != 6'd0);
        end
      end
      for (int stage = 0; stage < 5; stage++) begin
        if (reads_done && tag_real[stage]) begin
          assert ((tag_end & ((5'd2 << stage) - 5'd1)) != 5'd0);
        end
      end

      // read and write streams against the layer table
      if (running) begin
        assert (read_edge <= 8'd196 && read_last == (read_edge == layer_last(layer_of(read_edge))));
        assert (read_layer == layer_of(read_edge));
        assert (!reads_done || read_edge == 8'd0);
        assert (ahead_edge <= 8'd196 && ahead_last == (ahead_edge == layer_last(layer_of(ahead_edge))));
        assert (ahead_final == (ahead_edge == 8'd196));
        assert (iteration != 4'd0 && (iteration == 4'd1 || iteration <= max_iter));
      end
      if (prime) begin
        assert (ahead_edge == 8'd0 && !write_active && !reads_done && read_layer == 6'd0 && tag_end == 5'd0);
      end
      if (running && !prime) begin
        assert (write_last == (write_edge == layer_last(write_layer)));
        assert (write_final == (write_edge == 8'd196));
        if (write_active) begin
          assert (write_layer + 6'd1 == layers_updated);
        end else begin
          assert (write_edge == layer_first(next_update));
        end
      end

      // write phases end before the next update ends
      if (tag_end[4]) begin
        assert (!write_active);
      end
      for (int stage = 0; stage < 4; stage++) begin
        if (tag_end[stage] && write_active) begin
          assert (write_remain <= 8'(3 - stage));
        end
      end
      if (running && write_active && tag_end == 5'd0) begin
        assert (write_offset + 8'(cn_owed) >= 8'd6);
      end

      // end of an iteration
      assert (!(port_final && evaluate));
      if (port_final || evaluate) begin
        assert (running && reads_done && tag_real == 5'd0 && !write_active && write_edge == 8'd0 && !prime);
      end

      // skipped record groups
      if (running && !group_read) begin
        if (reads_done) begin
          assert (iteration >= max_iter);
        end else begin
          assert ((iteration == 4'd1 && read_layer != 6'd41) || (read_layer == 6'd41 && iteration >= max_iter));
        end
      end
      for (int stage = 0; stage < 5; stage++) begin
        if (tag_end[stage] && !loaded_read) begin
          assert ((iteration == 4'd1 && !tag_final[stage]) || (tag_final[stage] && iteration >= max_iter));
        end
      end

      // words of read groups
      if (group_read) begin
        assert ((group_words & ~(written | in_port | in_data | in_stage)) == 6'd0);
      end
      if (loaded_read) begin
        if (tag_end[0]) begin
          assert ((written | in_port | in_data | in_stage) == 6'h3f);
        end
        if (tag_end[1]) begin
          assert ((written | in_data | in_stage) == 6'h3f);
        end
        if (tag_end[2]) begin
          assert ((written | in_stage) == 6'h3f);
        end
        if (tag_end[3]) begin
          assert (written == 6'h3f);
        end
      end

      // after reset
      if (extra_port || extra_data || extra_stage) begin
        assert (!group_read && !loaded_read && written == 6'd0 && cn_reads == 3'd6);
        assert (!port_read && !data_read && !stage_read);
      end
      if (extra_port) begin
        assert (!running);
      end
      if (extra_data) begin
        assert (!running || (iteration == 4'd1 && read_edge == 8'd0 && !reads_done));
      end
      if (extra_stage) begin
        assert (!running || (iteration == 4'd1 && read_edge <= 8'd1 && !reads_done));
      end
    end
  end

endmodule
