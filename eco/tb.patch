--- a/tb/oncilla_utx_tb.sv
+++ b/tb/oncilla_utx_tb.sv
@@ -37,8 +37,9 @@
   localparam logic [11:0] ADDR_CNT_OUT_BEATS = 12'h088;
   localparam logic [11:0] ADDR_CNT_OUT_RECS = 12'h08C;
   localparam logic [11:0] ADDR_CNT_ERR_RECS = 12'h090;
+  localparam logic [11:0] ADDR_CNT_EXTRA_PASSES = 12'h094;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5554_5801;
+  localparam logic [31:0] ID_VALUE       = 32'h5554_5802;
   localparam logic [31:0] STATUS_BUSY    = 32'h1;
   localparam logic [31:0] STATUS_RESET   = 32'h2;
   localparam logic [31:0] STATUS_TABLE   = 32'h4;
@@ -600,6 +601,11 @@
   longint      seen_out_records = 0;
   longint      seen_error_records = 0;
 
+  // extra passes of the model's beats accepted, and of the records sent
+  longint      seen_extra_passes  = 0;
+  longint      sent_extra_passes  = 0;
+  bit          extra_passes_known = 1'b1;
+
   // whole-run statistics
   longint      total_in_beats   = 0;
   longint      first_accept_cycle = -1;
@@ -626,6 +632,7 @@
   longint      throttle_counter   = 0;
   longint      throttle_next_pass = 0;
   longint      throttle_checks    = 0;
+  longint      throttle_low_checks = 0;
   int          throttle_delta [256];
 
   // the beat accepted last, for the checks on the beat behind it
@@ -797,6 +804,7 @@
       open_records--;
       records_checked++;
       seen_out_records++;
+      sent_extra_passes += record_extra_passes(record);
       if (out_tuser[32]) begin
         seen_error_records++;
         error_records++;
@@ -806,6 +814,15 @@
     end
   endtask
 
+  // The bench's own records in the illformed and backpressure runs have no
+  // pass count, and count as none here.
+  function automatic longint record_extra_passes(input int record);
+    longint total = 0;
+    for (int i = record_first_beat[record]; i <= record_last_beat[record]; i++)
+      if (model_passes[i] > 0) total += model_passes[i] - 1;
+    return total;
+  endfunction
+
   // A folded beat with three lead bytes in a lane, a continuation byte at
   // byte 0 counting for lane 0, as the input port finds it.
   function automatic bit long_beat(input int i);
@@ -862,6 +879,8 @@
     seen_in_beats++;
     total_in_beats++;
     if (beat_last(index)) seen_in_records++;
+    if (model_passes[index] > 0) seen_extra_passes += model_passes[index] - 1;
+    else extra_passes_known = 1'b0;
     if (first_accept_cycle < 0) first_accept_cycle = cycle;
     last_accept_cycle = cycle;
   endtask
@@ -942,6 +961,14 @@
                          offer_index, beat_record[offer_index]));
       end
 
