ECO rehearsal of release 1.2 (specification, Appendix: ECO rehearsal changes).
The revision field of ID advances to 3, a skipped interval that ends a frame
counts in INTERVALS, and a hold time-out also counts in GRANT_ERRORS.

diff --git a/rtl/partition/dsb_tracker.sv b/rtl/partition/dsb_tracker.sv
index 731335a..328dfa0 100644
--- a/rtl/partition/dsb_tracker.sv
+++ b/rtl/partition/dsb_tracker.sv
@@ -314,8 +314,16 @@ module dsb_tracker #(
     end
   end
 
+  // the last-interval bit of stage 0, held beside the stage 1 skipped bit
+  logic eco_frame_end;
+
+  always_ff @(posedge clk) begin
+    eco_frame_end <= s0_frame_last;
+  end
+
+  // a skipped interval that ends a frame goes on as an interval end, so it counts in INTERVALS
   always_ff @(posedge take_clk) begin
-    s1_skipped    <= s0_skipped;
+    s1_skipped    <= s0_skipped & ~eco_frame_end;
     s1_chan       <= s0_chan;
     s1_code       <= s0_code;
     s1_interval   <= s0_interval;
diff --git a/rtl/top/dsb_code_table.sv b/rtl/top/dsb_code_table.sv
index 41ddba1..31d0d08 100644
--- a/rtl/top/dsb_code_table.sv
+++ b/rtl/top/dsb_code_table.sv
@@ -362,7 +362,7 @@ module dsb_code_table (
       timed_out_q        <= timed_out;
       timeout_release_q  <= timeout_release;
       grant_event        <= commit;
-      grant_error_event  <= state == DROP;
+      grant_error_event  <= (state == DROP) | hold_timeout_event;
       hold_timeout_event <= timed_out;
     end
   end
diff --git a/rtl/top/dsb_top_regs.sv b/rtl/top/dsb_top_regs.sv
index f19a62e..c028678 100644
--- a/rtl/top/dsb_top_regs.sv
+++ b/rtl/top/dsb_top_regs.sv
@@ -20,7 +20,7 @@ module dsb_top_regs (
 
   // ID: the block's code in bits 31:4 and the revision field, set in metal, in bits 3:0
   localparam logic [27:0] BLOCK_CODE         = 28'h0D5_B010;
-  localparam logic [3:0]  REVISION           = 4'h2;
+  localparam logic [3:0]  REVISION           = 4'h3;
   localparam logic [23:0] HOLD_TIMEOUT_RESET = 24'h02_0000;
   localparam logic [11:0] ADDR_ID            = 12'h000;
   localparam logic [11:0] ADDR_HOLD_TIMEOUT  = 12'h001;
