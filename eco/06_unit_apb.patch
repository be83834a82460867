Release 1.2 unit test of pgd_apb: the new ID value, a stand-in engine whose accepted record takes every handshake and is cleared only by both resets, CORR_* after rst_n swept across an acceptance with an access in the first pclk cycle after each reset, CORR_* at zero after both resets, and a planted fault that takes the restore out of the status send. A further case sweeps presetn in 100 ps steps after the restore that follows rst_n, so that some steps open the clk window in the cycle of restore_valid, and a second planted fault holds that send back in the window.

--- a/tests/unit/apb/tb_pgd_apb.sv
+++ b/tests/unit/apb/tb_pgd_apb.sv
@@ -32,6 +32,7 @@
 
   // Engine sides
   logic        rst;
+  logic        rst_both;
   logic        job_start;
   logic [9:0]  job_tbs;
   logic        job_crc16;
@@ -87,6 +88,7 @@
     .presetn             (presetn),
     .test_mode           (test_mode),
     .rst                 (rst),
+    .rst_both            (rst_both),
     .psel                (psel),
     .penable             (penable),
     .pwrite              (pwrite),
@@ -186,9 +188,12 @@
   // APB master, driving and sampling at the falling edge
   int last_waits;
 
+  // With now set, an access called while pclk is low has its setup phase at the next rising edge
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
-                            output logic [31:0] read_data, output logic error);
-    @(negedge pclk);
+                            output logic [31:0] read_data, output logic error, input bit now = 1'b0);
+    if (!now || pclk) begin
+      @(negedge pclk);
+    end
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -350,6 +355,36 @@
     end
   end
 
+  // Records taken at the front-end port. As in the engine, the copy takes every handshake, also
+  // one inside rst, and only both resets together clear it.
+  logic        handshake = 1'b0;
+  logic [31:0] offered_timing = 32'd0;
+  logic [31:0] offered_freq = 32'd0;
+  logic [2:0]  offered_ssb = 3'd0;
+
+  always @(posedge clk) begin
+    if (rst_both) begin
+      accepted_timing <= 32'd0;
+      accepted_freq <= 32'd0;
+      accepted_ssb <= 3'd0;
+    end else if (handshake) begin
+      accepted_timing <= offered_timing;
+      accepted_freq <= offered_freq;
+      accepted_ssb <= offered_ssb;
+    end
+    event_accepted <= handshake & !rst;
+  end
+
+  // The engine's status is cleared with it
+  always @(posedge clk) begin
+    if (rst) begin
+      status_valid <= 8'd0;
+      status_last_index <= 3'd0;
+      status_last_missed <= 1'b0;
+      status_metric <= 32'd0;
+    end
+  end
+
   task automatic pulse_event(input int which);
     @(posedge clk);
     #1;
@@ -357,26 +392,26 @@
       0: event_update = 1'b1;
       1: event_missed = 1'b1;
       2: event_partial = 1'b1;
-      default: event_accepted = 1'b1;
+      default: handshake = 1'b1;
     endcase
     @(posedge clk);
     #1;
     event_update = 1'b0;
     event_missed = 1'b0;
     event_partial = 1'b0;
-    event_accepted = 1'b0;
+    handshake = 1'b0;
   endtask
 
   task automatic accept_record(input logic [31:0] timing, input logic [31:0] freq, input logic [2:0] index);
     @(posedge clk);
     #1;
-    accepted_timing = timing;
-    accepted_freq = freq;
-    accepted_ssb = index;
-    event_accepted = 1'b1;
+    offered_timing = timing;
+    offered_freq = freq;
+    offered_ssb = index;
+    handshake = 1'b1;
     @(posedge clk);
     #1;
-    event_accepted = 1'b0;
+    handshake = 1'b0;
   endtask
 
   // A hardware set in the cycle of a clearing write must win
@@ -521,7 +556,7 @@
 
   // Reset values
   task check_reset_values();
