// LDPC decoder core: layered offset min-sum over base graph 2 with LANES check-node lanes.
// The APP column of each edge is read, turned by the shift network into the layer's lane order,
// updated in the lanes and written back in that rotation, with the check-node records kept in
// their own memory. The sequencer overlaps the reads of one layer with the write-back of the
// one before, and the whole core sits behind a clock gate that opens only for work.
module pgd_dec_core #(
  parameter int LANES = pgd_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [6:0]         zc,
  input  logic [2:0]         ils,
  input  logic [3:0]         max_iter,

  input  logic               load_ce,
  input  logic               load_we,
  input  logic [5:0]         load_col,
  input  logic [LANES*8-1:0] load_wdata,
  output logic [LANES*8-1:0] load_rdata,

  input  logic               start,
  output logic               busy,
  output logic               done,
  output logic [3:0]         iterations,
  output logic               parity_ok,
  output logic [15:0]        iteration_cycles,

  input  logic               hd_req,
  input  logic [3:0]         hd_col,
  output logic               hd_valid,
  output logic [LANES-1:0]   hd_bits
);

  // The write position and the write slot reach the lanes from one register copy per group of
  // eight lanes.
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // Clock gate
  logic gated_clk;
  logic running;
  logic hd_in_flight;
  logic gate_enable;

  assign gate_enable = rst | start | running | load_ce | hd_req | hd_in_flight | done;

  pgd_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Sequencer
  logic       job_start;
  logic [3:0] iteration;
  logic       advance;
  logic       stop;
  logic       evaluate;
  logic       dirty_clear;
  logic       app_read_issue;
  logic       app_write_issue;
  logic [5:0] app_address;
  logic       turn_update;
  logic [7:0] turn_shift;
  logic       cn_read_issue;
  logic       cn_write_issue;
  logic [7:0] cn_address;
  logic [2:0] cn_word;
  logic       cn_write_owed;
  logic [2:0] cn_write_word;
  logic [3:0] old_position;
  logic       old_ahead;
  logic       record_load;
  logic       record_zero;
  logic       update_valid;
  logic       update_last;
  logic [3:0] update_position;
  logic       check_valid;
  logic       check_first;
  logic       check_last;
  logic       write_valid;
  logic       write_last;
  logic [4*GROUPS-1:0] write_position;
  logic [3:0] write_position_next;

  pgd_dec_sequencer #(.GROUPS(GROUPS)) u_sequencer (
    .clk             (gated_clk),
    .rst             (rst),
    .ils             (ils),
    .max_iter        (max_iter),
    .start           (start),
    .hd_req          (hd_req),
    .hd_col          (hd_col),
    .running         (running),
    .job_start       (job_start),
    .iteration       (iteration),
    .advance         (advance),
    .stop            (stop),
    .evaluate        (evaluate),
    .dirty_clear     (dirty_clear),
    .app_read_issue  (app_read_issue),
    .app_write_issue (app_write_issue),
    .app_address     (app_address),
    .turn_update     (turn_update),
    .turn_shift      (turn_shift),
    .cn_read_issue   (cn_read_issue),
    .cn_write_issue  (cn_write_issue),
    .cn_address      (cn_address),
    .cn_word         (cn_word),
    .cn_write_owed   (cn_write_owed),
    .cn_write_word   (cn_write_word),
    .old_position    (old_position),
    .old_ahead       (old_ahead),
    .record_load     (record_load),
    .record_zero     (record_zero),
    .update_valid    (update_valid),
    .update_last     (update_last),
    .update_position (update_position),
    .write_valid     (write_valid),
    .write_last      (write_last),
    .write_position  (write_position),
    .write_position_next(write_position_next),
    .check_valid     (check_valid),
    .check_first     (check_first),
    .check_last      (check_last),
    .hd_valid        (hd_valid),
    .pipe_busy       (hd_in_flight),
    .iteration_cycles(iteration_cycles)
  );

  assign busy = running;

  // Rotation table
  logic [5:0] delta;

  pgd_dec_rotation u_rotation (
    .clk         (gated_clk),
    .job_start   (job_start),
    .zc          (zc),
    .issue_update(turn_update),
    .issue_column(app_address),
    .issue_shift (turn_shift),
    .delta       (delta)
  );

  // APP memory and shift network
  logic [LANES*8-1:0] app_read_data;
  logic [LANES*8-1:0] app_write_data;
  logic [LANES*8-1:0] turned;

  pgd_dec_app_mem #(.LANES(LANES)) u_app_mem (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .busy       (running),
    .load_ce    (load_ce),
    .load_we    (load_we),
    .load_col   (load_col),
    .load_wdata (load_wdata),
    .load_rdata (load_rdata),
    .read_issue (app_read_issue),
    .write_issue(app_write_issue),
    .address    (app_address),
    .write_data (app_write_data),
    .read_data  (app_read_data)
  );

  pgd_dec_qsn #(.LANES(LANES)) u_qsn (
    .clk     (gated_clk),
    .zc      (zc),
    .delta   (delta),
    .data_in (app_read_data),
    .data_out(turned)
  );

  // Q slots
  logic [9:0] update_slot;
  logic [10*GROUPS-1:0] write_slot;

  pgd_dec_q_slots #(.GROUPS(GROUPS)) u_q_slots (
    .clk          (gated_clk),
    .rst          (rst),
    .clear        (job_start),
    .take_valid   (update_valid),
    .take_last    (update_last),
    .take_position(update_position),
    .take_slot    (update_slot),
    .free_valid   (write_valid),
    .free_last    (write_last),
    .next_free_position(write_position_next),
    .free_slot    (write_slot)
  );

  // Check-node lanes
  logic [LANES*24-1:0] final_records;
  logic [LANES*24-1:0] staged_records;
  logic [LANES-1:0]    lane_dirty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pgd_dec_cn_lane u_lane (
      .clk            (gated_clk),
      .job_start      (job_start),
      .dirty_clear    (dirty_clear),
      .old_position   (old_position),
      .old_ahead      (old_ahead),
      .record_load    (record_load),
      .record_zero    (record_zero),
      .staged_record  (staged_records[24*lane +: 24]),
      .app_value      (turned[8*lane +: 8]),
      .hd_read        (hd_bits[lane]),
      .update_valid   (update_valid),
      .update_last    (update_last),
      .update_position(update_position),
      .update_slot    (update_slot),
      .write_valid    (write_valid),
      .write_position (write_position[4*(lane/GROUP_LANES) +: 4]),
      .write_slot     (write_slot[10*(lane/GROUP_LANES) +: 10]),
      .app_new        (app_write_data[8*lane +: 8]),
      .final_record   (final_records[24*lane +: 24]),
      .check_valid    (check_valid),
      .check_first    (check_first),
      .check_last     (check_last),
      .dirty          (lane_dirty[lane])
    );
  end

  // Check-node memory
  pgd_dec_cn_mem #(.LANES(LANES)) u_cn_mem (
    .clk           (gated_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_issue    (cn_read_issue),
    .write_issue   (cn_write_issue),
    .address       (cn_address),
    .word          (cn_word),
    .write_owed    (cn_write_owed),
    .write_word    (cn_write_word),
    .final_records (final_records),
    .staged_records(staged_records)
  );

  // Early stop
  pgd_dec_early_stop #(.LANES(LANES)) u_early_stop (
    .clk       (gated_clk),
    .rst       (rst),
    .job_start (job_start),
    .max_iter  (max_iter),
    .evaluate  (evaluate),
    .lane_dirty(lane_dirty),
    .iteration (iteration),
    .advance   (advance),
    .stop      (stop),
    .done      (done),
    .iterations(iterations),
    .parity_ok (parity_ok)
  );

endmodule
