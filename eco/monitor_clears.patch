--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -60,7 +60,8 @@
   logic        pkt_bit;
   logic        overflow_set;
   logic        late_block_set;
-  logic        mon_clear;
+  logic        mon_block_clear;
+  logic        mon_track_clear;
   logic [11:0] mon_block;
   logic [11:0] mon_track;
 
@@ -174,7 +175,7 @@
     .pkt_bit       (pkt_bit),
     .overflow_set  (overflow_set),
     .late_block_set(late_block_set),
-    .mon_clear     (mon_clear),
+    .mon_clear     (mon_block_clear),
     .mon_block     (mon_block)
   );
 
@@ -370,7 +371,8 @@
     .late_block_set(late_block_set),
     .mon_block     (mon_block),
     .mon_track     (mon_track),
-    .mon_clear     (mon_clear),
+    .mon_block_clear(mon_block_clear),
+    .mon_track_clear(mon_track_clear),
     .ref_req       (ref_req),
     .ref_we        (ref_we),
     .ref_addr      (ref_addr),
@@ -398,7 +400,7 @@
     .scan_en  (scan_en),
     .start    (track_start),
     .wgt_last (wgt_last),
-    .clear    (mon_clear),
+    .clear    (mon_track_clear),
     .mon_track(mon_track)
   );
 
--- a/rtl/fde_core_regs.sv
+++ b/rtl/fde_core_regs.sv
@@ -18,7 +18,8 @@
   input  logic        late_block_set,
   input  logic [11:0] mon_block,
   input  logic [11:0] mon_track,
-  output logic        mon_clear,
+  output logic        mon_block_clear,
+  output logic        mon_track_clear,
   output logic        ref_req,
   output logic        ref_we,
   output logic [7:0]  ref_addr,
@@ -123,11 +124,13 @@
     if (rst) begin
       overflow   <= 1'b0;
       late_block <= 1'b0;
-      mon_clear  <= 1'b0;
+      mon_block_clear <= 1'b0;
+      mon_track_clear <= 1'b0;
     end else begin
       overflow   <= overflow_set | (overflow & ~clear_overflow);
       late_block <= late_block_set | (late_block & ~clear_late);
-      mon_clear  <= take & (cmd_code == CODE_CLEAR) & cmd_data[2];
+      mon_block_clear <= take & (cmd_code == CODE_CLEAR) & cmd_data[2];
+      mon_track_clear <= take & (cmd_code == CODE_CLEAR) & cmd_data[3];
     end
   end
 
--- a/rtl/fde_ring_node.sv
+++ b/rtl/fde_ring_node.sv
@@ -168,13 +168,13 @@
   logic        ack_sync;
   logic        ref_pending;
   logic        ref_write;
-  logic [2:0]  clear_pending;
+  logic [3:0]  clear_pending;
   logic        refresh_n0;
   logic [1:0]  sent_code;
   logic [1:0]  blank;
   logic        issue;
   logic        complete;
-  logic [2:0]  clear_new;
+  logic [3:0]  clear_new;
 
   fde_sync2 u_ack_sync (
     .clk(ring_clk),
@@ -195,9 +195,12 @@
       if (address == ADDR_STATUS) begin
         clear_new[1:0] = write_value[1:0];
       end
-      if (address == ADDR_MON_BLOCK || address == ADDR_MON_TRACK) begin
+      if (address == ADDR_MON_BLOCK) begin
         clear_new[2] = 1'b1;
       end
+      if (address == ADDR_MON_TRACK) begin
+        clear_new[3] = 1'b1;
+      end
     end
   end
 
@@ -299,7 +302,7 @@
             req   <= 1'b1;
             blank <= 2'd2;
             state <= ACK_WAIT;
-            if (clear_pending != 3'd0) begin
+            if (clear_pending != 4'd0) begin
               sent_code <= CODE_CLEAR;
             end else if (ref_pending) begin
               sent_code <= ref_write ? CODE_WRITE : CODE_READ;
@@ -323,12 +326,12 @@
         end
       endcase
 
-      if (issue && clear_pending != 3'd0) begin
+      if (issue && clear_pending != 4'd0) begin
         clear_pending <= clear_new;
       end else begin
         clear_pending <= clear_pending | clear_new;
       end
-      if (issue && clear_pending == 3'd0 && ref_pending) begin
+      if (issue && clear_pending == 4'd0 && ref_pending) begin
         ref_pending <= 1'b0;
       end
     end
@@ -337,8 +340,8 @@
   // held command, changed only with the rise of req
   always_ff @(posedge ring_clk) begin
     if (issue) begin
-      if (clear_pending != 3'd0) begin
-        cmd <= {CODE_CLEAR, ADDR_STATUS, 29'd0, clear_pending};
+      if (clear_pending != 4'd0) begin
+        cmd <= {CODE_CLEAR, ADDR_STATUS, 28'd0, clear_pending};
       end else if (ref_pending) begin
         cmd <= {ref_write ? CODE_WRITE : CODE_READ, ref_addr, ref_wdata};
       end else if (refresh_n0) begin
