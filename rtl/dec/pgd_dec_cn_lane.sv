// One check-node lane of the decoder loop.
// Each edge of a layer passes four stages here: the old message R_old from the layer's record
// (stage 2), Q = L - R_old on the shift network's output (stage 3), the running two-minimum
// search (stage 4), and later, in the layer's write order, Q and R_new from the Q store and the
// finished search (stage 5) and L_new = Q + R_new (stage 6). L_new is registered in the lane and
// moves to the write register at the macro pins in stage 7. The ten-entry Q store is shared by
// the layer being written and the next one, through slots that the slot allocator hands out.
// The lane also keeps the hard-decision parity and change flags for early stop.
module pgd_dec_cn_lane (
  input  logic        clk,

  // job start and iteration start
  input  logic        job_start,
  input  logic        dirty_clear,

  // stage 2: old message, stage 3: record transfer
  input  logic [3:0]  old_position,
  input  logic        old_ahead,
  input  logic        record_load,
  input  logic        record_zero,
  input  logic [23:0] staged_record,

  // stage 3: shift network output
  input  logic [7:0]  app_value,
  output logic        hd_read,

  // stage 4: check-node update
  input  logic        update_valid,
  input  logic        update_last,
  input  logic [3:0]  update_position,
  input  logic [9:0]  update_slot,

  // stage 5: Q and R_new, stage 6: new APP value, stage 7: move to the write register
  input  logic        write_valid,
  input  logic [3:0]  write_position,
  input  logic [9:0]  write_slot,
  output logic [7:0]  app_new,
  output logic [23:0] final_record,

  // early stop, stage 7
  input  logic        check_valid,
  input  logic        check_first,
  input  logic        check_last,
  output logic        dirty
);

  localparam logic [4:0] MAG_MAX = 5'd31;

  // record of the layer in stage 2
  logic [4:0] old_min1;
  logic [4:0] old_min2;
  logic [3:0] old_idx;
  logic [9:0] old_signs;
  logic       old_parity;

  // old message
  logic       old_sign_q;
  logic [4:0] old_magnitude_q;

  // running search of the layer in stage 4
  logic [4:0] search_min1;
  logic [4:0] search_min2;
  logic [3:0] search_idx;
  logic [9:0] search_signs;

  // finished search of the layer being written
  logic [4:0] final_min1;
  logic [4:0] final_min2;
  logic [3:0] final_idx;
  logic [3:0] final_idx_record;
  logic [4:0] final_offset1;
  logic [4:0] final_offset2;
  logic       final_parity;
  logic [9:0] final_signs;

  // Q store, Q in bits 7:0 and the read hard decision in bit 8
  logic [8:0] q_store [10];

  logic       hd_parity;
  logic       dirty_q;

  // Stage 2: old message. The edge right behind a layer's last stage 3 belongs to the next
  // layer, whose record is still in staging (or zero in the first iteration).
  logic [4:0]  record_min1;
  logic [4:0]  record_min2;
  logic [3:0]  record_idx;
  logic [9:0]  record_signs;
  logic        record_parity;
  logic [4:0]  old_chosen;
  logic [4:0]  old_magnitude;
  logic        old_sign;
  logic [15:0] old_signs_padded;

  always_comb begin
    if (!old_ahead) begin
      record_min1 = old_min1;
      record_min2 = old_min2;
      record_idx = old_idx;
      record_signs = old_signs;
      record_parity = old_parity;
    end else if (record_zero) begin
      record_min1 = 5'd0;
      record_min2 = 5'd0;
      record_idx = 4'd0;
      record_signs = 10'd0;
      record_parity = 1'b0;
    end else begin
      record_min1 = staged_record[4:0];
      record_min2 = staged_record[9:5];
      record_idx = staged_record[13:10];
      record_signs = staged_record[23:14];
      record_parity = ^staged_record[23:14];
    end
  end

  assign old_chosen = (old_position == record_idx) ? record_min2 : record_min1;
  assign old_magnitude = (old_chosen == 5'd0) ? 5'd0 : old_chosen - 5'd1;
  assign old_signs_padded = {6'd0, record_signs};
  assign old_sign = record_parity ^ old_signs_padded[old_position];

  always_ff @(posedge clk) begin
    old_sign_q <= old_sign;
    old_magnitude_q <= old_magnitude;
  end

  // The record for the next layer moves in at the end of this layer's last stage 3. A job's
  // first iteration takes zeros instead, because the check-node memory holds no reset value.
  always_ff @(posedge clk) begin
    if (job_start || (record_load && record_zero)) begin
      old_min1 <= 5'd0;
      old_min2 <= 5'd0;
      old_idx <= 4'd0;
      old_signs <= 10'd0;
      old_parity <= 1'b0;
    end else if (record_load) begin
      old_min1 <= staged_record[4:0];
      old_min2 <= staged_record[9:5];
      old_idx <= staged_record[13:10];
      old_signs <= staged_record[23:14];
      old_parity <= ^staged_record[23:14];
    end
  end

  // Stage 3: Q, nine bits wide before saturation
  logic [8:0] q_wide;
  logic [7:0] q_value;
  logic [7:0] q_value_q;
  logic       hd_read_q;

  assign q_wide = old_sign_q ? {app_value[7], app_value} + {4'd0, old_magnitude_q}
                             : {app_value[7], app_value} - {4'd0, old_magnitude_q};

  always_comb begin
    if (!q_wide[8] && q_wide[7]) begin
      q_value = 8'd127;
    end else if (q_wide[8] && (!q_wide[7] || q_wide[7:0] == 8'h80)) begin
      q_value = 8'h81;
    end else begin
      q_value = q_wide[7:0];
    end
  end

  always_ff @(posedge clk) begin
    q_value_q <= q_value;
    hd_read_q <= app_value[7];
  end

  assign hd_read = hd_read_q;

  // Stage 4: magnitude and two-minimum search
  logic [7:0] q_absolute;
  logic [4:0] q_magnitude;
  logic       q_negative;

  assign q_negative = q_value_q[7];
  assign q_absolute = q_negative ? 8'd0 - q_value_q : q_value_q;
  assign q_magnitude = (q_absolute > 8'd31) ? MAG_MAX : q_absolute[4:0];

  logic       below_min1;
  logic       below_min2;
  logic [4:0] next_min1;
  logic [4:0] next_min2;
  logic [3:0] next_idx;
  logic [9:0] next_signs;

  assign below_min1 = q_magnitude < search_min1;
  assign below_min2 = q_magnitude < search_min2;
  assign next_min1 = below_min1 ? q_magnitude : search_min1;
  assign next_min2 = below_min1 ? search_min1 : (below_min2 ? q_magnitude : search_min2);
  assign next_idx = below_min1 ? update_position : search_idx;
  assign next_signs = search_signs | ({9'd0, q_negative} << update_position);

  always_ff @(posedge clk) begin
    if (job_start || (update_valid && update_last)) begin
      search_min1 <= MAG_MAX;
      search_min2 <= MAG_MAX;
      search_idx <= 4'd0;
      search_signs <= 10'd0;
    end else if (update_valid) begin
      search_min1 <= next_min1;
      search_min2 <= next_min2;
      search_idx <= next_idx;
      search_signs <= next_signs;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_last) begin
      final_min1 <= next_min1;
      final_min2 <= next_min2;
      final_idx <= next_idx;
      final_idx_record <= next_idx;
      final_signs <= next_signs;
    end
  end

  // The offset and the sign product are taken when the search ends, not in stage 5,
  // so that the write path keeps only the selects there.
  always_ff @(posedge clk) begin
    if (update_valid && update_last) begin
      final_offset1 <= (next_min1 == 5'd0) ? 5'd0 : next_min1 - 5'd1;
      final_offset2 <= (next_min2 == 5'd0) ? 5'd0 : next_min2 - 5'd1;
      final_parity <= ^next_signs;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 10; slot++) begin
      if (update_valid && update_slot[slot]) begin
        q_store[slot] <= {hd_read_q, q_value_q};
      end
    end
  end

  // The record takes its own copy of the index, so that the check-node write registers at the
  // macro pins do not pull the lane's own copy away from the stage 5 selection.
  assign final_record = {final_signs, final_idx_record, final_min2, final_min1};

  // Stage 5: Q from the store and the new message
  logic [8:0] entry;
  logic [4:0] new_magnitude;
  logic [8:0] entry_q;
  logic [4:0] new_magnitude_q;
  logic       new_sign_q;

  always_comb begin
    entry = 9'd0;
    for (int slot = 0; slot < 10; slot++) begin
      entry = entry | (q_store[slot] & {9{write_slot[slot]}});
    end
  end

  assign new_magnitude = (write_position == final_idx) ? final_offset2 : final_offset1;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_q <= entry;
      new_magnitude_q <= new_magnitude;
      new_sign_q <= final_parity ^ entry[7];
    end
  end

  // Stage 6: L_new
  logic [8:0] new_wide;
  logic [7:0] new_value;
  logic [7:0] new_value_q;
  logic       hd_old_q;

  assign new_wide = new_sign_q ? {entry_q[7], entry_q[7:0]} - {4'd0, new_magnitude_q}
                               : {entry_q[7], entry_q[7:0]} + {4'd0, new_magnitude_q};

  always_comb begin
    if (!new_wide[8] && new_wide[7]) begin
      new_value = 8'd127;
    end else if (new_wide[8] && (!new_wide[7] || new_wide[7:0] == 8'h80)) begin
      new_value = 8'h81;
    end else begin
      new_value = new_wide[7:0];
    end
  end

  // The write registers sit at the macro pins, far from the lanes, so L_new is registered here
  // first and the trip to the pins gets a cycle of its own. The stage 5 registers hold their
  // edge until the next write, so neither these registers nor the write registers need an enable.
  always_ff @(posedge clk) begin
    new_value_q <= new_value;
    hd_old_q <= entry_q[8];
  end

  assign app_new = new_value_q;

  // Stage 7: early stop flags
  logic hd_new;
  logic parity_next;

  assign hd_new = new_value_q[7];
  assign parity_next = check_first ? hd_new : hd_parity ^ hd_new;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      hd_parity <= parity_next;
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_clear) begin
      dirty_q <= 1'b0;
    end else if (check_valid) begin
      dirty_q <= dirty_q | (hd_new ^ hd_old_q) | (check_last & parity_next);
    end
  end

  assign dirty = dirty_q;

endmodule