-    apb_check(A_ID, 32'h5047_4402);
+    apb_check(A_ID, 32'h5047_4403);
     apb_check(A_STATUS, 32'd0);
     apb_check(A_EVENTS, 32'd0);
     apb_check(A_JOB_SIZE, 32'd0);
@@ -560,7 +595,7 @@
         fail("misaligned read completed without pslverr");
       end
       apb_write(A_ID, 32'd0, 1'b1);
-      apb_check(A_ID, 32'h5047_4402);
+      apb_check(A_ID, 32'h5047_4403);
       apb_write(A_JOB_STATUS, 32'hFFFF_FFFF, 1'b1);
       apb_check(A_JOB_STATUS, 32'd0);
     end
@@ -751,10 +786,9 @@
         fail($sformatf("rst_n at %0d: %0d restores, %0d configurations", offset,
                        restore_count - restores_before, cfg_count - cfg_before));
       end
-      apb_read(A_CORR_TIMING, data);
-      expect_equal("restored timing", seen_timing, data);
-      apb_read(A_CORR_FREQ, data);
-      expect_equal("restored freq", seen_freq, data);
+      apb_check(A_CORR_TIMING, accepted_timing);
+      apb_check(A_CORR_FREQ, accepted_freq);
+      apb_check(A_CORR_SSB, {29'd0, accepted_ssb});
       check_cfg(written);
       if (job_starts > starts_before + 1) begin
         fail("rst_n started a job");
@@ -791,7 +825,7 @@
       pulse_presetn();
       begin
         @(posedge presetn);
-        apb_check(A_ID, 32'h5047_4402);
+        apb_check(A_ID, 32'h5047_4403);
         apb_write(A_JOB_START, 32'd1, 1'b1);
       end
     join
@@ -799,6 +833,222 @@
     check_cfg(defaults);
   endtask
 
+  // Where each swept reset falls against the report of the accepted record: its send on clk and
+  // its take on pclk
+  logic corr_tracking = 1'b0;
+  logic corr_sent = 1'b0;
+  logic corr_taken = 1'b0;
+
+  always @(posedge clk) begin
+    if (corr_tracking && !rst && u_dut.u_clk_side.status_send && u_dut.u_clk_side.pending_events[3]) begin
+      corr_sent <= 1'b1;
+    end
+  end
+
+  always @(posedge pclk) begin
+    if (corr_tracking && u_dut.u_registers.status_take && u_dut.u_registers.status_events[3]) begin
+      corr_taken <= 1'b1;
+    end
+  end
+
+  // The first access after the reset, set up at the first pclk rising edge
+  task automatic first_access(input int offset, input logic [31:0] previous, input logic [31:0] current);
+    logic [31:0] value;
+    logic error;
+    @(posedge rst_n);
+    if (offset % 2 == 0) begin
+      apb_access(1'b0, A_STATUS, 32'd0, value, error, 1'b1);
+      if (error || !value[0]) begin
+        fail($sformatf("offset %0d: STATUS 0x%08x, pslverr %0b in the first pclk cycle after rst_n", offset, value,
+                       error));
+      end
+    end else begin
+      apb_access(1'b0, A_CORR_TIMING, 32'd0, value, error, 1'b1);
+      if (error || (value != previous && value != current)) begin
+        fail($sformatf("offset %0d: CORR_TIMING 0x%08x, pslverr %0b in the first pclk cycle after rst_n", offset,
+                       value, error));
+      end
+    end
+  endtask
+
+  // rst_n falling at each clk cycle from four before an acceptance to well after pclk took its
+  // status. Once STATUS.clk_reset reads 0, CORR_* must hold that record.
+  task check_corr_reset();
+    logic [31:0] previous;
+    logic [31:0] events_reset;
+    logic [31:0] events_after;
+    logic [31:0] timing;
+    logic [31:0] freq;
+    logic [2:0]  index;
+    int tries;
+    int cases [3];
+    cases = '{0, 0, 0};
+    for (int offset = -4; offset <= 44; offset++) begin
+      timing = 32'h0C00_0000 + 32'(offset + 100);
+      freq = 32'hF300_0000 - 32'(offset + 100);
+      index = 3'(offset + 4);
+      previous = accepted_timing;
+      status_valid = 8'h3C;
+      status_last_index = 3'd6;
+      status_metric = 32'h0051_0000 + 32'(offset + 100);
+      pulse_event(0);
+      pclk_cycles(8);
+      apb_write(A_EVENTS, 32'h1F, 1'b0);
+      apb_check(A_EVENTS, 32'd0);
+      restores_before = restore_count;
+      corr_sent = 1'b0;
+      corr_taken = 1'b0;
+      corr_tracking = 1'b1;
+      @(posedge clk);
+      fork
+        begin
+          clk_cycles(4);
+          accept_record(timing, freq, index);
+        end
+        begin
+          clk_cycles(5 + offset);
+          pulse_rst_n();
+        end
+        first_access(offset, previous, timing);
+      join
+      corr_tracking = 1'b0;
+
+      // EVENTS are final at the end of rst_n, and the restore must leave them alone
+      apb_read(A_EVENTS, events_reset);
+      tries = 0;
+      do begin
+        apb_read(A_STATUS, data);
+        tries++;
+      end while (data[0] && tries < 40);
+      if (data[0]) begin
+        fail($sformatf("offset %0d: STATUS.clk_reset stays set", offset));
+      end
+      apb_read(A_CORR_TIMING, data);
+      expect_equal($sformatf("offset %0d CORR_TIMING", offset), data, timing);
+      apb_read(A_CORR_FREQ, data);
+      expect_equal($sformatf("offset %0d CORR_FREQ", offset), data, freq);
+      apb_read(A_CORR_SSB, data);
+      expect_equal($sformatf("offset %0d CORR_SSB", offset), data, {29'd0, index});
+      apb_check(A_SSB_STATUS, 32'd0);
+      apb_check(A_SSB_METRIC, 32'd0);
+      apb_read(A_EVENTS, events_after);
+      expect_equal($sformatf("offset %0d EVENTS after the restore", offset), events_after, events_reset);
+      expect_equal($sformatf("offset %0d EVENTS", offset), events_after, {27'd0, corr_taken, 4'd0});
+      if (restore_count != restores_before + 1) begin
+        fail($sformatf("offset %0d: %0d restores", offset, restore_count - restores_before));
+      end
+      cases[corr_taken ? 2 : corr_sent ? 1 : 0]++;
+    end
+    $display("rst_n across an acceptance: %0d before the send, %0d in flight, %0d after pclk took the word",
+             cases[0], cases[1], cases[2]);
+    if (cases[0] == 0 || cases[1] == 0 || cases[2] == 0) begin
+      fail("rst_n across an acceptance missed a case");
+    end
+  endtask
+
+  // Restore pulses and the status send that each one must start
+  logic restore_watch = 1'b0;
+  int restore_unsent = 0;
+  int restore_in_window = 0;
+
+  always @(posedge clk) begin
+    if (restore_watch && u_dut.u_clk_side.restore_valid) begin
+      if (!u_dut.u_clk_side.status_send) begin
+        restore_unsent <= restore_unsent + 1;
+      end
+      if (u_dut.u_clk_side.ignore) begin
+        restore_in_window <= restore_in_window + 1;
+      end
+    end
+  end
+
+  // rst_n with an acceptance that loses its report, then presetn falling in 100 ps steps after
+  // the pclk edge of the restore. The steps where the clk window opens in the cycle of
+  // restore_valid are the ones where only that send can bring the record to CORR_*.
+  task check_corr_restore_presetn();
+    logic [31:0] timing;
+    logic [31:0] freq;
+    logic [2:0]  index;
+    int unsent_before;
+    int in_window_before;
+    int steps;
+    int hits;
+    int tries;
+    measuring = 1'b0;
+    steps = 31;
+    hits = 0;
+    for (int step = 0; step < steps; step++) begin
+      timing = 32'h0D00_0000 + 32'(step);
+      freq = 32'hF200_0000 - 32'(step);
+      index = accepted_ssb + 3'd1;
+      restores_before = restore_count;
+      unsent_before = restore_unsent;
+      in_window_before = restore_in_window;
+      restore_watch = 1'b1;
+
+      // Acceptance at the second clk edge after the pin falls, while rst is on its way
+      fork
+        pulse_rst_n();
+        begin
+          @(negedge rst_n);
+          accept_record(timing, freq, index);
+        end
+        begin
+          @(posedge rst_n);
+          @(u_dut.u_registers.restore_toggle);
+          #(step * 100);
+          presetn = 1'b0;
+          #(RESET_PCLK_CYCLES * 10000);
+          presetn = 1'b1;
+        end
+      join
+
+      tries = 0;
+      do begin
+        apb_read(A_STATUS, data);
+        tries++;
+      end while (data[0] && tries < 40);
+      if (data[0]) begin
+        fail($sformatf("step %0d: STATUS.clk_reset stays set", step));
+      end
+      restore_watch = 1'b0;
+
+      // An update carries record_* to CORR_*
+      apb_write(A_EVENTS, 32'h1F, 1'b0);
+      pulse_event(0);
+      tries = 0;
+      do begin
+        apb_read(A_EVENTS, data);
+        tries++;
+      end while (!data[1] && tries < 20);
+      if (!data[1]) begin
+        fail($sformatf("step %0d: update not in EVENTS", step));
+      end
+      apb_read(A_CORR_TIMING, data);
+      expect_equal($sformatf("step %0d CORR_TIMING", step), data, timing);
+      apb_read(A_CORR_FREQ, data);
+      expect_equal($sformatf("step %0d CORR_FREQ", step), data, freq);
+      apb_read(A_CORR_SSB, data);
+      expect_equal($sformatf("step %0d CORR_SSB", step), data, {29'd0, index});
+      apb_write(A_EVENTS, 32'h1F, 1'b0);
+
+      if (restore_count != restores_before + 1) begin
+        fail($sformatf("step %0d: %0d restores", step, restore_count - restores_before));
+      end
+      if (restore_unsent != unsent_before) begin
+        fail($sformatf("step %0d: restore_valid without a status send", step));
+      end
+      if (restore_in_window != in_window_before) begin
+        hits++;
+      end
+    end
+    $display("presetn after the restore of rst_n: %0d of %0d steps open the clk window at restore_valid", hits,
+             steps);
+    if (hits == 0) begin
+      fail("presetn sweep never opened the clk window at restore_valid");
+    end
+  endtask
+
   // presetn alone in mid-job and mid-transfer, toggles at either level
   task check_presetn();
     measuring = 1'b0;
@@ -892,6 +1142,9 @@
       end
       check_cfg(defaults);
       apb_check(A_EVENTS, 32'd0);
+      apb_check(A_CORR_TIMING, 32'd0);
+      apb_check(A_CORR_FREQ, 32'd0);
+      apb_check(A_CORR_SSB, 32'd0);
       run_job(32'h0000_0008, 32'h0201_0a01, 32'h0000_0008);
     end
   endtask
@@ -1000,6 +1253,8 @@
     check_events();
     check_read_only();
     check_rst_n();
+    check_corr_reset();
+    check_corr_restore_presetn();
     check_presetn();
     check_presetn_idle();
     check_presetn_write_hold();
--- a/tests/unit/apb/planted_faults.sh
+++ b/tests/unit/apb/planted_faults.sh
@@ -20,6 +20,8 @@
 apb/pgd_apb_registers.sv@end else if (clk_reset) begin@end else if (1'b0) begin
 apb/pgd_apb_registers.sv@assign clk_busy = clk_reset | restore_needed;@assign clk_busy = clk_reset;
 apb/pgd_apb_registers.sv@(word == SSB_STATUS) | (word == SSB_METRIC)@(word == SSB_STATUS)
+apb/pgd_apb_clk_side.sv@assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;@assign status_send = (pending_events != 4'd0) & !status_in_flight & restored & !ignore;
+apb/pgd_apb_clk_side.sv@assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;@assign status_send = ((pending_events != 4'd0) | restore_valid) & !status_in_flight & restored & !ignore;
 LIST
 )
 
