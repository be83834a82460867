Release 1.1 register file: a write to a read-only register completes with apb_pslverr, and ID reads 0x50474402.

--- a/rtl/apb/pgd_apb_registers.sv
+++ b/rtl/apb/pgd_apb_registers.sv
@@ -103,7 +103,7 @@
   localparam logic [9:0] CORR_FREQ = 10'h01D;
   localparam logic [9:0] CORR_SSB = 10'h01E;
 
-  localparam logic [31:0] ID_VALUE = 32'h5047_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5047_4402;
 
   // Ignore windows of the two resets
   logic window_clk;
@@ -187,6 +187,7 @@
   logic       listed;
   logic       job_field;
   logic       ssb_field;
+  logic       read_only;
   logic       clk_busy;
   logic       job_locked;
   logic       ssb_pending;
@@ -219,12 +220,15 @@
 
   assign job_field = (word == JOB_SIZE) | (word == JOB_CODE) | (word == JOB_E) | (word == JOB_START);
   assign ssb_field = (word >= SSB_CTRL) & (word <= SSB_STALE);
+  assign read_only = (word == ID) | (word == STATUS) | (word == JOB_STATUS) | (word == JOB_CYCLES) |
+                     (word == SSB_STATUS) | (word == SSB_METRIC) | (word == CORR_TIMING) | (word == CORR_FREQ) |
+                     (word == CORR_SSB);
 
   assign clk_busy = clk_reset | restore_needed;
   assign job_locked = running | job_unknown;
 
   assign stall = pwrite & listed & ssb_field & ssb_pending;
-  assign error = !listed | (pwrite & job_field & (job_locked | ((word == JOB_START) & clk_busy)));
+  assign error = !listed | (pwrite & (read_only | (job_field & (job_locked | ((word == JOB_START) & clk_busy)))));
   assign commit = request & !stall;
   assign write = commit & pwrite & !error;
   assign start = write & (word == JOB_START) & pwdata[0];
