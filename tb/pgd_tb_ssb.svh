// SSB front-end model and SSB tests, included inside pgd_tb

// Register addresses
localparam logic [11:0] ssb_addr_status      = 12'h004;
localparam logic [11:0] ssb_addr_events      = 12'h008;
localparam logic [11:0] ssb_addr_ctrl        = 12'h040;
localparam logic [11:0] ssb_addr_cell        = 12'h044;
localparam logic [11:0] ssb_addr_serving     = 12'h048;
localparam logic [11:0] ssb_addr_threshold   = 12'h04C;
localparam logic [11:0] ssb_addr_stale       = 12'h060;
localparam logic [11:0] ssb_addr_ssb_status  = 12'h064;
localparam logic [11:0] ssb_addr_metric      = 12'h068;
localparam logic [11:0] ssb_addr_corr_timing = 12'h070;
localparam logic [11:0] ssb_addr_corr_freq   = 12'h074;
localparam logic [11:0] ssb_addr_corr_ssb    = 12'h078;

// Block format and limits
localparam int  ssb_block_beats     = 480;
localparam int  ssb_symbol_samples  = 548;
localparam real ssb_sample_rate     = 7.68e6;
localparam real ssb_pi              = 3.14159265358979;
localparam real ssb_word_hz         = 7.68e6 / 4294967296.0;
localparam int  ssb_latency_limit   = 2000;
localparam real ssb_limit_samples   = 1.0;
localparam real ssb_limit_hz        = 50.0;
localparam int  ssb_vector_words    = 131072;

// Signal levels: unit-power REs at this many LSBs, plus Gaussian noise
real ssb_amplitude = 512.0;
real ssb_noise = 8.0;

// Front-end correction, Q16.16 samples and 2^-32 cycles a sample
logic [31:0] ssb_fe_timing_word = '0;
logic [31:0] ssb_fe_freq_word = '0;
longint      ssb_fe_timing = 0;
longint      ssb_fe_freq = 0;

// Record bookkeeping shared by the monitor and the tasks
int          ssb_records = 0;
bit          ssb_watch = 1'b0;
bit          ssb_expect_next = 1'b0;
bit          ssb_expect_exact = 1'b0;
logic [31:0] ssb_expect_timing = '0;
logic [31:0] ssb_expect_freq = '0;
logic [2:0]  ssb_expect_ssb = '0;
bit          ssb_due = 1'b0;
bit          ssb_due_exact = 1'b0;
logic [31:0] ssb_due_timing = '0;
logic [31:0] ssb_due_freq = '0;
logic [2:0]  ssb_due_ssb = '0;
longint      ssb_due_cycle = 0;
logic [2:0]  ssb_last_ssb = '0;
real         ssb_jump_samples = 0.0;
real         ssb_jump_hz = 0.0;
int          ssb_wraps_zero = 0;
int          ssb_wraps_half = 0;
string       ssb_context = "";

// Beat and latency bookkeeping
longint ssb_cycle = 0;
longint ssb_last_beat_cycle = 0;
longint ssb_rise_cycle = 0;
int     ssb_beat_count = 0;
bit     ssb_corr_waiting = 1'b0;
longint ssb_latency_max = 0;
bit     ssb_abort = 1'b0;
int     ssb_sending = 0;

// Workload control
bit ssb_workload_done = 1'b1;
bit ssb_workload_stop = 1'b0;
int ssb_workload_bursts = 12;

// Generated block and its grid
real         ssb_grid_re [0:3][0:239];
real         ssb_grid_im [0:3][0:239];
real         ssb_dmrs_re [0:143];
real         ssb_dmrs_im [0:143];
logic [48:0] ssb_block [0:ssb_block_beats-1];
int unsigned ssb_rng = 32'h2545_f491;

// Vectors
logic [63:0] ssb_vectors [0:ssb_vector_words-1];

// Random numbers from our own generator so that gate runs repeat the same blocks
initial begin
  int seed_value;
  if ($value$plusargs("seed=%d", seed_value)) begin
    ssb_rng = 32'h2545_f491 ^ (32'(seed_value) * 32'h9E37_79B9);
  end
  if (ssb_rng == 0) begin
    ssb_rng = 32'h1;
  end
end

function automatic int unsigned ssb_random();
  ssb_rng = ssb_rng ^ (ssb_rng << 13);
  ssb_rng = ssb_rng ^ (ssb_rng >> 17);
  ssb_rng = ssb_rng ^ (ssb_rng << 5);
  return ssb_rng;
endfunction

