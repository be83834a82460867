Release 1.1 unit test of pgd_apb: the new ID value, read-only writes with apb_pslverr, and a planted fault that drops SSB_METRIC from the read-only decode.

--- a/tests/unit/apb/tb_pgd_apb.sv
+++ b/tests/unit/apb/tb_pgd_apb.sv
@@ -521,7 +521,7 @@
 
   // Reset values
   task check_reset_values();
-    apb_check(A_ID, 32'h5047_4401);
+    apb_check(A_ID, 32'h5047_4402);
     apb_check(A_STATUS, 32'd0);
     apb_check(A_EVENTS, 32'd0);
     apb_check(A_JOB_SIZE, 32'd0);
@@ -559,9 +559,9 @@
       if (!error) begin
         fail("misaligned read completed without pslverr");
       end
-      apb_write(A_ID, 32'd0, 1'b0);
-      apb_check(A_ID, 32'h5047_4401);
-      apb_write(A_JOB_STATUS, 32'hFFFF_FFFF, 1'b0);
+      apb_write(A_ID, 32'd0, 1'b1);
+      apb_check(A_ID, 32'h5047_4402);
+      apb_write(A_JOB_STATUS, 32'hFFFF_FFFF, 1'b1);
       apb_check(A_JOB_STATUS, 32'd0);
     end
   endtask
@@ -685,6 +685,34 @@
     $display("EVENTS set and clear met in %0d cycles", set_clear_meetings);
   endtask
 
+  // Read-only registers, holding results, refuse writes of their complement
+  task check_read_only();
+    static logic [11:0] read_only [9] = '{A_ID, A_STATUS, A_JOB_STATUS, A_JOB_CYCLES, A_SSB_STATUS, A_SSB_METRIC,
+                                          A_CORR_TIMING, A_CORR_FREQ, A_CORR_SSB};
+    logic [31:0] held [9];
+    logic [31:0] events_before;
+    foreach (read_only[index]) begin
+      apb_read(read_only[index], held[index]);
+    end
+    apb_read(A_EVENTS, events_before);
+    cfg_before = cfg_count;
+    starts_before = job_starts;
+    foreach (read_only[index]) begin
+      apb_write(read_only[index], ~held[index], 1'b1);
+      foreach (read_only[other]) begin
+        apb_check(read_only[other], held[other]);
+      end
+    end
+    apb_check(A_EVENTS, events_before);
+    for (int field = 0; field < 9; field++) begin
+      apb_check(A_SSB_CTRL + 12'(4 * field), written[field]);
+    end
+    pclk_cycles(10);
+    if (cfg_count != cfg_before || job_starts != starts_before) begin
+      fail("a read-only write sent a configuration or started a job");
+    end
+  endtask
+
   // rst_n alone, swept across a job start, a job end and a status transfer
   task check_rst_n();
     measuring = 1'b1;
@@ -763,7 +791,7 @@
       pulse_presetn();
       begin
         @(posedge presetn);
-        apb_check(A_ID, 32'h5047_4401);
+        apb_check(A_ID, 32'h5047_4402);
         apb_write(A_JOB_START, 32'd1, 1'b1);
       end
     join
@@ -970,6 +998,7 @@
     check_fields();
     check_job();
     check_events();
+    check_read_only();
     check_rst_n();
     check_presetn();
     check_presetn_idle();
--- a/tests/unit/apb/planted_faults.sh
+++ b/tests/unit/apb/planted_faults.sh
@@ -19,6 +19,7 @@
 apb/pgd_apb_registers.sv@assign stall = pwrite & listed & ssb_field & ssb_pending;@assign stall = 1'b0;
 apb/pgd_apb_registers.sv@end else if (clk_reset) begin@end else if (1'b0) begin
 apb/pgd_apb_registers.sv@assign clk_busy = clk_reset | restore_needed;@assign clk_busy = clk_reset;
+apb/pgd_apb_registers.sv@(word == SSB_STATUS) | (word == SSB_METRIC)@(word == SSB_STATUS)
 LIST
 )
 