+      // and low while it is not, including the cycle in which a new
+      // estimate is read from its registered copy
+      if (throttle_on && !throttle_ready) begin
+        throttle_low_checks++;
+        if (in_tready !== 1'b0)
+          fail($sformatf("in_tready high with %0d extra passes owed", throttle_counter));
+      end
+
       if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
         check_output_beat();
         last_progress = cycle;
@@ -1290,9 +1317,23 @@
       raw_expect_reg(ADDR_CNT_OUT_BEATS, 32'h0, when);
       raw_expect_reg(ADDR_CNT_OUT_RECS, 32'h0, when);
       raw_expect_reg(ADDR_CNT_ERR_RECS, 32'h0, when);
+      raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'h0, when);
     end
   endtask
 
+  // A read while beats flow lies between the extra passes of the records
+  // sent before it and those of the beats accepted by its response. The
+  // upper bound holds only while every beat has a pass count.
+  task automatic raw_check_extra_passes(input string when);
+    logic [31:0] data;
+    longint low;
+    low = sent_extra_passes;
+    raw_read(ADDR_CNT_EXTRA_PASSES, data);
+    if (longint'(data) < low || (extra_passes_known && longint'(data) > seen_extra_passes))
+      fail($sformatf("%s: CNT_EXTRA_PASSES reads %0d, expected %0d to %0d",
+                     when, data, low, seen_extra_passes));
+  endtask
+
   task automatic check_register_block();
     logic [31:0] data;
     logic [31:0] unused;
@@ -1592,6 +1633,9 @@
     seen_out_beats = 0;
     seen_out_records = 0;
     seen_error_records = 0;
+    seen_extra_passes = 0;
+    sent_extra_passes = 0;
+    extra_passes_known = 1'b1;
   endtask
 
   task automatic drive_stream();
@@ -1676,8 +1720,9 @@
       if (core_release_cycle == release_seen || axi_ar_cycle <= core_release_cycle)
         fail("counter read accepted during the core reset");
       if (longint'(data) > seen_in_beats) fail($sformatf("CNT_IN_BEATS %0d after the core reset", data));
+      raw_check_extra_passes("first read after the core reset");
       raw_expect_reg(ADDR_CTRL, 32'(ctrl_belief), "CTRL after a core reset");
-      $display("CHECK    core reset: CTRL write accepted during it, STATUS.CORE_RESET set, counter read held until the reset ended, CTRL kept");
+      $display("CHECK    core reset: CTRL write accepted during it, STATUS.CORE_RESET set, counter read held until the reset ended, CNT_EXTRA_PASSES cleared, CTRL kept");
     end else begin
       set = (hot_count > 0) ? hot_sets[0] : 1;
       raw_write(ADDR_TABLE_ADDR, (32'h5 << 8) | 32'(set));
@@ -1763,25 +1808,43 @@
   // Both or either reset at a given length, from a fabric edge or the cycle after one.
   task automatic pulse_resets(input bit core, input bit configuration, input int length, input bit odd_start);
     logic [31:0] data;
+    bit held;
     axi_lock();
     while ((cycle % 2 == 0) == odd_start) @(posedge clk);
     #(drive_ns);
     if (core) rst_n = 1'b0;
     if (configuration) cfg_rst_n = 1'b0;
-    repeat (length) @(posedge clk);
-    #(drive_ns);
-    rst_n = 1'b1;
-    cfg_rst_n = 1'b1;
+
+    // With the core reset alone, CNT_EXTRA_PASSES is read from the fourth
+    // cycle on, once the reset has acted, and must wait for its end.
+    held = core && !configuration;
+    fork
+      begin
+        repeat (length) @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b1;
+        cfg_rst_n = 1'b1;
+        if (core) core_release_cycle = cycle;
+      end
+      if (held) begin
+        wait_clock(4);
+        raw_read(ADDR_CNT_EXTRA_PASSES, data);
+      end
+    join
     if (core) begin
       core_resets++;
-      core_release_cycle = cycle;
       drop_in_flight();
     end
     if (configuration) begin
       cfg_resets++;
       forget_configuration();
     end
+    if (held) begin
+      if (axi_ar_cycle <= core_release_cycle) fail("CNT_EXTRA_PASSES read accepted during the core reset");
+      if (data !== 32'h0) fail($sformatf("CNT_EXTRA_PASSES reads %h in the first access after a core reset", data));
+    end
     raw_expect_reg(ADDR_CTRL, 32'(ctrl_belief), "CTRL in the first access after a reset");
+    if (core && !held) raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'h0, "after a core reset with the configuration reset");
     if (configuration) check_reset_values("after an 8-cycle configuration reset", 1'b0);
     axi_unlock();
   endtask
@@ -1881,10 +1944,30 @@
     end
   endtask
 
+  // The model's count over its own beats, read before the bench's records
+  // start. In utf16_ascii it must equal what the input estimate gives.
+  task automatic check_model_extra_passes(input int record);
+    longint estimated = 0;
+    int     halves;
+    if (test_name == "utf16_ascii") begin
+      for (int i = 0; i < record_first_beat[record]; i++) begin
+        halves = ($countones(beat_mem[i][575:512]) + 31) / 32;
+        estimated += (halves > 1) ? halves - 1 : 0;
+      end
+      if (estimated != seen_extra_passes)
+        fail($sformatf("utf16_ascii: the model gives %0d extra passes, the estimate %0d",
+                       seen_extra_passes, estimated));
+    end
+    expect_reg(ADDR_CNT_EXTRA_PASSES, 32'(seen_extra_passes), "CNT_EXTRA_PASSES before the bench's records");
+    $display("CHECK    extra passes: CNT_EXTRA_PASSES reads the model's %0d before the bench's records",
+             seen_extra_passes);
+  endtask
+
   task automatic record_hook(input int record);
     int quarter;
     if (record == built_first_record) begin
       wait_drain("bench records");
+      check_model_extra_passes(record);
       if (test_name == "utf16_ascii") start_throttle_model();
       if (test_name == "backpressure") begin
         fork
@@ -2291,11 +2374,20 @@
     raw_expect_reg(ADDR_CNT_OUT_BEATS, 32'(seen_out_beats), "CNT_OUT_BEATS");
     raw_expect_reg(ADDR_CNT_OUT_RECS, 32'(seen_out_records), "CNT_OUT_RECORDS");
     raw_expect_reg(ADDR_CNT_ERR_RECS, 32'(seen_error_records), "CNT_ERROR_RECORDS");
+    if (test_name == "workload" && seen_extra_passes != 0)
+      fail($sformatf("workload: the model gives %0d extra passes for peak-eligible text", seen_extra_passes));
+    if (extra_passes_known) raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'(seen_extra_passes), "CNT_EXTRA_PASSES");
+    else raw_check_extra_passes("CNT_EXTRA_PASSES after the bench's records");
     raw_expect_reg(ADDR_STATUS, 32'h0, "STATUS when idle");
     axi_unlock();
     if (sts_busy !== 1'b0) fail("sts_busy high when idle");
     $display("CHECK    counters: in %0d beats %0d records, out %0d beats %0d records, %0d error records",
              seen_in_beats, seen_in_records, seen_out_beats, seen_out_records, seen_error_records);
+    if (extra_passes_known)
+      $display("CHECK    extra passes: CNT_EXTRA_PASSES reads the model's %0d", seen_extra_passes);
+    else
+      $display("CHECK    extra passes: CNT_EXTRA_PASSES at least the model's %0d, the bench's records have no pass count",
+               seen_extra_passes);
 
     if (test_name == "illformed") begin
       if (error_records == 0) fail("illformed: no record carried the error flag");
@@ -2311,9 +2403,10 @@
     if (test_name == "illformed")
       $display("CHECK    error offsets: the first ill-formed byte at each of the 64 beat positions, and in a second beat");
     if (test_name == "utf16_ascii") begin
-      if (throttle_checks == 0) fail("utf16_ascii: in_tready was never compared with the throttle counter");
-      $display("CHECK    throttle: in_tready high in %0d cycles in which no extra pass was owed (one-pass UTF-16LE beats, fold on and off)",
-               throttle_checks);
+      if (throttle_checks == 0 || throttle_low_checks == 0)
+        fail("utf16_ascii: in_tready was never compared with the throttle counter");
+      $display("CHECK    throttle: in_tready high in %0d cycles in which no extra pass was owed and low in %0d in which one was (one-pass UTF-16LE beats, fold on and off)",
+               throttle_checks, throttle_low_checks);
     end
     if (test_name == "backpressure") begin
       if (stall_episodes < 8) fail($sformatf("backpressure: only %0d stalls over the bench's records", stall_episodes));
