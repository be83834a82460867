// RE input and buffer writer.
// Beats pass a two-entry skid buffer at the pins and are packed two at a time into
// 96-bit words of the half that the SSB was given at its first beat. The first beat
// also writes the front end's accepted correction into word 240 of that half, because
// the loops need the correction that applied to this SSB and not a later one. That
// correction is taken at the first beat's handshake at the pins and travels with the
// beat, since a first beat can wait in the skid buffer while a record is accepted.
module pgd_ssb_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         cfg_pending,
  input  logic         cfg_taken,
  input  logic         restored,
  input  logic [31:0]  accepted_timing,
  input  logic [31:0]  accepted_freq,

  input  logic         fe_re_valid,
  output logic         fe_re_ready,
  input  logic         fe_re_first,
  input  logic [47:0]  fe_re_data,

  input  logic         release_half,
  output logic [1:0]   half_full,
  output logic         read_half,
  output logic         event_partial,
  output logic [1:0]   half_new_cfg,
  output logic         receiving_old,

  output logic         write_ce,
  output logic         write_half,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  // Skid buffer
  logic        pin_valid;
  logic        pin_first;
  logic [47:0] pin_data;
  logic        skid_valid;
  logic        skid_first;
  logic [47:0] skid_data;
  logic        ready_q;
  logic        beat_valid;
  logic        beat_first;
  logic [47:0] beat_data;
  logic        beat_taken;
  logic        pin_hold;
  logic        skid_next;
  logic [63:0] pin_correction;
  logic [63:0] skid_correction;
  logic [63:0] beat_correction;

  assign beat_valid = skid_valid | pin_valid;
  assign beat_first = skid_valid ? skid_first : pin_first;
  assign beat_data = skid_valid ? skid_data : pin_data;
  assign beat_correction = skid_valid ? skid_correction : pin_correction;
  assign pin_hold = pin_valid & skid_valid & !beat_taken;
  assign skid_next = skid_valid ? (!beat_taken | pin_valid) : (pin_valid & !beat_taken);
  assign fe_re_ready = ready_q;

  // Clock gates
  // The control flops share one gate, which is open from the first beat until the writer and
  // the handshake are still again. write_ce must stay in its enable so that it clears after the
  // last write, because held high it turns every later buffer read into a write. The pin, skid,
  // beat and write words have gates of their own that open only when they take a value that is
  // read later, and they keep stale data otherwise. The skid word is read only after a stall, so
  // its gate opens when a stalled beat enters it or moves up behind a taken one.
  logic input_clk;
  logic gate_enable;

  assign gate_enable = rst | fe_re_valid | pin_valid | skid_valid | write_ce | event_partial
                     | release_half | cfg_taken | (ready_q != restored);

  pgd_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  logic pin_clk;

  pgd_clock_gate u_pin_gate (
    .clk      (clk),
    .enable   (rst | (fe_re_valid & ready_q & !pin_hold)),
    .scan_en  (scan_en),
    .gated_clk(pin_clk)
  );

  logic skid_clk;

  pgd_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (rst | (pin_valid & (skid_valid == beat_taken))),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge input_clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (!pin_hold) begin
        pin_valid <= fe_re_valid & ready_q;
      end
      skid_valid <= skid_next;
      ready_q <= restored & !skid_next;
    end
  end

  always_ff @(posedge pin_clk) begin
    if (!pin_hold) begin
      pin_first <= fe_re_first;
      pin_data <= fe_re_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (skid_valid ? beat_taken : 1'b1) begin
      skid_first <= pin_first;
      skid_data <= pin_data;
    end
  end

  // Correction of a first beat
  // Only first beats open these gates, and a copy is read only with its beat's first flag.
  logic pin_correction_clk;

  pgd_clock_gate u_pin_correction_gate (
    .clk      (clk),
    .enable   (rst | (fe_re_valid & ready_q & !pin_hold & fe_re_first)),
    .scan_en  (scan_en),
    .gated_clk(pin_correction_clk)
  );

  always_ff @(posedge pin_correction_clk) begin
    if (!pin_hold & fe_re_first) begin
      pin_correction <= {accepted_timing, accepted_freq};
    end
  end

  logic skid_correction_clk;

  pgd_clock_gate u_skid_correction_gate (
    .clk      (clk),
    .enable   (rst | (pin_valid & (skid_valid == beat_taken) & pin_first)),
    .scan_en  (scan_en),
    .gated_clk(skid_correction_clk)
  );

  always_ff @(posedge skid_correction_clk) begin
    if ((skid_valid ? beat_taken : 1'b1) & pin_first) begin
      skid_correction <= pin_correction;
    end
  end

  // Writer
  logic        allocated;
  logic        half;
  logic        next_half;
  logic [8:0]  count;
  logic [47:0] even_beat;
  logic        start_new;
  logic        stall;
  logic        complete;
  logic        even_take;
  logic        odd_take;

  assign start_new = beat_valid & beat_first & (allocated | (enable & !half_full[next_half]));
  assign stall = beat_valid & beat_first & !allocated & enable & half_full[next_half];
  assign beat_taken = beat_valid & !stall;
  assign complete = beat_valid & !beat_first & allocated & (count == 9'd479);
  assign even_take = start_new | (beat_valid & !beat_first & allocated & !count[0]);
  assign odd_take = beat_valid & !beat_first & allocated & count[0];

  always_ff @(posedge input_clk) begin
    if (rst) begin
      allocated <= 1'b0;
      half <= 1'b0;
      next_half <= 1'b0;
      count <= '0;
      half_full <= '0;
      read_half <= 1'b0;
      event_partial <= 1'b0;
    end else begin
      event_partial <= beat_valid & beat_first & allocated;
      if (start_new) begin
        allocated <= 1'b1;
        count <= 9'd1;
        if (!allocated) begin
          half <= next_half;
        end
      end else if (complete) begin
        allocated <= 1'b0;
        count <= '0;
        next_half <= !next_half;
      end else if (beat_valid & !beat_first & allocated) begin
        count <= count + 9'd1;
      end
      if (release_half) begin
        half_full[read_half] <= 1'b0;
        read_half <= !read_half;
      end
      if (complete) begin
        half_full[half] <= 1'b1;
      end
    end
  end

  // A configuration taken before an SSB's first beat applies to that SSB, a later one from the next SSB on.
  // Each half remembers whether a configuration waited at its first beat, until that configuration is applied.
  assign receiving_old = allocated & !half_new_cfg[half];

  always_ff @(posedge input_clk) begin
    if (cfg_taken) begin
      half_new_cfg <= '0;
    end
    if (start_new) begin
      half_new_cfg[allocated ? half : next_half] <= cfg_pending & !cfg_taken;
    end
  end

  logic beat_clk;

  pgd_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (rst | even_take),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (even_take) begin
      even_beat <= beat_data;
    end
  end

  // Buffer write, registered next to the macros
  always_ff @(posedge input_clk) begin
    if (rst) begin
      write_ce <= 1'b0;
    end else begin
      write_ce <= start_new | odd_take;
    end
  end

  logic write_clk;

  pgd_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (rst | start_new | odd_take),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (start_new) begin
      write_half <= allocated ? half : next_half;
      write_addr <= 8'd240;
      write_data <= {64'd0, beat_correction};
    end else begin
      write_half <= half;
      write_addr <= count[8:1];
      write_data <= {32'd0, beat_data, even_beat};
    end
  end

endmodule
