// Clock-domain end of the register file crossings
//
// Requests from pclk (job start, SSB configuration, restore) arrive as toggles
// and leave as one-cycle pulses, while the engines take the held pclk fields.
// Job results and SSB status go back as held words qualified by a toggle, and
// each is sent again only after pclk has returned the toggle. While either
// reset is in its window the request toggles are adopted, not taken, and
// nothing is sent to pclk before the SSB engine has had its restore.
module pgd_apb_clk_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        preset,
  input  logic        scan_en,

  // Toggles from pclk
  input  logic        job_toggle,
  input  logic        cfg_toggle,
  input  logic        restore_toggle,
  output logic        cfg_ack,
  output logic        restore_ack,
  input  logic [31:0] corr_timing,
  input  logic [31:0] corr_freq,
  input  logic [2:0]  corr_ssb,

  // Held words to pclk
  output logic        done_toggle,
  input  logic        done_ack,
  output logic        busy,
  output logic [3:0]  done_iterations,
  output logic        done_crc_ok,
  output logic        done_parity_ok,
  output logic [3:0]  done_reject,
  output logic [1:0]  done_llr_code,
  output logic [15:0] done_cycles,
  output logic        status_toggle,
  input  logic        status_ack,
  output logic [3:0]  status_events,
  output logic [7:0]  status_valid_flags,
  output logic [2:0]  status_index,
  output logic        status_missed,
  output logic [31:0] status_metric_word,
  output logic [31:0] record_timing,
  output logic [31:0] record_freq,
  output logic [2:0]  record_ssb,

  // Pager
  output logic        job_start,
  input  logic        job_busy,
  input  logic        job_done,
  input  logic [3:0]  job_iterations,
  input  logic        job_crc_ok,
  input  logic        job_parity_ok,
  input  logic [3:0]  job_reject,
  input  logic [1:0]  job_llr_code,
  input  logic [15:0] job_iteration_cycles,

  // SSB engine
  output logic        cfg_valid,
  output logic        restore_valid,
  input  logic [7:0]  status_valid,
  input  logic [2:0]  status_last_index,
  input  logic        status_last_missed,
  input  logic [31:0] status_metric,
  input  logic        event_update,
  input  logic        event_missed,
  input  logic        event_partial,
  input  logic        event_accepted,
  input  logic [31:0] accepted_timing,
  input  logic [31:0] accepted_freq,
  input  logic [2:0]  accepted_ssb
);

  // Ignore window of both resets
  logic ignore;

  pgd_apb_window u_window (
    .clk   (clk),
    .reset (rst | preset),
    .window(ignore)
  );

  // Synchronisers from pclk
  logic job_level;
  logic cfg_level;
  logic restore_level;
  logic done_ack_level;
  logic status_ack_level;

  pgd_sync u_job_sync (
    .clk     (clk),
    .async_in(job_toggle),
    .sync_out(job_level)
  );

  pgd_sync u_cfg_sync (
    .clk     (clk),
    .async_in(cfg_toggle),
    .sync_out(cfg_level)
  );

  pgd_sync u_restore_sync (
    .clk     (clk),
    .async_in(restore_toggle),
    .sync_out(restore_level)
  );

  pgd_sync u_done_ack_sync (
    .clk     (clk),
    .async_in(done_ack),
    .sync_out(done_ack_level)
  );

  pgd_sync u_status_ack_sync (
    .clk     (clk),
    .async_in(status_ack),
    .sync_out(status_ack_level)
  );

  // Requests from pclk
  logic job_seen;
  logic job_take;
  logic cfg_take;
  logic restore_take;
  logic restored;

  // Each seen level follows its synchroniser every cycle, also inside the
  // window, so a toggle that changed during a reset is adopted without a pulse
  always_ff @(posedge clk) begin
    job_seen <= job_level;
    cfg_ack <= cfg_level;
    restore_ack <= restore_level;
  end

  assign job_take = !ignore & (job_level != job_seen);
  assign cfg_take = !ignore & (cfg_level != cfg_ack);
  assign restore_take = !ignore & (restore_level != restore_ack);

  always_ff @(posedge clk) begin
    job_start <= job_take;
    cfg_valid <= cfg_take | restore_take;
  end

  // A restore after presetn may repeat one that was already taken, so only
  // the first restore after rst reaches the engine
  always_ff @(posedge clk) begin
    if (rst) begin
      restored <= 1'b0;
      restore_valid <= 1'b0;
    end else begin
      restore_valid <= restore_take & !restored;
      if (restore_take) begin
        restored <= 1'b1;
      end
    end
  end

  // Job end
  logic job_active;
  logic done_pending;
  logic done_in_flight;
  logic done_send;

  assign done_in_flight = done_toggle != done_ack_level;
  assign done_send = done_pending & !done_in_flight & restored & !ignore;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      done_pending <= 1'b0;
      done_toggle <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (job_take) begin
        job_active <= 1'b1;
      end else if (job_done) begin
        job_active <= 1'b0;
      end

      if (job_done) begin
        done_pending <= 1'b1;
      end else if (done_send) begin
        done_pending <= 1'b0;
      end

      if (done_send) begin
        done_toggle <= !done_toggle;
      end

      // Busy stays high until pclk has the result, so a low busy tells pclk
      // that no completion of an old job can follow
      busy <= job_busy | job_active | job_done | done_pending | done_in_flight;
    end
  end

  // Job result words
  logic done_clk;

  pgd_clock_gate u_done_gate (
    .clk      (clk),
    .enable   (job_done | rst),
    .scan_en  (scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (job_done) begin
      done_iterations <= job_iterations;
      done_crc_ok <= job_crc_ok;
      done_parity_ok <= job_parity_ok;
      done_reject <= job_reject;
      done_llr_code <= job_llr_code;
      done_cycles <= job_iteration_cycles;
    end
  end

  // SSB events and status
  logic [3:0] new_events;
  logic [3:0] pending_events;
  logic       status_in_flight;
  logic       status_send;
  logic       status_clk;

  // The first restore after rst also sends the status, with no event, so that pclk gets the
  // engine's last accepted record back when the reset dropped its report. That send goes out
  // even in the window of a presetn that has just begun, because it is the only one and pclk
  // takes it after its own window.
  assign new_events = {event_accepted, event_partial, event_missed, event_update};
  assign status_in_flight = status_toggle != status_ack_level;
  assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_events <= 4'd0;
      status_toggle <= 1'b0;
    end else begin
      if (status_send) begin
        pending_events <= new_events;
        status_toggle <= !status_toggle;
      end else begin
        pending_events <= pending_events | new_events;
      end
    end
  end

  // Status and record words
  pgd_clock_gate u_status_gate (
    .clk      (clk),
    .enable   (status_send | (restore_take & !restored) | rst),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  // Events are sent a cycle after their pulse at the earliest, so the
  // accepted record is already held by the engine when it is copied
  always_ff @(posedge status_clk) begin
    if (status_send) begin
      status_events <= pending_events;
      status_valid_flags <= status_valid;
      status_index <= status_last_index;
      status_missed <= status_last_missed;
      status_metric_word <= status_metric;
    end
  end

  // Last accepted record. The reload from pclk at the restore is overwritten a cycle later by the
  // engine's copy, which the send after the restore carries.
  always_ff @(posedge status_clk) begin
    if (restore_take & !restored) begin
      record_timing <= corr_timing;
      record_freq <= corr_freq;
      record_ssb <= corr_ssb;
    end else if (status_send & (pending_events[3] | restore_valid)) begin
      record_timing <= accepted_timing;
      record_freq <= accepted_freq;
      record_ssb <= accepted_ssb;
    end
  end

endmodule
