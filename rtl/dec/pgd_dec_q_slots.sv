// Slot allocator of the lanes' shared Q store.
// Stage 4 of the layer being read takes the lowest free slot for each edge while stage 5 of
// the layer being written frees one slot an edge in its own order. A slot freed in a cycle can
// be taken in the same cycle, which keeps both layers within ten slots. The slot of each edge is
// kept per layer bank (even and odd layers) and read position. The slot of the next write is
// looked up a cycle ahead, so the lanes get it from a register, one copy per group of lanes.
module pgd_dec_q_slots #(
  parameter int GROUPS = 6
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  input  logic       take_valid,
  input  logic       take_last,
  input  logic [3:0] take_position,
  output logic [9:0] take_slot,

  input  logic       free_valid,
  input  logic       free_last,
  input  logic [3:0] next_free_position,
  output logic [10*GROUPS-1:0] free_slot
);

  logic [9:0] free_q;
  logic       take_bank_q;
  logic       free_bank_q;
  logic [3:0] slot_of [2][10];

  logic [9:0] free_slot_q;
  logic [10*GROUPS-1:0] free_slot_copy_q;

  // lowest free slot, including the one freed now
  logic [9:0] available;
  logic [3:0] take_index;

  assign available = free_q | (free_valid ? free_slot_q : 10'd0);

  always_comb begin
    take_index = 4'd0;
    for (int slot = 9; slot >= 0; slot--) begin
      if (available[slot]) begin
        take_index = 4'(slot);
      end
    end
  end

  always_comb begin
    take_slot = 10'd0;
    take_slot[take_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      free_q <= 10'h3ff;
      take_bank_q <= 1'b0;
      free_bank_q <= 1'b0;
    end else begin
      free_q <= available & ~(take_valid ? take_slot : 10'd0);
      if (take_valid && take_last) begin
        take_bank_q <= ~take_bank_q;
      end
      if (free_valid && free_last) begin
        free_bank_q <= ~free_bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      slot_of[take_bank_q][take_position] <= take_index;
    end
  end

  // Slot of the next cycle's write, with the slot taken now passed on when it is the one.
  logic       next_bank;
  logic [3:0] next_padded [16];
  logic [3:0] next_index;
  logic [9:0] next_slot;

  assign next_bank = free_bank_q ^ (free_valid & free_last);

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      next_padded[position] = (position < 10) ? slot_of[next_bank][position % 10] : 4'd0;
    end
  end

  always_comb begin
    if (take_valid && take_bank_q == next_bank && take_position == next_free_position) begin
      next_index = take_index;
    end else begin
      next_index = next_padded[next_free_position];
    end
  end

  always_comb begin
    next_slot = 10'd0;
    next_slot[next_index] = 1'b1;
  end

  // The copies for the lanes always equal free_slot_q.
  always_ff @(posedge clk) begin
    free_slot_q <= next_slot;
    free_slot_copy_q <= {GROUPS{next_slot}};
  end

  assign free_slot = free_slot_copy_q;

  // Two layers never need more than ten slots, because stage 5 frees one slot in every cycle
  // in which the next layer's stage 4 can take one.
  always_ff @(posedge clk) begin
    if (!rst && take_valid) begin
      assert (available != 10'd0);
    end
  end

endmodule
