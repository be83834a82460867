// Release 1.2 checks of the correction words across rst_n, included inside pgd_tb

localparam int reset_corr_n_id = 277;
localparam int reset_corr_serving = 5;
localparam int reset_corr_other = 2;

// Offsets of the rst_n fall from the rise of fe_corr_ready, in clk cycles. The record is taken
// half a cycle after that rise. From -2 on the handshake still happens, and by the last offset
// pclk has long taken the record's status word.
localparam int reset_corr_first = -4;
localparam int reset_corr_last = 44;

// Sweep results
int reset_corr_offsets = 0;
int reset_corr_unaccepted = 0;
int reset_corr_before_send = 0;
int reset_corr_in_flight = 0;
int reset_corr_delivered = 0;
int reset_corr_wrong = 0;
string reset_corr_wrong_list = "";

// Set while CORR_TIMING is polled ahead of the reset
bit reset_corr_polling = 1'b0;
bit reset_corr_seen_new = 1'b0;

task automatic reset_corr_poll(input logic [31:0] old_timing, input logic [31:0] new_timing);
  logic [31:0] value;

  reset_corr_seen_new = 1'b0;
  while (reset_corr_polling && rst_n === 1'b1) begin
    apb_read(ADDR_CORR_TIMING, value);
    if (value === new_timing && value !== old_timing) begin
      reset_corr_seen_new = 1'b1;
    end
  end
endtask

// The access whose setup phase is the first pclk rising edge after rst_n rises. A bus driven
// while pclk is high would meet a falling edge before that rising edge, so it waits for it.
task automatic reset_corr_first_access(input int offset, input logic [66:0] previous, input logic [66:0] offered);
  logic [31:0] value;
  logic        slverr;
  logic [11:0] addr;

  @(posedge rst_n);
  addr = (offset % 2 == 0) ? ADDR_STATUS : ADDR_CORR_TIMING;
  apb_access(1'b0, addr, 32'h0, value, slverr, pclk === 1'b0);
  if (slverr !== 1'b0) begin
    tb_fail($sformatf("reset_corr: offset %0d first access after rst_n at 0x%03h: pslverr", offset, addr));
  end else if (addr == ADDR_STATUS && value[0] !== 1'b1) begin
    tb_fail($sformatf("reset_corr: offset %0d STATUS 0x%08h in the first pclk cycle after rst_n, clk_reset clear",
                      offset, value));
  end else if (addr == ADDR_CORR_TIMING && value !== previous[66:35] && value !== offered[66:35]) begin
    tb_fail($sformatf("reset_corr: offset %0d CORR_TIMING 0x%08h in the first pclk cycle after rst_n, expected 0x%08h or 0x%08h",
                      offset, value, previous[66:35], offered[66:35]));
  end
endtask

task automatic reset_corr_offset(input int offset);
  real true_samples;
  real true_hz;
  logic [66:0] previous;
  logic [66:0] offered;
  logic [66:0] expected;
  logic [66:0] corr;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] events_reset;
  logic [31:0] events_after;
  logic [31:0] ssb_status;
  logic [31:0] metric;
  int step_index;
  int serving;
  int taken;
  int waited;
  bit accepted;
  bit corr_ok;

  // Each record must differ from the one before it in every word, also when an offset accepts none
  step_index = offset - reset_corr_first;
  serving = (ssb_last_ssb == 3'(reset_corr_serving)) ? reset_corr_other : reset_corr_serving;
  true_samples = -3.0 + 2.5 * real'(step_index % 3);
  true_hz = 450.0 - 300.0 * real'(step_index % 3);
  apb_write(ADDR_SSB_SERVING, 32'(serving));
  wait_block_ready();

  // A record of the serving index waits at the port and its update reaches EVENTS
  ssb_send_synth(reset_corr_n_id, serving, true_samples, true_hz, 1'b0);
  waited = 0;
  while (fe_corr_valid !== 1'b1 && waited < ssb_latency_limit + 200) begin
    @(negedge clk);
    waited++;
  end
  if (fe_corr_valid !== 1'b1) begin
    tb_fail($sformatf("reset_corr: offset %0d: no record within %0d cycles", offset, waited));
    return;
  end
  waited = 0;
  do begin
    apb_read(ADDR_EVENTS, value);
    waited++;
  end while (!value[1] && waited < 50);
  if (!value[1]) begin
    tb_fail($sformatf("reset_corr: offset %0d: EVENTS 0x%08h, no ssb_update for the block", offset, value));
  end
  apb_write(ADDR_EVENTS, 32'h1F);
  apb_read_expect(ADDR_EVENTS, 32'h0, 32'h1F);

  previous = {ssb_fe_timing_word, ssb_fe_freq_word, ssb_last_ssb};
  offered = {fe_corr_timing, fe_corr_freq, fe_corr_ssb};
  if (offered[66:35] === previous[66:35] || offered[34:3] === previous[34:3] || offered[2:0] === previous[2:0]) begin
    tb_fail($sformatf("reset_corr: offset %0d: record 0x%08h 0x%08h %0d shares a word with the last accepted one",
                      offset, offered[66:35], offered[34:3], offered[2:0]));
  end

  // fe_corr_ready high for one cycle, rst_n falling offset cycles after its rise
  taken = ssb_records;
  reset_corr_polling = 1'b1;
  @(negedge clk);
  fork
    begin
      wait_clk(5);
      fe_corr_ready = 1'b1;
      @(negedge clk);
      fe_corr_ready = 1'b0;
    end
    begin
      wait_clk(4 + offset);
      reset_clk();
    end
    reset_corr_poll(previous[66:35], offered[66:35]);
    reset_corr_first_access(offset, previous, offered);
  join
  reset_corr_polling = 1'b0;
  accepted = ssb_records != taken;

  // EVENTS are final once rst_n has ended, and the restore must not change them
  apb_read(ADDR_EVENTS, events_reset);
  waited = 0;
  do begin
    apb_read(ADDR_STATUS, status);
    waited++;
  end while (status[0] && waited < 40);
  if (status[0]) begin
    tb_fail($sformatf("reset_corr: offset %0d: STATUS 0x%08h, clk_reset stays set", offset, status));
  end

  // The read right after STATUS.clk_reset = 0 must already see the words
  apb_read(ADDR_CORR_TIMING, corr[66:35]);
  apb_read(ADDR_CORR_FREQ, corr[34:3]);
  apb_read(ADDR_CORR_SSB, value);
  corr[2:0] = value[2:0];
  expected = {ssb_fe_timing_word, ssb_fe_freq_word, ssb_last_ssb};
  corr_ok = 1'b1;
  if (corr[66:35] !== expected[66:35]) begin
    tb_fail($sformatf("reset_corr: offset %0d CORR_TIMING 0x%08h expected 0x%08h", offset, corr[66:35],
                      expected[66:35]));
    corr_ok = 1'b0;
  end
  if (corr[34:3] !== expected[34:3]) begin
    tb_fail($sformatf("reset_corr: offset %0d CORR_FREQ 0x%08h expected 0x%08h", offset, corr[34:3],
                      expected[34:3]));
    corr_ok = 1'b0;
  end
  if (value !== {29'b0, expected[2:0]}) begin
    tb_fail($sformatf("reset_corr: offset %0d CORR_SSB 0x%08h expected 0x%08h", offset, value,
                      {29'b0, expected[2:0]}));
    corr_ok = 1'b0;
  end
  if (!corr_ok) begin
    reset_corr_wrong++;
    reset_corr_wrong_list = {reset_corr_wrong_list, $sformatf(" %0d", offset)};
  end

  // The cleared engine's status
  apb_read(ADDR_SSB_STATUS, ssb_status);
  apb_read(ADDR_SSB_METRIC, metric);
  if (ssb_status !== 32'h0 || metric !== 32'h0) begin
    tb_fail($sformatf("reset_corr: offset %0d SSB_STATUS 0x%08h SSB_METRIC 0x%08h after rst_n, expected 0", offset,
                      ssb_status, metric));
  end

  // corr_accepted only for a report that reached pclk before the reset
  apb_read(ADDR_EVENTS, events_after);
  if (events_after !== events_reset) begin
    tb_fail($sformatf("reset_corr: offset %0d EVENTS 0x%08h after the restore, 0x%08h before it", offset,
                      events_after, events_reset));
  end
  if (events_after[3:0] !== 4'h0) begin
    tb_fail($sformatf("reset_corr: offset %0d EVENTS 0x%08h, only corr_accepted may be set", offset, events_after));
  end
  if (events_after[4] && !accepted) begin
    tb_fail($sformatf("reset_corr: offset %0d EVENTS.corr_accepted set, no record accepted", offset));
  end
  if (events_after[4] && offset < 0) begin
    tb_fail($sformatf("reset_corr: offset %0d EVENTS.corr_accepted set, rst_n came before the send", offset));
  end
  if (!events_after[4] && reset_corr_seen_new) begin
    tb_fail($sformatf("reset_corr: offset %0d EVENTS.corr_accepted clear, CORR_TIMING showed the record before rst_n",
                      offset));
  end

  reset_corr_offsets++;
  if (!accepted) begin
    reset_corr_unaccepted++;
  end else if (offset <= 0) begin
    reset_corr_before_send++;
  end else if (!events_after[4]) begin
    reset_corr_in_flight++;
  end else begin
    reset_corr_delivered++;
  end
  apb_write(ADDR_EVENTS, 32'h1F);
endtask

// rst_n at every clk cycle across an acceptance, CORR_* once STATUS.clk_reset reads 0
task automatic test_reset_corr();
  int first;
  int last;

  if (!$value$plusargs("corr_first=%d", first)) begin
    first = reset_corr_first;
  end
  if (!$value$plusargs("corr_last=%d", last)) begin
    last = reset_corr_last;
  end
  if (first < reset_corr_first || last < first) begin
    tb_fail($sformatf("reset_corr: offsets %0d to %0d, the first may not be below %0d", first, last,
                      reset_corr_first));
    return;
  end

  step("Correction words across rst_n");
  ssb_reset_all();
  ssb_configure(reset_corr_n_id, reset_corr_serving);

  // A first record taken with no reset, so the sweep starts from a record that pclk has
  fe_corr_ready = 1'b1;
  ssb_send_synth(reset_corr_n_id, reset_corr_serving, 6.0, -700.0, 1'b1);
  fe_corr_ready = 1'b0;
  ssb_check_corr_registers("reset_corr first record");
  apb_read_expect(ADDR_EVENTS, 32'h12, 32'h1F);
  apb_write(ADDR_EVENTS, 32'h1F);
  for (int offset = first; offset <= last; offset++) begin
    reset_corr_offset(offset);
  end

  $display("reset_corr: %0d offsets: %0d without an acceptance, %0d before the send, %0d in flight, %0d after pclk took the word",
           reset_corr_offsets, reset_corr_unaccepted, reset_corr_before_send, reset_corr_in_flight,
           reset_corr_delivered);
  if (reset_corr_wrong != 0) begin
    tb_fail($sformatf("reset_corr: CORR_* wrong after rst_n at %0d offsets:%s", reset_corr_wrong,
                      reset_corr_wrong_list));
  end

  // The whole sweep must meet every case
  if (first == reset_corr_first && last == reset_corr_last
      && (reset_corr_unaccepted == 0 || reset_corr_before_send == 0 || reset_corr_in_flight == 0
          || reset_corr_delivered == 0)) begin
    tb_fail("reset_corr: the sweep missed a case");
  end
endtask
