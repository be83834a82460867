// APB register file and the pclk end of the crossings
//
// Accesses are decoded in the setup phase and the response is registered for
// the access phase, which an SSB write stretches while a configuration is in
// flight. Job and SSB fields are held here for the clk domain, and results
// come back as held words qualified by toggles. After presetn the job
// registers stay locked until the decoder has been seen idle.
module pgd_apb_registers #(
  parameter logic [31:0] SSB_THRESHOLD_RESET = 32'h0080_0000,
  parameter logic [31:0] LOOP_TIMING_RESET = 32'h0001_0703,
  parameter logic [31:0] LOOP_FREQ_RESET = 32'h0001_0703,
  parameter logic [31:0] LOOP_COUPLING_RESET = 32'hFEAE_F52D
) (
  input  logic        pclk,
  input  logic        rst,
  input  logic        clk_reset,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Job start
  output logic        job_toggle,
  output logic [9:0]  job_tbs,
  output logic        job_crc16,
  output logic [6:0]  job_zc,
  output logic [2:0]  job_ils,
  output logic [1:0]  job_rv,
  output logic [2:0]  job_qm,
  output logic [3:0]  job_max_iter,
  output logic [15:0] job_e,

  // Job end
  input  logic        done_toggle,
  output logic        done_ack,
  input  logic        busy,
  input  logic [3:0]  done_iterations,
  input  logic        done_crc_ok,
  input  logic        done_parity_ok,
  input  logic [3:0]  done_reject,
  input  logic [1:0]  done_llr_code,
  input  logic [15:0] done_cycles,

  // SSB configuration and restore
  output logic        cfg_toggle,
  input  logic        cfg_ack,
  output logic        restore_toggle,
  input  logic        restore_ack,
  output logic        cfg_enable,
  output logic [9:0]  cfg_n_id,
  output logic [2:0]  cfg_serving,
  output logic [31:0] cfg_threshold,
  output logic [11:0] cfg_spacing,
  output logic [31:0] cfg_loop_timing,
  output logic [31:0] cfg_loop_freq,
  output logic [31:0] cfg_loop_coupling,
  output logic [7:0]  cfg_stale,
  output logic [31:0] corr_timing,
  output logic [31:0] corr_freq,
  output logic [2:0]  corr_ssb,

  // SSB status
  input  logic        status_toggle,
  output logic        status_ack,
  input  logic [3:0]  status_events,
  input  logic [7:0]  status_valid_flags,
  input  logic [2:0]  status_index,
  input  logic        status_missed,
  input  logic [31:0] status_metric_word,
  input  logic [31:0] record_timing,
  input  logic [31:0] record_freq,
  input  logic [2:0]  record_ssb
);

  // Register addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] EVENTS = 10'h002;
  localparam logic [9:0] JOB_SIZE = 10'h004;
  localparam logic [9:0] JOB_CODE = 10'h005;
  localparam logic [9:0] JOB_E = 10'h006;
  localparam logic [9:0] JOB_START = 10'h007;
  localparam logic [9:0] JOB_STATUS = 10'h008;
  localparam logic [9:0] JOB_CYCLES = 10'h009;
  localparam logic [9:0] SSB_CTRL = 10'h010;
  localparam logic [9:0] SSB_CELL = 10'h011;
  localparam logic [9:0] SSB_SERVING = 10'h012;
  localparam logic [9:0] SSB_THRESHOLD = 10'h013;
  localparam logic [9:0] SSB_SPACING = 10'h014;
  localparam logic [9:0] LOOP_TIMING = 10'h015;
  localparam logic [9:0] LOOP_FREQ = 10'h016;
  localparam logic [9:0] LOOP_COUPLING = 10'h017;
  localparam logic [9:0] SSB_STALE = 10'h018;
  localparam logic [9:0] SSB_STATUS = 10'h019;
  localparam logic [9:0] SSB_METRIC = 10'h01A;
  localparam logic [9:0] CORR_TIMING = 10'h01C;
  localparam logic [9:0] CORR_FREQ = 10'h01D;
  localparam logic [9:0] CORR_SSB = 10'h01E;

  localparam logic [31:0] ID_VALUE = 32'h5047_4403;

  // Ignore windows of the two resets
  logic window_clk;
  logic window_own;
  logic ignore;

  pgd_apb_window u_window_clk (
    .clk   (pclk),
    .reset (clk_reset),
    .window(window_clk)
  );

  pgd_apb_window u_window_own (
    .clk   (pclk),
    .reset (rst),
    .window(window_own)
  );

  assign ignore = window_clk | window_own;

  // Synchronisers from clk
  logic done_level;
  logic busy_level;
  logic cfg_ack_level;
  logic restore_ack_level;
  logic status_level;

  pgd_sync u_done_sync (
    .clk     (pclk),
    .async_in(done_toggle),
    .sync_out(done_level)
  );

  pgd_sync u_busy_sync (
    .clk     (pclk),
    .async_in(busy),
    .sync_out(busy_level)
  );

  pgd_sync u_cfg_ack_sync (
    .clk     (pclk),
    .async_in(cfg_ack),
    .sync_out(cfg_ack_level)
  );

  pgd_sync u_restore_ack_sync (
    .clk     (pclk),
    .async_in(restore_ack),
    .sync_out(restore_ack_level)
  );

  pgd_sync u_status_sync (
    .clk     (pclk),
    .async_in(status_toggle),
    .sync_out(status_level)
  );

  // Words from clk
  logic done_take;
  logic status_take;

  assign done_take = !ignore & (done_level != done_ack);
  assign status_take = !ignore & (status_level != status_ack);

  // A clk reset clears the sending toggles, so we adopt their level in its
  // window. A presetn window only delays the take, because the clk side
  // keeps its toggles and words through presetn.
  always_ff @(posedge pclk) begin
    if (window_clk | done_take) begin
      done_ack <= done_level;
    end
    if (window_clk | status_take) begin
      status_ack <= status_level;
    end
  end

  // Access decode
  logic       request;
  logic       aligned;
  logic [9:0] word;
  logic       listed;
  logic       job_field;
  logic       ssb_field;
  logic       read_only;
  logic       clk_busy;
  logic       job_locked;
  logic       ssb_pending;
  logic       stall;
  logic       error;
  logic       commit;
  logic       write;
  logic       start;

  logic       running;
  logic       job_unknown;
  logic       restore_needed;

  assign request = psel & (!penable | !pready);
  assign aligned = paddr[1:0] == 2'd0;
  assign word = paddr[11:2];

  always_comb begin
    case (word)
      ID, STATUS, EVENTS, JOB_SIZE, JOB_CODE, JOB_E, JOB_START, JOB_STATUS, JOB_CYCLES,
      SSB_CTRL, SSB_CELL, SSB_SERVING, SSB_THRESHOLD, SSB_SPACING, LOOP_TIMING, LOOP_FREQ,
      LOOP_COUPLING, SSB_STALE, SSB_STATUS, SSB_METRIC, CORR_TIMING, CORR_FREQ, CORR_SSB: begin
        listed = aligned;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign job_field = (word == JOB_SIZE) | (word == JOB_CODE) | (word == JOB_E) | (word == JOB_START);
  assign ssb_field = (word >= SSB_CTRL) & (word <= SSB_STALE);
  assign read_only = (word == ID) | (word == STATUS) | (word == JOB_STATUS) | (word == JOB_CYCLES) |
                     (word == SSB_STATUS) | (word == SSB_METRIC) | (word == CORR_TIMING) | (word == CORR_FREQ) |
                     (word == CORR_SSB);

  assign clk_busy = clk_reset | restore_needed;
  assign job_locked = running | job_unknown;

  assign stall = pwrite & listed & ssb_field & ssb_pending;
  assign error = !listed | (pwrite & (read_only | (job_field & (job_locked | ((word == JOB_START) & clk_busy)))));
  assign commit = request & !stall;
  assign write = commit & pwrite & !error;
  assign start = write & (word == JOB_START) & pwdata[0];

  // Read data
  logic [31:0] read_data;
  logic [4:0]  events;
  logic        job_finished;
  logic        job_complete;
  logic [11:0] job_result;
  logic [15:0] job_cycles;
  logic [7:0]  ssb_valid;
  logic [2:0]  ssb_index;
  logic        ssb_missed;
  logic [31:0] ssb_metric;

  always_comb begin
    read_data = 32'd0;
    case (word)
      ID: read_data = ID_VALUE;
      STATUS: read_data[2:0] = {ssb_pending, busy_level, clk_busy};
      EVENTS: read_data[4:0] = events;
      JOB_SIZE: begin
        read_data[9:0] = job_tbs;
        read_data[16] = job_crc16;
      end
      JOB_CODE: begin
        read_data[6:0] = job_zc;
        read_data[10:8] = job_ils;
        read_data[13:12] = job_rv;
        read_data[18:16] = job_qm;
        read_data[27:24] = job_max_iter;
      end
      JOB_E: read_data[15:0] = job_e;
      JOB_STATUS: begin
        read_data[5:0] = job_result[5:0];
        read_data[13:8] = job_result[11:6];
        read_data[17:16] = {running, job_complete};
      end
      JOB_CYCLES: read_data[15:0] = job_cycles;
      SSB_CTRL: read_data[0] = cfg_enable;
      SSB_CELL: read_data[9:0] = cfg_n_id;
      SSB_SERVING: read_data[2:0] = cfg_serving;
      SSB_THRESHOLD: read_data = cfg_threshold;
      SSB_SPACING: read_data[11:0] = cfg_spacing;
      LOOP_TIMING: read_data = cfg_loop_timing;
      LOOP_FREQ: read_data = cfg_loop_freq;
      LOOP_COUPLING: read_data = cfg_loop_coupling;
      SSB_STALE: read_data[7:0] = cfg_stale;
      SSB_STATUS: read_data[11:0] = {ssb_missed, ssb_index, ssb_valid};
      SSB_METRIC: read_data = ssb_metric;
      CORR_TIMING: read_data = corr_timing;
      CORR_FREQ: read_data = corr_freq;
      CORR_SSB: read_data[2:0] = corr_ssb;
      default: read_data = 32'd0;
    endcase
  end

  // Response
  always_ff @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (commit) begin
      pready <= 1'b1;
      pslverr <= error;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // Read data word
  logic read_clk;

  pgd_clock_gate u_read_gate (
    .clk      (pclk),
    .enable   (commit | rst),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      prdata <= 32'd0;
    end else if (commit) begin
      prdata <= (pwrite | !listed) ? 32'd0 : read_data;
    end
  end

  // Job and SSB configuration fields
  logic config_clk;

  pgd_clock_gate u_config_gate (
    .clk      (pclk),
    .enable   (write | rst),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  // Job registers
  always_ff @(posedge config_clk) begin
    if (rst) begin
      job_tbs <= 10'd0;
      job_crc16 <= 1'b0;
      job_zc <= 7'd0;
      job_ils <= 3'd0;
      job_rv <= 2'd0;
      job_qm <= 3'd0;
      job_max_iter <= 4'd0;
      job_e <= 16'd0;
    end else begin
      if (write & (word == JOB_SIZE)) begin
        job_tbs <= pwdata[9:0];
        job_crc16 <= pwdata[16];
      end
      if (write & (word == JOB_CODE)) begin
        job_zc <= pwdata[6:0];
        job_ils <= pwdata[10:8];
        job_rv <= pwdata[13:12];
        job_qm <= pwdata[18:16];
        job_max_iter <= pwdata[27:24];
      end
      if (write & (word == JOB_E)) begin
        job_e <= pwdata[15:0];
      end
    end
  end

  // Start toggle
  always_ff @(posedge pclk) begin
    if (rst) begin
      job_toggle <= 1'b0;
    end else if (start) begin
      job_toggle <= !job_toggle;
    end
  end

  // Job state
  assign job_finished = done_take & running;

  always_ff @(posedge pclk) begin
    if (rst) begin
      running <= 1'b0;
      job_complete <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      job_complete <= 1'b0;
    end else if (clk_reset) begin
      running <= 1'b0;
    end else if (job_finished) begin
      running <= 1'b0;
      job_complete <= 1'b1;
    end
  end

  // Job result words. A clk reset keeps the priority over a finished job
  // that it has in the running block.
  logic result_clk;

  pgd_clock_gate u_result_gate (
    .clk      (pclk),
    .enable   (start | job_finished | rst),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      job_result <= 12'd0;
      job_cycles <= 16'd0;
    end else if (start) begin
      job_result <= 12'd0;
    end else if (!clk_reset & job_finished) begin
      job_result <= {done_llr_code, done_reject, done_parity_ok, done_crc_ok, done_iterations};
      job_cycles <= done_cycles;
    end
  end

  // After presetn a job may still run, so job writes stay refused until busy
  // has been seen low outside both windows
  always_ff @(posedge pclk) begin
    if (rst) begin
      job_unknown <= 1'b1;
    end else if (!ignore & !busy_level) begin
      job_unknown <= 1'b0;
    end
  end

  // SSB registers
  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_n_id <= 10'd0;
      cfg_serving <= 3'd0;
      cfg_threshold <= SSB_THRESHOLD_RESET;
      cfg_spacing <= 12'd1096;
      cfg_loop_timing <= LOOP_TIMING_RESET;
      cfg_loop_freq <= LOOP_FREQ_RESET;
      cfg_loop_coupling <= LOOP_COUPLING_RESET;
      cfg_stale <= 8'd16;
    end else if (write) begin
      case (word)
        SSB_CTRL: cfg_enable <= pwdata[0];
        SSB_CELL: cfg_n_id <= pwdata[9:0];
        SSB_SERVING: cfg_serving <= pwdata[2:0];
        SSB_THRESHOLD: cfg_threshold <= pwdata;
        SSB_SPACING: cfg_spacing <= pwdata[11:0];
        LOOP_TIMING: cfg_loop_timing <= pwdata;
        LOOP_FREQ: cfg_loop_freq <= pwdata;
        LOOP_COUPLING: cfg_loop_coupling <= pwdata;
        SSB_STALE: cfg_stale <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  // SSB configuration and restore
  logic cfg_queued;
  logic cfg_in_flight;
  logic restore_in_flight;
  logic restore_sent;
  logic send_free;
  logic send_restore;
  logic send_cfg;

  assign cfg_in_flight = cfg_toggle != cfg_ack_level;
  assign restore_in_flight = restore_toggle != restore_ack_level;
  // Sends wait for rst but not for the rest of its window. The clk window of
  // presetn has always closed by then, and a stale acknowledgement can only
  // delay a send, which keeps the SSB write hold after presetn short.
  assign send_free = !rst & !window_clk & !cfg_in_flight & !restore_in_flight & !restore_sent;
  assign send_restore = send_free & restore_needed;
  assign send_cfg = send_free & !restore_needed & cfg_queued;
  assign ssb_pending = cfg_in_flight | restore_in_flight | (cfg_queued & !restore_needed);

  // The default configuration goes out after presetn, so the queue resets to one
  always_ff @(posedge pclk) begin
    if (rst) begin
      cfg_queued <= 1'b1;
      cfg_toggle <= 1'b0;
      restore_toggle <= 1'b0;
      restore_sent <= 1'b0;
    end else begin
      if (write & ssb_field) begin
        cfg_queued <= 1'b1;
      end else if (send_cfg | send_restore) begin
        cfg_queued <= 1'b0;
      end

      if (send_cfg) begin
        cfg_toggle <= !cfg_toggle;
      end

      if (send_restore) begin
        restore_toggle <= !restore_toggle;
      end

      if (send_restore) begin
        restore_sent <= 1'b1;
      end else if (ignore | !restore_in_flight) begin
        restore_sent <= 1'b0;
      end
    end
  end

  // The clk reset itself sets the restore flag, and presetn leaves it alone,
  // so a restore that presetn cut short is sent again
  always_ff @(posedge pclk) begin
    if (clk_reset) begin
      restore_needed <= 1'b1;
    end else if (restore_sent & !restore_in_flight & !ignore) begin
      restore_needed <= 1'b0;
    end
  end

  // SSB status and events, staged for a cycle before they set EVENTS
  logic [3:0] staged_events;
  logic       staged;
  logic       status_clk;

  pgd_clock_gate u_status_gate (
    .clk      (pclk),
    .enable   (status_take | rst),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      ssb_valid <= 8'd0;
      ssb_index <= 3'd0;
      ssb_missed <= 1'b0;
      ssb_metric <= 32'd0;
      corr_timing <= 32'd0;
      corr_freq <= 32'd0;
      corr_ssb <= 3'd0;
    end else if (status_take) begin
      ssb_valid <= status_valid_flags;
      ssb_index <= status_index;
      ssb_missed <= status_missed;
      ssb_metric <= status_metric_word;
      corr_timing <= record_timing;
      corr_freq <= record_freq;
      corr_ssb <= record_ssb;
    end
  end

  always_ff @(posedge status_clk) begin
    if (status_take) begin
      staged_events <= status_events;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= status_take;
    end
  end

  // EVENTS, where a hardware set wins over a clear in the same cycle
  logic [4:0] event_set;
  logic [4:0] event_clear;

  assign event_set = {staged_events & {4{staged}}, job_finished};
  assign event_clear = (write & (word == EVENTS)) ? pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (rst) begin
      events <= 5'd0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

endmodule
