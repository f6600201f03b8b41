Testbench of the ECO rehearsal of release 1.2 (specification, Appendix: ECO rehearsal changes).
The model expects ID revision 3, a skipped frame end counted in INTERVALS and every hold
time-out counted in GRANT_ERRORS as well, and one run for each change names it in its reports.

diff --git a/tb/dsb_bench_pkg.sv b/tb/dsb_bench_pkg.sv
index d7cf215..119e23a 100644
--- a/tb/dsb_bench_pkg.sv
+++ b/tb/dsb_bench_pkg.sv
@@ -275,6 +275,9 @@ package dsb_bench_pkg;
         "drops": test_drops();
         "resets": test_resets();
         "reset_all": test_reset_all();
+        "rehearsal_revision": test_rehearsal_revision();
+        "rehearsal_partition": test_rehearsal_partition();
+        "rehearsal_top": test_rehearsal_top();
         default: model.error($sformatf("unknown test %s", test_name));
       endcase
       conclude();
@@ -1705,7 +1708,7 @@ package dsb_bench_pkg;
       frame = air_frame[5] - ((air_index[5] == 0) ? 1 : 0);
       // the list of channel 5 for this frame stays in use, so the grant for two frames on waits for the time-out
       model.release_list(5, frame % 256);
-      model.hold_timeouts++;
+      model.add_hold_timeouts(1);
       grant_frame(5, frame + 2);
       mac_write(channel_address(5, REG_CTRL), 32'h0);
       check_register(channel_address(5, REG_CTRL), "CTRL of channel 5 behind the held grant");
@@ -2084,7 +2087,7 @@ package dsb_bench_pkg;
       bit answered_after;
       int expected;
       expected = model.frame_marker.exists(channel * 256 + frame % 256) ? 0 : 1;
-      model.hold_timeouts += expected;
+      model.add_hold_timeouts(expected);
       mac_read(TOP_HOLD_TIMEOUTS, timeouts_before, answered_before);
       send_grant(channel, channel, frame + 2, 0, CODES - 1);
       mac_read(TOP_HOLD_TIMEOUTS, timeouts_after, answered_after);
@@ -2486,6 +2489,137 @@ package dsb_bench_pkg;
       check_counters();
     endtask
 
+    // ECO rehearsal
+
+    // a rehearsal run reports each miss under the name of its change
+    function void rehearsal_error(string change, string text);
+      model.errors++;
+      $display("BENCH FAIL %s: %s at %0.3f ns", change, text, $realtime);
+    endfunction
+
+    task automatic rehearsal_read(string change, bit [15:0] address, string what);
+      bit [31:0] expected;
+      bit known;
+      bit [31:0] data;
+      bit answered;
+      model.predict(address, expected, known);
+      mac_read(address, data, answered);
+      if (!answered)
+        rehearsal_error(change, $sformatf("%s got no read-back", what));
+      else if (data != expected)
+        rehearsal_error(change, $sformatf("%s read %0d, expected %0d", what, data, expected));
+    endtask
+
+    task automatic rehearsal_id(string what);
+      bit [31:0] data;
+      bit answered;
+      mac_read(TOP_ID, data, answered);
+      if (!answered)
+        rehearsal_error("rehearsal_revision", $sformatf("ID %s got no read-back", what));
+      else if (data != ID_VALUE)
+        rehearsal_error("rehearsal_revision", $sformatf("ID %s read %h, expected %h with revision %0d",
+                                                        what, data, ID_VALUE, ID_VALUE[3:0]));
+    endtask
+
+    task automatic test_rehearsal_revision();
+      deadline = 1.0e5;
+      rehearsal_id("after power-up");
+      mac_write(TOP_ID, ~ID_VALUE);
+      rehearsal_id("after a write");
+      mid_mac_cycle();
+      pulse_resets(1, 0, 0, 200.0);
+      rehearsal_id("in the first cycle after rst_core_n");
+      mid_mac_cycle();
+      pulse_resets(0, 0, 1, 200.0);
+      rehearsal_id("in the first cycle after rst_mac_n");
+    endtask
+
+    // One channel in each partition, and a second one in partition 0, each cut one interval that ends a
+    // frame and one that does not, between despread intervals. Only the first of the two may count in
+    // INTERVALS, and both count in SKIPS.
+    task automatic test_rehearsal_partition();
+      int used [5];
+      deadline = 1.0e6;
+      used = '{0, 2, 5, 10, 15};
+      foreach (used[i]) begin
+        automatic int c = used[i];
+        plan_active[c] = 1;
+        plan_configured[c] = 1;
+        plan_intervals[c] = 4;
+        air_frame[c] = 20 + 4 * i;
+        air_hop[c] = rng.range(0, CODES - 1);
+        plan_hop_step[c] = rng.range(0, CODES - 1);
+        plan_start_ns[c] = real'(rng.range(0, 400)) * core_period;
+      end
+      // frames of two: interval 1 ends its frame and is cut at chip 60, interval 2 is cut at chip 100
+      foreach (used[i]) begin
+        if (used[i] == 2)
+          continue;
+        plan_short[used[i]][1] = 60;
+        plan_short[used[i]][2] = 100;
+      end
+      // channel 2 has frames of three: interval 1 is cut at chip 90, interval 2 ends its frame on its fe_first alone
+      plan_frame_len[2] = 3;
+      plan_short[2][1] = 90;
+      plan_short[2][2] = 1;
+      grant_mode = "whole";
+      start_traffic();
+      finish_traffic(2500);
+
+      foreach (used[i]) begin
+        automatic int c = used[i];
+        if (model.channels[c].skipped_ends != 1)
+          rehearsal_error("rehearsal_partition", $sformatf("channel %0d had %0d skipped frame ends in the model, the run needs 1",
+                                                           c, model.channels[c].skipped_ends));
+        rehearsal_read("rehearsal_partition", channel_address(c, REG_INTERVALS),
+                       $sformatf("INTERVALS of channel %0d, %0d despread and %0d skipped frame end", c,
+                                 model.channels[c].present_intervals, model.channels[c].skipped_ends));
+        rehearsal_read("rehearsal_partition", channel_address(c, REG_SKIPS), $sformatf("SKIPS of channel %0d", c));
+      end
+
+      // the skipped frame end still releases its list, so the grant two frames on is not held
+      mac_write(TOP_HOLD_TIMEOUT, 32'd8000);
+      foreach (used[i])
+        probe_frame_end(used[i], 20 + 4 * i);
+      check_register(TOP_GRANTS, "GRANTS");
+      check_register(TOP_GRANT_ERRORS, "GRANT_ERRORS");
+      check_register(TOP_UNGRANTED, "UNGRANTED");
+      check_register(TOP_SYMBOLS, "SYMBOLS");
+    endtask
+
+    task automatic rehearsal_timeouts(string what);
+      rehearsal_read("rehearsal_top", TOP_HOLD_TIMEOUTS, $sformatf("HOLD_TIMEOUTS %s", what));
+      rehearsal_read("rehearsal_top", TOP_GRANT_ERRORS, $sformatf("GRANT_ERRORS %s", what));
+      check_register(TOP_GRANTS, $sformatf("GRANTS %s", what));
+    endtask
+
+    // With no traffic a list stays in use, so a grant two frames on is held until the time-out. A grant that
+    // must be dropped for its code range waits right behind the first held grant.
+    task automatic test_rehearsal_top();
+      deadline = 2.0e5;
+      mac_write(TOP_HOLD_TIMEOUT, 32'd1000);
+      send_grant(11, 3, 40, 0, CODES - 1);
+      model.release_list(3, 40);
+      model.add_hold_timeouts(1);
+      send_grant(12, 3, 42, 0, CODES - 1);
+      send_grant(13, 6, 41, 9, 8);
+      rehearsal_timeouts("after a time-out and a dropped grant right behind it");
+
+      // the counters still clear alone
+      mac_write(TOP_HOLD_TIMEOUTS, 32'd0);
+      rehearsal_timeouts("after HOLD_TIMEOUTS was cleared");
+      send_grant(21, 9, 50, 0, 63);
+      model.release_list(9, 50);
+      model.add_hold_timeouts(1);
+      send_grant(22, 9, 52, 64, CODES - 1);
+      rehearsal_timeouts("after a second time-out");
+      mac_write(TOP_GRANT_ERRORS, 32'd0);
+      rehearsal_timeouts("after GRANT_ERRORS was cleared");
+      send_grant(31, 12, 60, 0, 10);
+      send_grant(32, 12, 60, 5, 20);
+      rehearsal_timeouts("after a grant dropped for its overlap");
+    endtask
+
   endclass
 
 endpackage
diff --git a/tb/dsb_model_pkg.sv b/tb/dsb_model_pkg.sv
index 15011da..77e570e 100644
--- a/tb/dsb_model_pkg.sv
+++ b/tb/dsb_model_pkg.sv
@@ -10,7 +10,7 @@ package dsb_model_pkg;
   localparam int MODEMS = 512;
   localparam int TAPS = 8;
 
-  localparam bit [31:0] ID_VALUE = 32'h0D5B0102;
+  localparam bit [31:0] ID_VALUE = 32'h0D5B0103;
   localparam bit [31:0] HOLD_TIMEOUT_RESET = 32'h00020000;
 
   // a record completed less than this before a front-end reset may still have been in flight
@@ -285,6 +285,7 @@ package dsb_model_pkg;
     int present_intervals;
     int absent_intervals;
     int overrun_absent;
+    int skipped_ends;
     int ungranted;
     int skips_slack;
     int drops_slack;
@@ -344,6 +345,7 @@ package dsb_model_pkg;
       present_intervals = 0;
       absent_intervals = 0;
       overrun_absent = 0;
+      skipped_ends = 0;
       ungranted = 0;
       skips_slack = 0;
       drops_slack = 0;
@@ -507,6 +509,12 @@ package dsb_model_pkg;
       endcase
     endfunction
 
+    // a hold time-out counts in HOLD_TIMEOUTS and, a cycle later, in GRANT_ERRORS
+    function void add_hold_timeouts(int count);
+      hold_timeouts += count;
+      grant_errors += count;
+    endfunction
+
     function void clear_ungranted();
       for (int c = 0; c < CHANNELS; c++)
         channels[c].ungranted = 0;
@@ -603,8 +611,10 @@ package dsb_model_pkg;
       else if (which == 9) begin
         ch.cut_intervals = 0;
         ch.absent_intervals = 0;
-      end else
+      end else begin
         ch.present_intervals = 0;
+        ch.skipped_ends = 0;
+      end
     endfunction
 
     // expected read value: known is 0 where the value depends on timing
@@ -663,7 +673,7 @@ package dsb_model_pkg;
           end
           8: value = 32'(counter16(128 * ch.overrun_absent + ch.input_drops + ch.late_drops));
           9: value = 32'(counter16(ch.cut_intervals + ch.absent_intervals));
-          10: value = 32'(counter16(ch.present_intervals));
+          10: value = 32'(counter16(ch.present_intervals + ch.skipped_ends));
           default: value = 0;
         endcase
       end else if (offset >= 'h080 && offset < 'h0A0) begin
@@ -786,11 +796,13 @@ package dsb_model_pkg;
       end
     endfunction
 
-    // a cut interval is skipped and still gives its marker
+    // a cut interval is skipped and still gives its marker, which counts in INTERVALS as well where it ends a frame
     function void cut_interval(dsb_channel ch);
       ch.cut_intervals++;
-      if (ch.interval_index == ch.frame_len - 1)
+      if (ch.interval_index == ch.frame_len - 1) begin
         frame_marker[ch.number * 256 + ch.interval_frame] = 1;
+        ch.skipped_ends++;
+      end
     endfunction
 
     function void next_interval(dsb_channel ch, bit clear_line);
@@ -1198,6 +1210,8 @@ package dsb_model_pkg;
       end else begin
         if (r.counted) begin
           ch.absent_intervals++;
+          if (r.last_of_frame)
+            ch.skipped_ends++;
           if (r.overrun_window)
             ch.overrun_absent++;
         end
diff --git a/tb/runs.txt b/tb/runs.txt
index f04633b..336e45b 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,6 @@
 +test=drops +seed=1	channel 1 ends an adapting interval on a late chip and then sends two one-chip intervals and the fe_first of a third one clk_fe cycle apart, so that fe_first is dropped at the equalizer input with every chip of its interval, which ends frame 4 and so must leave its list in use, the interval after it despread exact on a second tap and an echo, channel 5 alone in partition 1 with an interval three chips past the 128th during which an ALIGN load is written and read back pending, so that the next fe_first finds the queue full and takes the load as it is dropped, the only interval of frame 21, ALIGN read back aligned under the new numbering and no longer pending, the two intervals after it despread exact under the new hop offset and interval with the delay line left as it was, channel 10 alone in partition 2 dropping chip 3 of an interval without fe_first with the 124 chips after it, that interval skipped with no word and its marker ending frame 40, the next one exact on the three chips before the drop, no hold time-out in the traffic, then grants two frames on whose HOLD_TIMEOUTS must rise only behind the frames that end on a dropped interval, DROPS SKIPS INTERVALS ALIGN and taps checked on the four channels of partition 0 and on channels 5 and 10	E4 E5
 +test=resets +seed=1	each reset alone in mid-traffic with an access in the first cycle after it, rst_fe_n just after an fe_first with realignment and tracking carried across, rst_core_n followed by the whole set-up, no hold time-out after the front-end reset	R8 S2 S6
 +test=reset_all +seed=1	all three resets together at 200 ns from a random state, every reset value, the resets at each of 24 core cycles of a read and a chip crossing, rst_core_n alone while the demodulator holds every partition's results a few codes before the end of an interval and INTERVALS read as 0 after it, then a clean interval	S2
++test=rehearsal_revision +seed=1	ID read after power-up, after a write and in the first cycle after rst_core_n and after rst_mac_n, each 0x0D5B0103 with revision 3
++test=rehearsal_partition +seed=1	one channel in each partition and a second in partition 0, each with one cut interval that ends a frame and one that does not between two despread intervals, INTERVALS counting the cut frame end alone and SKIPS both, the grants two frames on not held, every word exact
++test=rehearsal_top +seed=1	two hold time-outs on channels without traffic, a grant with reversed codes dropped right behind the first held grant and a grant dropped for its overlap, HOLD_TIMEOUTS and GRANT_ERRORS each cleared alone, GRANT_ERRORS counting every drop and every time-out