function automatic real ssb_uniform();
  return (real'(ssb_random()) + 0.5) / 4294967296.0;
endfunction

function automatic real ssb_gauss();
  return $sqrt(-2.0 * $ln(ssb_uniform())) * $cos(2.0 * ssb_pi * ssb_uniform());
endfunction

function automatic real ssb_abs(input real value);
  return (value < 0.0) ? -value : value;
endfunction

function automatic real ssb_max(input real a, input real b);
  return (a > b) ? a : b;
endfunction

function automatic real ssb_word_samples(input logic [31:0] difference);
  return real'($signed(difference)) / 65536.0;
endfunction

// Residual seen by the FFT for a beam at this true offset
function automatic real ssb_residual_timing(input real true_samples);
  return true_samples - real'(ssb_fe_timing) / 65536.0;
endfunction

function automatic real ssb_residual_freq(input real true_hz);
  return true_hz - real'(ssb_fe_freq) * ssb_word_hz;
endfunction

function automatic void ssb_fe_clear();
  ssb_fe_timing_word = '0;
  ssb_fe_freq_word = '0;
  ssb_fe_timing = 0;
  ssb_fe_freq = 0;
endfunction

// PBCH DMRS, TS 38.211, section 7.4.1.4.1, with L_max = 8 so i_SSB_bar is the index
function automatic void ssb_make_dmrs(input int n_id, input int index);
  bit x1 [0:1919];
  bit x2 [0:1919];
  int c_init;
  bit c0;
  bit c1;

  c_init = 2048 * (index + 1) * (n_id / 4 + 1) + 64 * (index + 1) + n_id % 4;
  for (int n = 0; n < 31; n++) begin
    x1[n] = (n == 0);
    x2[n] = c_init[n];
  end
  for (int n = 0; n < 1920 - 31; n++) begin
    x1[n + 31] = x1[n + 3] ^ x1[n];
    x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
  end

  for (int m = 0; m < 144; m++) begin
    c0 = x1[2 * m + 1600] ^ x2[2 * m + 1600];
    c1 = x1[2 * m + 1601] ^ x2[2 * m + 1601];
    ssb_dmrs_re[m] = (c0 ? -1.0 : 1.0) / $sqrt(2.0);
    ssb_dmrs_im[m] = (c1 ? -1.0 : 1.0) / $sqrt(2.0);
  end
endfunction

// Resource grid of one SS/PBCH block, TS 38.211, sections 7.4.2.2, 7.4.2.3 and 7.4.3.1
function automatic void ssb_make_grid(input int n_id, input int index);
  bit xp [0:126];
  bit x0 [0:126];
  bit x1 [0:126];
  int n_id1;
  int n_id2;
  int v;
  int m0;
  int m1;
  int m;
  int k;

  n_id1 = n_id / 3;
  n_id2 = n_id % 3;
  v = n_id % 4;

  for (int l = 0; l < 4; l++) begin
    for (int kk = 0; kk < 240; kk++) begin
      ssb_grid_re[l][kk] = 0.0;
      ssb_grid_im[l][kk] = 0.0;
    end
  end

  // PSS in symbol 0
  xp[0] = 0;
  xp[1] = 1;
  xp[2] = 1;
  xp[3] = 0;
  xp[4] = 1;
  xp[5] = 1;
  xp[6] = 1;
  for (int i = 0; i < 120; i++) begin
    xp[i + 7] = xp[i + 4] ^ xp[i];
  end
  for (int n = 0; n < 127; n++) begin
    ssb_grid_re[0][56 + n] = xp[(n + 43 * n_id2) % 127] ? -1.0 : 1.0;
  end

  // SSS in symbol 2
  for (int i = 0; i < 7; i++) begin
    x0[i] = (i == 0);
    x1[i] = (i == 0);
  end
  for (int i = 0; i < 120; i++) begin
    x0[i + 7] = x0[i + 4] ^ x0[i];
    x1[i + 7] = x1[i + 1] ^ x1[i];
  end
  m0 = 15 * (n_id1 / 112) + 5 * n_id2;
  m1 = n_id1 % 112;
  for (int n = 0; n < 127; n++) begin
    ssb_grid_re[2][56 + n] = (x0[(n + m0) % 127] ^ x1[(n + m1) % 127]) ? -1.0 : 1.0;
  end

  // PBCH data, random QPSK
  for (int l = 1; l < 4; l++) begin
    for (int kk = 0; kk < 240; kk++) begin
      if (l != 2 || kk < 48 || kk >= 192) begin
        ssb_grid_re[l][kk] = ((ssb_random() & 32'h80) != 0) ? -1.0 / $sqrt(2.0) : 1.0 / $sqrt(2.0);
        ssb_grid_im[l][kk] = ((ssb_random() & 32'h80) != 0) ? -1.0 / $sqrt(2.0) : 1.0 / $sqrt(2.0);
      end
    end
  end

  // PBCH DMRS, frequency first over symbols 1, 2 and 3
  ssb_make_dmrs(n_id, index);
  m = 0;
  for (int l = 1; l < 4; l++) begin
    for (int i = 0; i < 60; i++) begin
      k = v + 4 * i;
      if (l != 2 || k < 48 || k >= 192) begin
        ssb_grid_re[l][k] = ssb_dmrs_re[m];
        ssb_grid_im[l][k] = ssb_dmrs_im[m];
        m++;
      end
    end
  end
endfunction

function automatic logic [11:0] ssb_quantise(input real value);
  real rounded;
  int level;

  rounded = (value >= 0.0) ? $floor(value + 0.5) : -$floor(-value + 0.5);
  level = $rtoi(rounded);
  if (level > 2047) begin
    level = 2047;
  end
  if (level < -2048) begin
    level = -2048;
  end
  return level[11:0];
endfunction

// One block as the FFT delivers it with the given residual offsets
function automatic void ssb_make_block(input int n_id, input int index, input real residual_samples,
                                       input real residual_hz);
  real phase;
  real gain_re;
  real gain_im;
  real y_re;
  real y_im;
  logic [23:0] re_word [0:1];
  int b;

  ssb_make_grid(n_id, index);
  for (int l = 0; l < 4; l++) begin
    for (int k = 0; k < 240; k++) begin
      phase = -2.0 * ssb_pi * real'(k) * residual_samples / 512.0
              + 2.0 * ssb_pi * residual_hz * real'(ssb_symbol_samples * l) / ssb_sample_rate;
      gain_re = ssb_amplitude * $cos(phase);
      gain_im = ssb_amplitude * $sin(phase);
      y_re = ssb_grid_re[l][k] * gain_re - ssb_grid_im[l][k] * gain_im + ssb_noise * ssb_gauss();
      y_im = ssb_grid_re[l][k] * gain_im + ssb_grid_im[l][k] * gain_re + ssb_noise * ssb_gauss();
      re_word[k % 2] = {ssb_quantise(y_im), ssb_quantise(y_re)};
      if (k % 2 == 1) begin
        b = l * 120 + k / 2;
        ssb_block[b] = {(b == 0), re_word[1], re_word[0]};
      end
    end
  end
endfunction

// Blocks are made by one process, so the simulator builds the synthesiser once
event ssb_make_request;
bit   ssb_make_busy = 1'b0;
int   ssb_make_n_id = 0;
int   ssb_make_index = 0;
real  ssb_make_samples = 0.0;
real  ssb_make_hz = 0.0;

initial begin
  forever begin
    @(ssb_make_request);
    ssb_make_block(ssb_make_n_id, ssb_make_index, ssb_make_samples, ssb_make_hz);
    ssb_make_busy = 1'b0;
  end
end

task automatic ssb_build(input int n_id, input int index, input real residual_samples, input real residual_hz);
  ssb_make_n_id = n_id;
  ssb_make_index = index;
  ssb_make_samples = residual_samples;
  ssb_make_hz = residual_hz;
  ssb_make_busy = 1'b1;
  -> ssb_make_request;
  wait (!ssb_make_busy);
endtask

// Monitor: beats, records, the front end's own accumulation and the latency
always @(posedge clk) begin
  ssb_cycle = ssb_cycle + 1;

  // Both resets together return the front end to a zero correction
  if (!rst_n && !presetn) begin
    ssb_fe_clear();
  end
  if (!rst_n) begin
    ssb_beat_count = 0;
    ssb_due = 1'b0;
    ssb_corr_waiting = 1'b0;
  end

  if (rst_n && fe_re_valid && fe_re_ready) begin
    if (fe_re_first) begin
      ssb_beat_count = 1;
    end else if (ssb_beat_count > 0) begin
      ssb_beat_count = ssb_beat_count + 1;
    end
    if (ssb_beat_count == ssb_block_beats) begin
      ssb_beat_count = 0;
      ssb_last_beat_cycle = ssb_cycle;
      if (ssb_expect_next) begin
        ssb_expect_next = 1'b0;
        ssb_due = 1'b1;
        ssb_due_exact = ssb_expect_exact;
        ssb_due_timing = ssb_expect_timing;
        ssb_due_freq = ssb_expect_freq;
        ssb_due_ssb = ssb_expect_ssb;
        ssb_due_cycle = ssb_cycle;
      end
    end
  end

  if (rst_n && fe_corr_valid && !ssb_corr_waiting) begin
    ssb_rise_cycle = ssb_cycle - 1;
  end

  // The block still takes a record in the cycles before its reset acts, and the front end
  // applies it, so a handshake counts also while rst_n is low
  if (fe_corr_valid === 1'b1 && fe_corr_ready === 1'b1) begin
    ssb_corr_waiting = 1'b0;
    if (ssb_watch && ssb_jump_samples > 0.0
        && ssb_abs(ssb_word_samples(fe_corr_timing - ssb_fe_timing_word)) > ssb_jump_samples) begin
      tb_fail($sformatf("ssb: applied timing jumps from %08h to %08h", ssb_fe_timing_word, fe_corr_timing));
    end
    if (ssb_watch && ssb_jump_hz > 0.0
        && ssb_abs(real'($signed(fe_corr_freq) - $signed(ssb_fe_freq_word)) * ssb_word_hz) > ssb_jump_hz) begin
      tb_fail($sformatf("ssb: applied frequency jumps from %08h to %08h", ssb_fe_freq_word, fe_corr_freq));
    end
    if ({ssb_fe_timing_word[31:30], fe_corr_timing[31:30]} inside {4'b0011, 4'b1100}) begin
      ssb_wraps_zero = ssb_wraps_zero + 1;
    end
    if ({ssb_fe_timing_word[31:30], fe_corr_timing[31:30]} inside {4'b0110, 4'b1001}) begin
      ssb_wraps_half = ssb_wraps_half + 1;
    end

    ssb_fe_timing = ssb_fe_timing + longint'($signed(fe_corr_timing - ssb_fe_timing_word));
    ssb_fe_freq = ssb_fe_freq + longint'($signed(fe_corr_freq)) - longint'($signed(ssb_fe_freq_word));
    ssb_fe_timing_word = fe_corr_timing;
    ssb_fe_freq_word = fe_corr_freq;
    ssb_last_ssb = fe_corr_ssb;
    ssb_records = ssb_records + 1;

    if (ssb_watch) begin
      if (!ssb_due) begin
        tb_fail($sformatf("ssb: %s: unexpected record %08h %08h index %0d", ssb_context, fe_corr_timing,
                          fe_corr_freq, fe_corr_ssb));
      end else if (ssb_due_exact && (fe_corr_timing !== ssb_due_timing || fe_corr_freq !== ssb_due_freq
                                     || fe_corr_ssb !== ssb_due_ssb)) begin
        tb_fail($sformatf("ssb: %s: record %08h %08h index %0d, expected %08h %08h index %0d", ssb_context,
                          fe_corr_timing, fe_corr_freq, fe_corr_ssb, ssb_due_timing, ssb_due_freq, ssb_due_ssb));
      end
      if (ssb_due && ssb_due_cycle > 0) begin
        if (ssb_rise_cycle - ssb_due_cycle > ssb_latency_max) begin
          ssb_latency_max = ssb_rise_cycle - ssb_due_cycle;
        end
        if (ssb_rise_cycle - ssb_due_cycle > longint'(ssb_latency_limit)) begin
          tb_fail($sformatf("ssb: record %0d cycles after the last beat", ssb_rise_cycle - ssb_due_cycle));
        end
      end
    end
    ssb_due = 1'b0;
  end else if (rst_n) begin
    ssb_corr_waiting = fe_corr_valid;
  end
end

// Beats are driven on the falling edge, so the design samples them half a cycle later
task automatic ssb_send_beats_body(input int first_beat, input int beats);
  int stall;

  ssb_sending++;
  for (int b = first_beat; b < first_beat + beats && !ssb_abort; b++) begin
    @(negedge clk);
    if (ssb_abort) begin
      break;
    end
    fe_re_valid = 1'b1;
    fe_re_first = ssb_block[b][48];
    fe_re_data = ssb_block[b][47:0];
    stall = 0;
    while (!fe_re_ready && !ssb_abort) begin
      @(negedge clk);
      stall++;
      if (stall == 20000) begin
        tb_fail("ssb: fe_re_ready stays low");
        ssb_abort = 1'b1;
      end
    end
  end
  // An aborted sender leaves the port to whoever aborted it
  if (!ssb_abort) begin
    @(negedge clk);
    fe_re_valid = 1'b0;
    fe_re_first = 1'b0;
  end
  ssb_sending--;
endtask

task automatic ssb_wait_record(input int taken, input string what);
  int cycles;

  cycles = 0;
  while (ssb_records == taken && cycles < ssb_latency_limit + 200) begin
    @(posedge clk);
    cycles++;
  end
  if (ssb_records == taken) begin
    tb_fail($sformatf("ssb: no record for %s", what));
    ssb_due = 1'b0;
  end
  @(negedge clk);
endtask

// Record-free window: any record in it fails in the monitor
task automatic ssb_expect_silence(input int cycles);
  int taken;

  taken = ssb_records;
  repeat (cycles) @(posedge clk);
  if (ssb_records != taken) begin
    tb_fail("ssb: record where none was due");
  end
endtask

// One synthesised block of a beam; waits for its record when one is due
task automatic ssb_send_synth_body(input int n_id, input int index, input real true_samples, input real true_hz,
                                   input bit record_due);
  int taken;

  ssb_context = $sformatf("n_id %0d index %0d at %.2f samples %.0f Hz", n_id, index, true_samples, true_hz);
  ssb_build(n_id, index, ssb_residual_timing(true_samples), ssb_residual_freq(true_hz));
  taken = ssb_records;
  ssb_expect_next = record_due;
  ssb_expect_exact = 1'b0;
  ssb_send_beats(0, ssb_block_beats);
  if (record_due) begin
    ssb_wait_record(taken, $sformatf("n_id %0d index %0d", n_id, index));
  end
endtask

// Senders run in one process each, so the simulator builds them once
event ssb_beats_request;
bit   ssb_beats_busy = 1'b0;
int   ssb_beats_first = 0;
int   ssb_beats_count = 0;
event ssb_synth_request;
bit   ssb_synth_busy = 1'b0;
int   ssb_synth_n_id = 0;
int   ssb_synth_index = 0;
real  ssb_synth_samples = 0.0;
real  ssb_synth_hz = 0.0;
bit   ssb_synth_due = 1'b0;

initial begin
  forever begin
    @(ssb_beats_request);
    ssb_send_beats_body(ssb_beats_first, ssb_beats_count);
    ssb_beats_busy = 1'b0;
  end
end

initial begin
  forever begin
    @(ssb_synth_request);
    ssb_send_synth_body(ssb_synth_n_id, ssb_synth_index, ssb_synth_samples, ssb_synth_hz, ssb_synth_due);
    ssb_synth_busy = 1'b0;
  end
end

task automatic ssb_send_beats(input int first_beat, input int beats);
  wait (!ssb_beats_busy);
  ssb_beats_first = first_beat;
  ssb_beats_count = beats;
  ssb_beats_busy = 1'b1;
  -> ssb_beats_request;
  wait (!ssb_beats_busy);
endtask

task automatic ssb_send_synth(input int n_id, input int index, input real true_samples, input real true_hz,
                              input bit record_due);
  wait (!ssb_synth_busy);
  ssb_synth_n_id = n_id;
  ssb_synth_index = index;
  ssb_synth_samples = true_samples;
  ssb_synth_hz = true_hz;
  ssb_synth_due = record_due;
  ssb_synth_busy = 1'b1;
  -> ssb_synth_request;
  wait (!ssb_synth_busy);
endtask

function automatic bit ssb_near(input real true_samples, input real true_hz, input real samples, input real hz);
  return ssb_abs(ssb_residual_timing(true_samples)) <= samples && ssb_abs(ssb_residual_freq(true_hz)) <= hz;
endfunction

task automatic ssb_check_near(input real true_samples, input real true_hz, input int index, input string what);
  if (ssb_last_ssb != 3'(index)) begin
    tb_fail($sformatf("ssb: %s: record for index %0d, expected %0d", what, ssb_last_ssb, index));
  end
  if (!ssb_near(true_samples, true_hz, ssb_limit_samples, ssb_limit_hz)) begin
    tb_fail($sformatf("ssb: %s: residual %.3f samples %.1f Hz", what, ssb_residual_timing(true_samples),
                      ssb_residual_freq(true_hz)));
  end
endtask

// Register accesses go through one process, so each APB task is built once
event        ssb_apb_request;
bit          ssb_apb_busy = 1'b0;
bit          ssb_apb_write = 1'b0;
logic [11:0] ssb_apb_addr = '0;
logic [31:0] ssb_apb_data = '0;

initial begin
  forever begin
    @(ssb_apb_request);
    if (ssb_apb_write) begin
      apb_write(ssb_apb_addr, ssb_apb_data);
    end else begin
      apb_read(ssb_apb_addr, ssb_apb_data);
    end
    ssb_apb_busy = 1'b0;
  end
end

task automatic ssb_write(input logic [11:0] addr, input logic [31:0] data);
  wait (!ssb_apb_busy);
  ssb_apb_write = 1'b1;
  ssb_apb_addr = addr;
  ssb_apb_data = data;
  ssb_apb_busy = 1'b1;
  -> ssb_apb_request;
  wait (!ssb_apb_busy);
endtask

task automatic ssb_read(input logic [11:0] addr, output logic [31:0] data);
  wait (!ssb_apb_busy);
  ssb_apb_write = 1'b0;
  ssb_apb_addr = addr;
  ssb_apb_busy = 1'b1;
  -> ssb_apb_request;
  wait (!ssb_apb_busy);
  data = ssb_apb_data;
endtask

// Register access helpers
task automatic ssb_wait_settled();
  logic [31:0] status;
  int tries;

  tries = 0;
  do begin
    ssb_read(ssb_addr_status, status);
    tries++;
  end while ((status & 32'h5) != 0 && tries < 400);
  if ((status & 32'h5) != 0) begin
    tb_fail($sformatf("ssb: STATUS stays %08h", status));
  end
  wait_clk(16);
endtask

task automatic ssb_reset_all();
  ssb_watch = 1'b0;
  ssb_abort = 1'b0;
  ssb_expect_next = 1'b0;
  ssb_jump_samples = 0.0;
  ssb_jump_hz = 0.0;
  fe_re_valid = 1'b0;
  fe_re_first = 1'b0;
  fe_re_data = '0;
  fe_corr_ready = 1'b1;
  reset_both(43, 4);
  ssb_fe_clear();
  ssb_wait_settled();
endtask

task automatic ssb_configure(input int n_id, input int serving);
  ssb_write(ssb_addr_cell, 32'(n_id));
  ssb_write(ssb_addr_serving, 32'(serving));
  ssb_write(ssb_addr_ctrl, 32'h1);
  ssb_wait_settled();
endtask

task automatic ssb_select(input int serving);
  ssb_write(ssb_addr_serving, 32'(serving));
  ssb_wait_settled();
endtask

task automatic ssb_check_valid(input int index, input bit expected, input string what);
  logic [31:0] status;

  ssb_read(ssb_addr_ssb_status, status);
  if (status[index] !== expected) begin
    tb_fail($sformatf("ssb: %s: SSB_STATUS %08h, valid[%0d] should be %0d", what, status, index, expected));
  end
endtask

// A block without a record is done once SSB_STATUS names its index
task automatic ssb_wait_estimated(input int index);
  logic [31:0] status;
  longint start;

  start = ssb_cycle;
  do begin
    ssb_read(ssb_addr_ssb_status, status);
  end while ((status[10:8] != 3'(index) || !status[index]) && ssb_cycle < start + 3000);
  if (status[10:8] != 3'(index) || !status[index]) begin
    tb_fail($sformatf("ssb: SSB_STATUS %08h, no estimate of index %0d", status, index));
  end
endtask

// CORR_* must show the record that the front end took last, once the crossing has delivered it
task automatic ssb_check_corr_registers(input string what);
  logic [31:0] timing;
  logic [31:0] freq;
  logic [31:0] index;
  int polls;

  polls = 0;
  do begin
    ssb_read(ssb_addr_corr_timing, timing);
    ssb_read(ssb_addr_corr_freq, freq);
    ssb_read(ssb_addr_corr_ssb, index);
    polls++;
  end while ((timing !== ssb_fe_timing_word || freq !== ssb_fe_freq_word || index !== {29'b0, ssb_last_ssb})
             && polls < 10);
  if (timing !== ssb_fe_timing_word || freq !== ssb_fe_freq_word || index !== {29'b0, ssb_last_ssb}) begin
    tb_fail($sformatf("ssb: %s: CORR_* %08h %08h %0d, front end took %08h %08h %0d", what, timing, freq, index,
                      ssb_fe_timing_word, ssb_fe_freq_word, ssb_last_ssb));
  end
endtask

// Vector replay: one case from word offset, returns the offset after it
task automatic ssb_replay_one(inout int offset, input bit from_reset, input bit write_registers, input bit quiet);
  logic [63:0] word;
  int case_number;
  int blocks;
  int writes;
  int taken;
  bit due;

  due = 1'b0;
  word = ssb_vectors[offset];
  case_number = int'(word[47:32]);
  blocks = int'(word[31:16]);
  writes = int'(word[15:0]);
  offset++;

  if (from_reset) begin
    ssb_reset_all();
  end
  for (int w = 0; w < writes; w++) begin
    if (write_registers) begin
      ssb_write(ssb_vectors[offset][43:32], ssb_vectors[offset][31:0]);
    end
    offset++;
  end
  if (write_registers && writes > 0) begin
    ssb_wait_settled();
  end
  fe_corr_ready = 1'b1;
  ssb_watch = 1'b1;

  for (int s = 0; s < blocks; s++) begin
    word = ssb_vectors[offset];
    if (word[63:48] != 16'h5EB0) begin
      tb_fail($sformatf("ssb: vector case %0d block %0d: bad header %016h", case_number, s, word));
      offset = ssb_vector_words - 1;
      return;
    end
    due = word[0];
    offset++;
    for (int b = 0; b < ssb_block_beats; b++) begin
      ssb_block[b] = ssb_vectors[offset + b][48:0];
    end
    offset += ssb_block_beats;
    if (due) begin
      ssb_expect_timing = ssb_vectors[offset][63:32];
      ssb_expect_freq = ssb_vectors[offset][31:0];
      ssb_expect_ssb = ssb_vectors[offset + 1][2:0];
      offset += 2;
    end
    taken = ssb_records;
    ssb_context = $sformatf("vector case %0d block %0d", case_number, s);
    ssb_expect_exact = 1'b1;
    ssb_expect_next = due;
    ssb_send_beats(0, ssb_block_beats);
    if (due) begin
      ssb_wait_record(taken, $sformatf("vector case %0d block %0d", case_number, s));
    end
  end

  // A record that was not due can still come after the last block
  if (!due) begin
    while (ssb_cycle < ssb_last_beat_cycle + longint'(ssb_latency_limit) + 50) begin
      @(posedge clk);
    end
  end
  if (!quiet) begin
    $display("ssb: vector case %0d, %0d blocks, %0d records so far", case_number, blocks, ssb_records);
  end
endtask

task automatic ssb_load_vectors(output bit loaded);
  for (int i = 0; i < ssb_vector_words; i++) begin
    ssb_vectors[i] = 64'hFFFF_FFFF_FFFF_FFFF;
  end
  $readmemh("tests/cases/ssb.memh", ssb_vectors);
  loaded = ssb_vectors[0][63:48] == 16'h55B0;
  if (!loaded) begin
    tb_fail("ssb: tests/cases/ssb.memh holds no cases");
  end
endtask

task automatic ssb_replay_cases_run();
  int offset;
  int cases;
  bit loaded;

  ssb_load_vectors(loaded);
  if (!loaded) begin
    return;
  end
  offset = 0;
  cases = 0;
  ssb_wraps_zero = 0;
  ssb_wraps_half = 0;
  while (offset < ssb_vector_words && ssb_vectors[offset] != 64'hFFFF_FFFF_FFFF_FFFF) begin
    if (ssb_vectors[offset][63:48] != 16'h55B0) begin
      tb_fail($sformatf("ssb: bad case header %016h at word %0d", ssb_vectors[offset], offset));
      return;
    end
    ssb_replay_one(offset, 1'b1, 1'b1, 1'b0);
    cases++;
  end
  ssb_watch = 1'b0;
  $display("ssb: %0d vector cases replayed, timing word wrapped %0d times at zero and %0d times at 2^31", cases,
           ssb_wraps_zero, ssb_wraps_half);
endtask

// Closed loop from the corners of +/-16 samples and +/-2 kHz
task automatic ssb_closed_loop_case(input int n_id, input int index, input real true_samples, input real true_hz,
                                    input int other, inout real worst_samples, inout real worst_hz);
  real residual_samples;
  real residual_hz;
  logic [31:0] metric;
  logic [31:0] threshold;

  ssb_reset_all();
  ssb_configure(n_id, index);
  ssb_watch = 1'b1;
  for (int burst = 0; burst < 4; burst++) begin
    if (other >= 0) begin
      ssb_send_synth(n_id, other, true_samples + 0.5, true_hz, 1'b0);
    end
    ssb_send_synth(n_id, index, true_samples, true_hz, 1'b1);
    if (ssb_last_ssb != 3'(index)) begin
      tb_fail($sformatf("ssb: loop record for index %0d, expected %0d", ssb_last_ssb, index));
    end
  end
  residual_samples = ssb_residual_timing(true_samples);
  residual_hz = ssb_residual_freq(true_hz);
  ssb_read(ssb_addr_metric, metric);
  ssb_read(ssb_addr_threshold, threshold);
  ssb_check_corr_registers("loop");
  $display("ssb: loop n_id %0d index %0d from %.2f samples %.0f Hz: residual %.3f samples %.2f Hz, metric %0d over %0d",
           n_id, index, true_samples, true_hz, residual_samples, residual_hz, metric, threshold);
  worst_samples = ssb_max(worst_samples, ssb_abs(residual_samples));
  worst_hz = ssb_max(worst_hz, ssb_abs(residual_hz));
  ssb_watch = 1'b0;
endtask

task automatic ssb_closed_loop_run();
  real worst_samples;
  real worst_hz;

  worst_samples = 0.0;
  worst_hz = 0.0;
  ssb_closed_loop_case(17, 0, 16.0, 2000.0, -1, worst_samples, worst_hz);
  ssb_closed_loop_case(503, 3, -16.0, 2000.0, 5, worst_samples, worst_hz);
  ssb_closed_loop_case(1007, 7, 16.0, -2000.0, -1, worst_samples, worst_hz);
  ssb_closed_loop_case(0, 5, -16.0, -2000.0, -1, worst_samples, worst_hz);
  ssb_closed_loop_case(342, 2, 6.4, 830.0, 6, worst_samples, worst_hz);
  ssb_closed_loop_case(766, 6, -9.3, -1370.0, -1, worst_samples, worst_hz);
  $display("FIGURE loop_freq_error_hz %.2f", worst_hz);
  $display("FIGURE loop_timing_error_samples %.4f", worst_samples);
  if (worst_hz > ssb_limit_hz) begin
    tb_fail($sformatf("ssb: loop frequency error %.2f Hz after four bursts", worst_hz));
  end
  if (worst_samples > ssb_limit_samples) begin
    tb_fail($sformatf("ssb: loop timing error %.4f samples after four bursts", worst_samples));
  end
endtask

// Workload: the first vector case exactly, then closed-loop bursts on its cell, no APB traffic
int  ssb_workload_n_id = 0;
int  ssb_workload_index = 0;
bit  ssb_workload_replay = 1'b0;

task automatic ssb_workload_body();
  int offset;
  real true_samples;
  real true_hz;

  if (ssb_workload_replay) begin
    offset = 0;
    ssb_replay_one(offset, 1'b0, 1'b0, 1'b1);
  end
  ssb_watch = 1'b1;
  true_samples = real'(ssb_fe_timing) / 65536.0 + 0.3;
  true_hz = real'(ssb_fe_freq) * ssb_word_hz + 40.0;
  for (int burst = 0; burst < ssb_workload_bursts || !ssb_workload_stop; burst++) begin
    ssb_send_synth(ssb_workload_n_id, (ssb_workload_index + 1 + burst % 7) % 8, true_samples, true_hz, 1'b0);
    ssb_send_synth(ssb_workload_n_id, ssb_workload_index, true_samples, true_hz, 1'b1);
    if (burst >= 3) begin
      ssb_check_near(true_samples, true_hz, ssb_workload_index, $sformatf("workload burst %0d", burst));
    end
    true_samples += 0.05;
    true_hz -= 2.0;
  end
  ssb_watch = 1'b0;
  ssb_workload_done = 1'b1;
endtask

task automatic ssb_workload_start_run();
  bit loaded;
  logic [31:0] corr;
  logic [31:0] status;
  int writes;

  ssb_workload_done = 1'b0;
  ssb_workload_stop = 1'b0;
  ssb_abort = 1'b0;
  ssb_latency_max = 0;
  fe_corr_ready = 1'b1;
  void'($value$plusargs("ssb_bursts=%d", ssb_workload_bursts));

  // The first case must meet the engine in its reset state
  ssb_load_vectors(loaded);
  ssb_read(ssb_addr_ssb_status, status);
  ssb_read(ssb_addr_corr_timing, corr);
  ssb_workload_replay = loaded && status[7:0] == 8'h00 && corr == 32'h0 && ssb_fe_timing == 0;
  if (loaded && !ssb_workload_replay) begin
    tb_fail("ssb: workload did not start from reset");
  end

  ssb_workload_n_id = 1;
  ssb_workload_index = 0;
  if (ssb_workload_replay) begin
    writes = int'(ssb_vectors[0][15:0]);
    for (int w = 1; w <= writes; w++) begin
      ssb_write(ssb_vectors[w][43:32], ssb_vectors[w][31:0]);
      if (ssb_vectors[w][43:32] == ssb_addr_cell) begin
        ssb_workload_n_id = int'(ssb_vectors[w][9:0]);
      end
      if (ssb_vectors[w][43:32] == ssb_addr_serving) begin
        ssb_workload_index = int'(ssb_vectors[w][2:0]);
      end
    end
  end else begin
    ssb_configure(ssb_workload_n_id, ssb_workload_index);
  end
  ssb_wait_settled();

  fork
    ssb_workload_body();
  join_none
endtask

task automatic ssb_workload_wait();
  ssb_workload_stop = 1'b1;
  wait (ssb_workload_done);
  $display("FIGURE ssb_latency_cycles %0d", ssb_latency_max);
endtask

// Reset behaviour at the RE and correction ports
task automatic ssb_watch_reset(output int checked);
  int low_cycles;

  checked = 0;
  low_cycles = 0;
  while (rst_n) begin
    @(posedge clk);
  end
  while (!rst_n) begin
    low_cycles++;
    if (low_cycles >= 4) begin
      checked++;
      if (fe_re_ready !== 1'b0 || fe_corr_valid !== 1'b0) begin
        tb_fail($sformatf("ssb: %0d cycles into rst_n, fe_re_ready %b fe_corr_valid %b", low_cycles - 1,
                          fe_re_ready, fe_corr_valid));
      end
    end
    @(posedge clk);
  end
  if (fe_re_ready !== 1'b0 || fe_corr_valid !== 1'b0) begin
    tb_fail("ssb: fe_re_ready or fe_corr_valid high in the first cycle after rst_n");
  end
endtask

task automatic ssb_watch_clk_reset_flag(output bit seen);
  logic [31:0] status;

  seen = 1'b0;
  while (rst_n) begin
    @(posedge clk);
  end
  for (int i = 0; i < 12 && !seen; i++) begin
    ssb_read(ssb_addr_status, status);
    seen = status[0];
  end
endtask

task automatic ssb_reset_checks_run();
  int n_id;
  int index;
  real true_samples;
  real true_hz;
  logic [31:0] held_timing;
  logic [31:0] held_freq;
  logic [31:0] events;
  int checked;
  bit seen;
  int taken;

  n_id = 93;
  index = 2;
  true_samples = 7.5;
  true_hz = -650.0;
  ssb_reset_all();
  ssb_configure(n_id, index);
  ssb_watch = 1'b1;
  ssb_send_synth(n_id, index, true_samples, true_hz, 1'b1);
  ssb_check_near(true_samples, true_hz, index, "first record");

  // A record held by the front end keeps its data
  fe_corr_ready = 1'b0;
  ssb_send_synth(n_id, index, true_samples, true_hz, 1'b0);
  taken = 0;
  while (!fe_corr_valid && taken < ssb_latency_limit + 100) begin
    @(posedge clk);
    taken++;
  end
  if (!fe_corr_valid) begin
    tb_fail("ssb: no record while fe_corr_ready is low");
  end
  held_timing = fe_corr_timing;
  held_freq = fe_corr_freq;
  repeat (64) begin
    @(posedge clk);
    if (!fe_corr_valid || fe_corr_timing !== held_timing || fe_corr_freq !== held_freq) begin
      tb_fail("ssb: waiting record changed or dropped");
      break;
    end
  end

  // rst_n at its minimum length in mid-block, with that record still waiting
  ssb_build(n_id, index, ssb_residual_timing(true_samples), ssb_residual_freq(true_hz));
  fork
    ssb_send_beats(0, 300);
    ssb_watch_clk_reset_flag(seen);
    begin
      wait (ssb_beat_count >= 200);
      fork
        reset_clk(43);
        ssb_watch_reset(checked);
      join
      ssb_abort = 1'b1;
      wait (ssb_sending == 0);
      ssb_abort = 1'b0;

      // A block offered in the first cycle after the reset
      fe_corr_ready = 1'b1;
      ssb_build(n_id, index, ssb_residual_timing(true_samples), ssb_residual_freq(true_hz));
      taken = ssb_records;
      ssb_expect_next = 1'b1;
      ssb_expect_exact = 1'b0;
      fe_re_valid = 1'b1;
      fe_re_first = 1'b1;
      fe_re_data = ssb_block[0][47:0];
      @(posedge clk);
      if (fe_re_ready) begin
        tb_fail("ssb: fe_re_ready high in the first cycle after rst_n");
      end
      ssb_send_beats(0, ssb_block_beats);
    end
  join
  if (checked < 30) begin
    tb_fail($sformatf("ssb: only %0d cycles of rst_n checked", checked));
  end
  if (!seen) begin
    tb_fail("ssb: STATUS.clk_reset not seen during rst_n");
  end

  // The engine estimates it from the restored correction
  ssb_wait_record(taken, "the first block after rst_n");
  ssb_check_near(true_samples, true_hz, index, "after rst_n");

  // presetn alone keeps the accepted correction, which a later rst_n restores
  reset_apb();
  ssb_configure(n_id, index);
  reset_clk();
  ssb_wait_settled();
  ssb_send_synth(n_id, index, true_samples, true_hz, 1'b1);
  ssb_check_near(true_samples, true_hz, index, "after presetn and then rst_n");

  // Beats without fe_re_first are dropped, a new fe_re_first discards a partial block
  ssb_write(ssb_addr_events, 32'h1F);
  ssb_read(ssb_addr_events, events);
  if (events[3]) begin
    tb_fail("ssb: EVENTS.re_partial does not clear");
  end
  ssb_build(n_id, index, ssb_residual_timing(true_samples) + 3.0, ssb_residual_freq(true_hz) + 300.0);
  ssb_send_beats(100, 150);
  ssb_send_beats(0, 200);
  ssb_build(n_id, index, ssb_residual_timing(true_samples), ssb_residual_freq(true_hz));
  taken = ssb_records;
  ssb_expect_next = 1'b1;
  ssb_send_beats(0, ssb_block_beats);
  ssb_wait_record(taken, "the block after a partial one");
  ssb_check_near(true_samples, true_hz, index, "after a partial block");
  ssb_read(ssb_addr_events, events);
  if (!events[3]) begin
    tb_fail($sformatf("ssb: EVENTS %08h without re_partial after a partial block", events));
  end
  ssb_watch = 1'b0;
endtask

// Second-review cases
task automatic ssb_review_wrap();
  int n_id;
  int index;
  real true_samples;
  real true_hz;

  // A drifting beam takes the timing word through zero and the frequency word through zero
  n_id = 211;
  index = 4;
  true_samples = 1.2;
  true_hz = 100.0;
  ssb_reset_all();
  ssb_configure(n_id, index);
  ssb_watch = 1'b1;
  ssb_wraps_zero = 0;
  for (int burst = 0; burst < 12; burst++) begin
    ssb_send_synth(n_id, index, true_samples, true_hz, 1'b1);
    ssb_jump_samples = 3.0;
    ssb_jump_hz = 400.0;
    if (burst >= 2 && !ssb_near(true_samples, true_hz, 2.0 * ssb_limit_samples, 3.0 * ssb_limit_hz)) begin
      tb_fail($sformatf("ssb: drift burst %0d residual %.3f samples %.1f Hz", burst,
                        ssb_residual_timing(true_samples), ssb_residual_freq(true_hz)));
    end
    true_samples -= 0.25;
    true_hz -= 20.0;
  end
  if (ssb_wraps_zero == 0 || ssb_fe_timing_word[31] != 1'b1 || ssb_fe_freq_word[31] != 1'b1) begin
    tb_fail($sformatf("ssb: drift ended at %08h %08h, short of the wrap", ssb_fe_timing_word, ssb_fe_freq_word));
  end
  ssb_jump_samples = 0.0;
  ssb_jump_hz = 0.0;
  ssb_watch = 1'b0;
endtask

task automatic ssb_review_indices();
  int n_id;
  int serving;
  int stale;
  int fresh;
  real samples_serving;
  real samples_stale;
  real samples_fresh;
  real true_hz;
  int taken;

  n_id = 600;
  serving = 1;
  stale = 5;
  fresh = 6;
  samples_serving = 4.0;
  samples_stale = -6.0;
  samples_fresh = 3.0;
  true_hz = 520.0;
  ssb_reset_all();
  ssb_configure(n_id, serving);
  ssb_write(ssb_addr_stale, 32'd3);
  ssb_wait_settled();
  ssb_watch = 1'b1;

  // Index B measured once, then missing while the serving index updates
  ssb_send_synth(n_id, serving, samples_serving, true_hz, 1'b1);
  ssb_send_synth(n_id, stale, samples_stale, true_hz, 1'b0);
  ssb_wait_estimated(stale);
  for (int burst = 0; burst < 5; burst++) begin
    ssb_send_synth(n_id, serving, samples_serving, true_hz, 1'b1);
  end
  ssb_check_valid(stale, 1'b0, "after five blocks of the serving index");
  ssb_check_near(samples_serving, true_hz, serving, "serving index");

  // Selecting the stale index gives no record until its next block
  ssb_select(stale);
  ssb_expect_silence(3000);
  ssb_send_synth(n_id, stale, samples_stale, true_hz, 1'b1);
  ssb_check_near(samples_stale, true_hz, stale, "stale index");

  // Selecting an index never measured gives no record until its first block
  ssb_check_valid(fresh, 1'b0, "before its first block");
  ssb_select(fresh);
  ssb_expect_silence(3000);
  ssb_send_synth(n_id, fresh, samples_fresh, true_hz, 1'b1);
  ssb_check_near(samples_fresh, true_hz, fresh, "new index");

  // Selecting a valid index sends its record at once
  taken = ssb_records;
  ssb_due_exact = 1'b0;
  ssb_due_cycle = 0;
  ssb_due = 1'b1;
  ssb_write(ssb_addr_serving, 32'(serving));
  ssb_wait_record(taken, "a change to a valid index");
  ssb_check_near(samples_serving, true_hz, serving, "back to the first index");
  ssb_watch = 1'b0;
endtask

task automatic ssb_review_restore();
  int n_id;
  int serving;
  int filler;
  real target_samples;
  real true_hz;
  real true_samples;
  real lead;
  int steps;
  logic [66:0] earlier;
  logic [66:0] corr;
  logic [31:0] index_word;

  // Walk the front end out to +300 samples. With SSB_STALE at 1, one block of another index makes the
  // serving index stale, so each of its blocks loads the state from the measurement and moves 16 samples.
  n_id = 425;
  serving = 3;
  filler = 0;
  target_samples = 300.0;
  true_hz = 2000.0;
  ssb_reset_all();
  ssb_configure(n_id, serving);
  ssb_write(ssb_addr_stale, 32'd1);
  ssb_wait_settled();
  ssb_watch = 1'b1;
  steps = 0;
  while (steps < 40 && ssb_abs(target_samples - real'(ssb_fe_timing) / 65536.0) > 0.5) begin
    lead = target_samples - real'(ssb_fe_timing) / 65536.0;
    if (lead > 16.0) begin
      lead = 16.0;
    end
    true_samples = real'(ssb_fe_timing) / 65536.0 + lead;
    ssb_send_synth(n_id, filler, true_samples, true_hz, 1'b0);
    ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);
    steps++;
  end
  ssb_send_synth(n_id, serving, target_samples, true_hz, 1'b1);
  $display("ssb: front end at %.3f samples %.1f Hz after %0d steps", real'(ssb_fe_timing) / 65536.0,
           real'(ssb_fe_freq) * ssb_word_hz, steps);
  ssb_check_near(target_samples, true_hz, serving, "walk to +300 samples");
  ssb_check_corr_registers("before rst_n");

  // rst_n alone: the engine must continue from the restored correction
  ssb_watch = 1'b0;
  reset_clk(43);
  ssb_wait_settled();
  ssb_watch = 1'b1;
  ssb_jump_samples = 2.0;
  ssb_jump_hz = 100.0;
  for (int burst = 0; burst < 3; burst++) begin
    ssb_send_synth(n_id, serving, target_samples, true_hz, 1'b1);
    ssb_check_near(target_samples, true_hz, serving, $sformatf("burst %0d after rst_n", burst));
  end
  ssb_jump_samples = 0.0;
  ssb_jump_hz = 0.0;

  // rst_n in the cycle after the front end takes a record that moved it by 12 samples
  target_samples += 12.0;
  ssb_send_synth(n_id, filler, target_samples, true_hz, 1'b0);
  earlier = {ssb_fe_timing_word, ssb_fe_freq_word, ssb_last_ssb};
  ssb_send_synth(n_id, serving, target_samples, true_hz, 1'b1);
  ssb_check_near(target_samples, true_hz, serving, "step before rst_n");
  ssb_watch = 1'b0;
  reset_clk(43);
  ssb_wait_settled();
  ssb_watch = 1'b1;

  // The reset drops the status word of that record, so the next word may still carry the one
  // before it, but the three CORR_* words must always come from one accepted record.
  ssb_write(ssb_addr_events, 32'h1F);
  ssb_send_synth(n_id, filler, target_samples, true_hz, 1'b0);
  steps = 0;
  do begin
    ssb_read(ssb_addr_events, index_word);
    steps++;
  end while (!index_word[1] && steps < 300);
  if (!index_word[1]) begin
    tb_fail("ssb: no EVENTS.ssb_update for a block of another index after rst_n");
  end
  ssb_read(ssb_addr_corr_timing, corr[66:35]);
  ssb_read(ssb_addr_corr_freq, corr[34:3]);
  ssb_read(ssb_addr_corr_ssb, index_word);
  corr[2:0] = index_word[2:0];
  if (corr !== {ssb_fe_timing_word, ssb_fe_freq_word, ssb_last_ssb} && corr !== earlier) begin
    tb_fail($sformatf("ssb: CORR_* %08h %08h %0d after rst_n, not the words of one accepted record", corr[66:35],
                      corr[34:3], corr[2:0]));
  end
  ssb_send_synth(n_id, serving, target_samples, true_hz, 1'b1);
  ssb_check_near(target_samples, true_hz, serving, "rst_n right after a record");
  ssb_watch = 1'b0;
endtask

// Records held by the front end: replacement by a newer record and by a change of index
task automatic ssb_corr_backpressure();
  int n_id;
  int serving;
  int other;
  real true_samples;
  real true_hz;
  real other_samples;
  int taken;
  int cycles;
  logic [31:0] first_timing;


  n_id = 808;
  serving = 7;
  other = 2;
  true_samples = -3.0;
  true_hz = 1100.0;
  other_samples = 9.0;
  ssb_reset_all();
  ssb_configure(n_id, serving);
  ssb_watch = 1'b1;
  ssb_send_synth(n_id, other, other_samples, true_hz, 1'b0);
  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);

  // Two records due while fe_corr_ready is low: the front end sees only the newer
  fe_corr_ready = 1'b0;
  ssb_watch = 1'b0;
  ssb_send_synth(n_id, serving, true_samples + 1.0, true_hz, 1'b0);
  cycles = 0;
  while (!fe_corr_valid && cycles < ssb_latency_limit + 100) begin
    @(posedge clk);
    cycles++;
  end
  first_timing = fe_corr_timing;
  ssb_send_synth(n_id, serving, true_samples + 4.0, true_hz, 1'b0);
  repeat (ssb_latency_limit) begin
    @(posedge clk);
    if (!fe_corr_valid) begin
      tb_fail("ssb: waiting record dropped by a newer one");
      break;
    end
  end
  if (fe_corr_timing === first_timing) begin
    tb_fail("ssb: the newer record did not replace the waiting one");
  end

  // A change of index while a record waits replaces it with the new index's record
  ssb_write(ssb_addr_serving, 32'(other));
  ssb_wait_settled();
  if (!fe_corr_valid || fe_corr_ssb !== 3'(other)) begin
    tb_fail($sformatf("ssb: waiting record not replaced by index %0d (valid %b index %0d)", other, fe_corr_valid,
                      fe_corr_ssb));
  end
  taken = ssb_records;
  @(negedge clk);
  fe_corr_ready = 1'b1;
  repeat (4) @(posedge clk);
  if (ssb_records != taken + 1) begin
    tb_fail($sformatf("ssb: %0d records taken after the wait, expected one", ssb_records - taken));
  end
  ssb_check_near(other_samples, true_hz, other, "record after the change of index");

  // A change to an index without state withdraws the waiting record
  fe_corr_ready = 1'b0;
  ssb_select(serving);
  if (!fe_corr_valid || fe_corr_ssb !== 3'(serving)) begin
    tb_fail("ssb: no record after a change to a valid index");
  end
  ssb_write(ssb_addr_serving, 32'd4);
  ssb_wait_settled();
  if (fe_corr_valid) begin
    tb_fail("ssb: waiting record not withdrawn by a change to an index without state");
  end
  fe_corr_ready = 1'b1;
  ssb_watch = 1'b1;
  ssb_expect_silence(200);
  ssb_watch = 1'b0;
endtask

// A block of noise alone is missed, sends nothing and leaves the loop alone. The threshold is set
// to a quarter of a real block's metric because its reset value is not part of the interface.
task automatic ssb_review_missed();
  int n_id;
  int serving;
  real true_samples;
  real true_hz;
  real amplitude;
  logic [31:0] value;
  logic [31:0] metric;
  longint start;

  n_id = 131;
  serving = 0;
  true_samples = -5.0;
  true_hz = 1500.0;
  ssb_reset_all();
  ssb_configure(n_id, serving);
  ssb_watch = 1'b1;
  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);
  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);
  ssb_read(ssb_addr_metric, metric);
  ssb_read(ssb_addr_threshold, value);
  $display("ssb: metric %0d of a block at %.0f LSB, threshold %0d after reset", metric, ssb_amplitude, value);
  ssb_write(ssb_addr_threshold, metric >> 2);
  ssb_wait_settled();

  ssb_write(ssb_addr_events, 32'h1F);
  amplitude = ssb_amplitude;
  ssb_amplitude = 0.0;
  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b0);
  ssb_amplitude = amplitude;
  ssb_expect_silence(ssb_latency_limit);
  ssb_read(ssb_addr_ssb_status, value);
  if (!value[11]) begin
    tb_fail($sformatf("ssb: SSB_STATUS %08h after a block of noise, last_missed clear", value));
  end
  ssb_read(ssb_addr_metric, value);
  if (value >= (metric >> 2)) begin
    tb_fail($sformatf("ssb: SSB_METRIC %0d of a block of noise, threshold %0d", value, metric >> 2));
  end
  ssb_read(ssb_addr_events, value);
  if (!value[2] || value[1]) begin
    tb_fail($sformatf("ssb: EVENTS %08h after a block of noise, expected ssb_missed alone", value));
  end

  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);
  ssb_check_near(true_samples, true_hz, serving, "after a missed block");
  for (int polls = 0; polls < 10; polls++) begin
    ssb_read(ssb_addr_ssb_status, value);
    if (!value[11]) begin
      break;
    end
  end
  if (value[11]) begin
    tb_fail($sformatf("ssb: SSB_STATUS %08h, last_missed set after a good block", value));
  end

  // A threshold written while a block arrives, with the block before it still being estimated,
  // applies from the next block on
  ssb_send_synth(n_id, serving + 1, true_samples, true_hz, 1'b0);
  fork
    ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b1);
    begin
      wait (ssb_beat_count >= 100);
      ssb_write(ssb_addr_threshold, 32'hFFFF_FFFF);
    end
  join
  ssb_send_synth(n_id, serving, true_samples, true_hz, 1'b0);
  start = ssb_cycle;
  do begin
    ssb_read(ssb_addr_ssb_status, value);
  end while (!value[11] && ssb_cycle < start + 3000);
  if (!value[11]) begin
    tb_fail($sformatf("ssb: SSB_STATUS %08h, the block after a new threshold of all ones was not missed", value));
  end
  ssb_write(ssb_addr_threshold, metric >> 2);
  ssb_wait_settled();
  ssb_watch = 1'b0;
endtask

task automatic ssb_second_review_tests_run();
  ssb_review_wrap();
  ssb_review_missed();
  ssb_review_indices();
  ssb_review_restore();
  ssb_corr_backpressure();
endtask

// Entry points run in processes of their own, which keeps them out of the caller's code
event ssb_entry_request;
bit   ssb_entry_busy = 1'b0;
int   ssb_entry = 0;

initial begin
  forever begin
    @(ssb_entry_request);
    case (ssb_entry)
      0: ssb_replay_cases_run();
      1: ssb_closed_loop_run();
      2: ssb_second_review_tests_run();
      3: ssb_reset_checks_run();
      default: ssb_workload_start_run();
    endcase
    ssb_entry_busy = 1'b0;
  end
end

task automatic ssb_call(input int entry);
  wait (!ssb_entry_busy);
  ssb_entry = entry;
  ssb_entry_busy = 1'b1;
  -> ssb_entry_request;
  wait (!ssb_entry_busy);
endtask

task automatic ssb_replay_cases();
  ssb_call(0);
endtask

task automatic ssb_closed_loop();
  ssb_call(1);
endtask

task automatic ssb_second_review_tests();
  ssb_call(2);
endtask

task automatic ssb_reset_checks();
  ssb_call(3);
endtask

task automatic ssb_workload_start();
  ssb_call(4);
endtask
