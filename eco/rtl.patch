--- a/rtl/oncilla_counters.sv
+++ b/rtl/oncilla_counters.sv
@@ -10,21 +10,23 @@
   input               out_beat,
   input               out_record,
   input               error_record,
+  input               extra_pass,
   output logic [31:0] in_beats,
   output logic [31:0] in_records,
   output logic [31:0] out_beats,
   output logic [31:0] out_records,
-  output logic [31:0] error_records
+  output logic [31:0] error_records,
+  output logic [31:0] extra_passes
 );
 
-  logic [4:0] event_q;
+  logic [5:0] event_q;
 
   // event pulses
   always_ff @(posedge clk) begin
     if (rst) begin
       event_q <= '0;
     end else begin
-      event_q <= {error_record, out_record, out_beat, in_record, in_beat};
+      event_q <= {extra_pass, error_record, out_record, out_beat, in_record, in_beat};
     end
   end
 
@@ -36,12 +38,14 @@
       out_beats     <= '0;
       out_records   <= '0;
       error_records <= '0;
+      extra_passes  <= '0;
     end else begin
       in_beats      <= in_beats + 32'(event_q[0]);
       in_records    <= in_records + 32'(event_q[1]);
       out_beats     <= out_beats + 32'(event_q[2]);
       out_records   <= out_records + 32'(event_q[3]);
       error_records <= error_records + 32'(event_q[4]);
+      extra_passes  <= extra_passes + 32'(event_q[5]);
     end
   end
 
--- a/rtl/oncilla_regs.sv
+++ b/rtl/oncilla_regs.sv
@@ -40,7 +40,8 @@
   input        [31:0]  cnt_in_records,
   input        [31:0]  cnt_out_beats,
   input        [31:0]  cnt_out_records,
-  input        [31:0]  cnt_error_records
+  input        [31:0]  cnt_error_records,
+  input        [31:0]  cnt_extra_passes
 );
 
   // --------------------------------------------------------------
@@ -68,8 +69,9 @@
   localparam logic [11:0] ADDR_CNT_OUT_BEATS     = 12'h088;
   localparam logic [11:0] ADDR_CNT_OUT_RECORDS   = 12'h08C;
   localparam logic [11:0] ADDR_CNT_ERROR_RECORDS = 12'h090;
+  localparam logic [11:0] ADDR_CNT_EXTRA_PASSES  = 12'h094;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5554_5801;
+  localparam logic [31:0] BLOCK_ID = 32'h5554_5802;
 
   localparam logic [1:0] CMD_WRITE = 2'd1;
   localparam logic [1:0] CMD_READ  = 2'd2;
@@ -102,7 +104,7 @@
   // requests wait while it is in reset.
   function automatic logic core_resource(input logic [11:0] addr);
     return (addr == ADDR_TABLE_CMD)
-         | ((addr >= ADDR_CNT_IN_BEATS) & (addr <= ADDR_CNT_ERROR_RECORDS) & (addr[1:0] == 2'b00));
+         | ((addr >= ADDR_CNT_IN_BEATS) & (addr <= ADDR_CNT_EXTRA_PASSES) & (addr[1:0] == 2'b00));
   endfunction
 
   assign write_core = core_resource(cfg_awaddr);
@@ -407,6 +409,7 @@
       ADDR_CNT_OUT_BEATS:     read_value = cnt_out_beats;
       ADDR_CNT_OUT_RECORDS:   read_value = cnt_out_records;
       ADDR_CNT_ERROR_RECORDS: read_value = cnt_error_records;
+      ADDR_CNT_EXTRA_PASSES:  read_value = cnt_extra_passes;
       default:                read_value = 32'd0;
     endcase
   end
--- a/rtl/oncilla_utx.sv
+++ b/rtl/oncilla_utx.sv
@@ -210,6 +210,12 @@
   logic [31:0] cnt_out_beats;
   logic [31:0] cnt_out_records;
   logic [31:0] cnt_error_records;
+  logic [31:0] cnt_extra_passes;
+  logic        extra_pass;
+
+  // Extra passes are taken from the decoder's pass register, a cycle
+  // after stage 3 issues them, so that the pass decision gets no load.
+  assign extra_pass = pass_valid & ~pass.beat_first_pass;
 
   oncilla_counters u_counters (
     .clk           (clk),
@@ -219,11 +225,13 @@
     .out_beat      (sent_beat),
     .out_record    (sent_record),
     .error_record  (sent_error),
+    .extra_pass    (extra_pass),
     .in_beats      (cnt_in_beats),
     .in_records    (cnt_in_records),
     .out_beats     (cnt_out_beats),
     .out_records   (cnt_out_records),
-    .error_records (cnt_error_records)
+    .error_records (cnt_error_records),
+    .extra_passes  (cnt_extra_passes)
   );
 
   oncilla_regs u_regs (
@@ -260,7 +268,8 @@
     .cnt_in_records    (cnt_in_records),
     .cnt_out_beats     (cnt_out_beats),
     .cnt_out_records   (cnt_out_records),
-    .cnt_error_records (cnt_error_records)
+    .cnt_error_records (cnt_error_records),
+    .cnt_extra_passes  (cnt_extra_passes)
   );
 
 endmodule
