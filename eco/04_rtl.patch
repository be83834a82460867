Release 1.2 register file: after an rst_n reset the first restore also sends the SSB status, which
carries the engine's last accepted record to CORR_*, and ID reads 0x50474403.

--- a/rtl/apb/pgd_apb_clk_side.sv
+++ b/rtl/apb/pgd_apb_clk_side.sv
@@ -208,9 +208,13 @@
   logic       status_in_flight;
   logic       status_send;
 
+  // The first restore after rst also sends the status, with no event, so that pclk gets the
+  // engine's last accepted record back when the reset dropped its report. That send goes out
+  // even in the window of a presetn that has just begun, because it is the only one and pclk
+  // takes it after its own window.
   assign new_events = {event_accepted, event_partial, event_missed, event_update};
   assign status_in_flight = status_toggle != status_ack_level;
-  assign status_send = (pending_events != 4'd0) & !status_in_flight & restored & !ignore;
+  assign status_send = (((pending_events != 4'd0) & !ignore) | restore_valid) & !status_in_flight & restored;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -238,13 +242,14 @@
     end
   end
 
-  // Last accepted record, reloaded from pclk by the restore
+  // Last accepted record. The reload from pclk at the restore is overwritten a cycle later by the
+  // engine's copy, which the send after the restore carries.
   always_ff @(posedge clk) begin
     if (restore_take & !restored) begin
       record_timing <= corr_timing;
       record_freq <= corr_freq;
       record_ssb <= corr_ssb;
-    end else if (status_send & pending_events[3]) begin
+    end else if (status_send & (pending_events[3] | restore_valid)) begin
       record_timing <= accepted_timing;
       record_freq <= accepted_freq;
       record_ssb <= accepted_ssb;
--- a/rtl/apb/pgd_apb_registers.sv
+++ b/rtl/apb/pgd_apb_registers.sv
@@ -103,7 +103,7 @@
   localparam logic [9:0] CORR_FREQ = 10'h01D;
   localparam logic [9:0] CORR_SSB = 10'h01E;
 
-  localparam logic [31:0] ID_VALUE = 32'h5047_4402;
+  localparam logic [31:0] ID_VALUE = 32'h5047_4403;
 
   // Ignore windows of the two resets
   logic window_clk;
