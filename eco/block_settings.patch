--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -57,7 +57,10 @@
   logic [11:0] x_q;
   logic [7:0]  x_tag;
   logic        pkt_start;
-  logic        pkt_bit;
+  logic [1:0]  pkt_number;
+  logic        block_load;
+  logic [1:0]  block_slot;
+  logic [1:0]  block_packet;
   logic        overflow_set;
   logic        late_block_set;
   logic        mon_block_clear;
@@ -127,8 +130,7 @@
   logic        estimator_clock;
 
   // configuration and reference access
-  logic [28:0] cfg0;
-  logic [28:0] cfg1;
+  logic [3:0][28:0] block_cfg;
   logic        ref_req;
   logic        ref_we;
   logic [7:0]  ref_addr;
@@ -172,7 +174,10 @@
     .x_q           (x_q),
     .x_tag         (x_tag),
     .pkt_start     (pkt_start),
-    .pkt_bit       (pkt_bit),
+    .pkt_number    (pkt_number),
+    .block_load    (block_load),
+    .block_slot    (block_slot),
+    .block_packet  (block_packet),
     .overflow_set  (overflow_set),
     .late_block_set(late_block_set),
     .mon_clear     (mon_block_clear),
@@ -261,8 +266,7 @@
     .z_i       (e_i),
     .z_q       (e_q),
     .z_tag     (e_tag),
-    .cfg0      (cfg0),
-    .cfg1      (cfg1),
+    .block_cfg (block_cfg),
     .soft_valid(out_valid),
     .soft_first(out_first),
     .soft_data (out_data),
@@ -315,8 +319,7 @@
     .dd_i         (dd_i),
     .dd_q         (dd_q),
     .dd_tag       (dd_tag),
-    .cfg0         (cfg0),
-    .cfg1         (cfg1),
+    .block_cfg    (block_cfg),
     .ss_rd_en     (ss_rd_en),
     .ss_rd_slot   (ss_rd_slot),
     .ss_rd_pair   (ss_rd_pair),
@@ -345,8 +348,7 @@
     .h_i       (h_i),
     .h_q       (h_q),
     .h_tag     (h_tag),
-    .cfg0      (cfg0),
-    .cfg1      (cfg1),
+    .block_cfg (block_cfg),
     .wb_wr_en  (wb_wr_en),
     .wb_wr_bank(wb_wr_bank),
     .wb_wr_addr(wb_wr_addr),
@@ -364,9 +366,11 @@
     .cmd           (cmd),
     .resp          (resp),
     .pkt_start     (pkt_start),
-    .pkt_bit       (pkt_bit),
-    .cfg0          (cfg0),
-    .cfg1          (cfg1),
+    .pkt_number    (pkt_number),
+    .block_load    (block_load),
+    .block_slot    (block_slot),
+    .block_packet  (block_packet),
+    .block_cfg     (block_cfg),
     .overflow_set  (overflow_set),
     .late_block_set(late_block_set),
     .mon_block     (mon_block),
@@ -388,7 +392,7 @@
   logic       start_writes;
   logic       track_start;
 
-  assign start_train_log2 = x_tag[7] ? cfg1[2:0] : cfg0[2:0];
+  assign start_train_log2 = block_cfg[x_tag[1:0]][2:0];
   assign start_block      = {1'b0, x_tag[6:2]} + 6'd1;
   assign start_writes     = start_block >= (6'd1 << start_train_log2);
   assign track_start      = x_valid & x_first & start_writes;
--- a/rtl/fde_core_regs.sv
+++ b/rtl/fde_core_regs.sv
@@ -11,9 +11,11 @@
   input  logic [41:0] cmd,
   output logic [63:0] resp,
   input  logic        pkt_start,
-  input  logic        pkt_bit,
-  output logic [28:0] cfg0,
-  output logic [28:0] cfg1,
+  input  logic [1:0]  pkt_number,
+  input  logic        block_load,
+  input  logic [1:0]  block_slot,
+  input  logic [1:0]  block_packet,
+  output logic [3:0][28:0] block_cfg,
   input  logic        overflow_set,
   input  logic        late_block_set,
   input  logic [11:0] mon_block,
@@ -97,17 +99,30 @@
   assign train_clamped = train_log2[2] ? 3'd4 : train_log2;
   assign copy_cfg      = {n0, main_delay, mu_shift, train_clamped};
 
-  // configuration sets, one per packet bit
+  // settings of the last four packets, by packet number, and of the
+  // blocks in flight, by block slot. A block takes its packet's set at its
+  // start, and its units read the slot up to 869 unfrozen cycles later,
+  // before the block four starts on reloads it; a packet's set is kept
+  // until three newer syncs, after its last block has started
+  localparam logic [28:0] RESET_CFG = {16'h1000, 6'd0, 4'd4, 3'd2};
+
+  logic [28:0] packet_cfg [4];
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      cfg0 <= {16'h1000, 6'd0, 4'd4, 3'd2};
-      cfg1 <= {16'h1000, 6'd0, 4'd4, 3'd2};
-    end else if (pkt_start) begin
-      if (pkt_bit) begin
-        cfg1 <= copy_cfg;
-      end else begin
-        cfg0 <= copy_cfg;
+      for (int slot = 0; slot < 4; slot++) begin
+        packet_cfg[slot] <= RESET_CFG;
       end
+    end else if (pkt_start) begin
+      packet_cfg[pkt_number] <= copy_cfg;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      block_cfg <= {4{RESET_CFG}};
+    end else if (block_load) begin
+      block_cfg[block_slot] <= packet_cfg[block_packet];
     end
   end
 
--- a/rtl/fde_estimator.sv
+++ b/rtl/fde_estimator.sv
@@ -8,8 +8,7 @@
   input  logic [11:0] dd_i,
   input  logic [11:0] dd_q,
   input  logic [7:0]  dd_tag,
-  input  logic [28:0] cfg0,
-  input  logic [28:0] cfg1,
+  input  logic [3:0][28:0] block_cfg,
   output logic        ss_rd_en,
   output logic [1:0]  ss_rd_slot,
   output logic [6:0]  ss_rd_pair,
@@ -63,7 +62,7 @@
   logic [3:0]  mu_shift_q;
 
   assign position   = dd_first ? 8'd0 : next_position_q;
-  assign config_set = dd_tag[7] ? cfg1 : cfg0;
+  assign config_set = block_cfg[dd_tag[1:0]];
 
   always_ff @(posedge gclk) begin
     if (rst) begin
--- a/rtl/fde_inbuf.sv
+++ b/rtl/fde_inbuf.sv
@@ -13,7 +13,10 @@
   output logic [11:0] x_q,
   output logic [7:0]  x_tag,
   output logic        pkt_start,
-  output logic        pkt_bit,
+  output logic [1:0]  pkt_number,
+  output logic        block_load,
+  output logic [1:0]  block_slot,
+  output logic [1:0]  block_packet,
   output logic        overflow_set,
   output logic        late_block_set,
   input  logic        mon_clear,
@@ -45,7 +48,7 @@
 
   // write side state
   logic        active;
-  logic        packet_bit;
+  logic [1:0]  packet_number;
   logic [10:0] seq;
   logic [8:0]  limit_word;
   logic [63:0] pack;
@@ -58,14 +61,14 @@
   // queue of complete blocks waiting to start
   logic [10:0] queue_first [2];
   logic [4:0]  queue_block [2];
-  logic        queue_bit   [2];
+  logic [1:0]  queue_packet [2];
   logic [1:0]  queue_wr_ptr;
   logic [1:0]  queue_rd_ptr;
   logic        queue_nonempty;
   logic        queue_full;
   logic [10:0] head_first;
   logic [4:0]  head_block;
-  logic        head_bit;
+  logic [1:0]  head_packet;
 
   // read side state
   logic        read_busy;
@@ -76,7 +79,7 @@
   assign queue_full     = queue_wr_ptr == {~queue_rd_ptr[1], queue_rd_ptr[0]};
   assign head_first     = queue_first[queue_rd_ptr[0]];
   assign head_block     = queue_block[queue_rd_ptr[0]];
-  assign head_bit       = queue_bit[queue_rd_ptr[0]];
+  assign head_packet    = queue_packet[queue_rd_ptr[0]];
 
   // oldest sample still needed
   logic [10:0] next_first;
@@ -115,7 +118,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       active        <= 1'b0;
-      packet_bit    <= 1'b1;
+      packet_number <= 2'd3;
       seq           <= '0;
       pack_word     <= '0;
       write_pending <= 1'b0;
@@ -132,7 +135,7 @@
       // packet and block completion
       if (sync_in) begin
         active     <= 1'b1;
-        packet_bit <= ~packet_bit;
+        packet_number <= packet_number + 2'd1;
         prod_first <= seq;
         prod_block <= '0;
         remain     <= accept ? 9'd255 : 9'd256;
@@ -163,7 +166,7 @@
     end
   end
 
-  assign pkt_bit = packet_bit;
+  assign pkt_number = packet_number;
 
   // the free entry follows the block being filled, so that a push only
   // moves the pointer
@@ -171,7 +174,7 @@
     if (!queue_full) begin
       queue_first[queue_wr_ptr[0]] <= prod_first;
       queue_block[queue_wr_ptr[0]] <= prod_block;
-      queue_bit[queue_wr_ptr[0]]   <= packet_bit;
+      queue_packet[queue_wr_ptr[0]] <= packet_number;
     end
   end
 
@@ -234,9 +237,14 @@
     end
   end
 
+  // the block's slot takes its packet's settings on the edge that loads its tag
+  assign block_load   = start_d2 & run;
+  assign block_slot   = block_number;
+  assign block_packet = head_packet;
+
   always_ff @(posedge gclk) begin
     if (start_d2) begin
-      x_tag <= {head_bit, head_block, block_number};
+      x_tag <= {head_packet[0], head_block, block_number};
     end
   end
 
--- a/rtl/fde_slicer.sv
+++ b/rtl/fde_slicer.sv
@@ -8,8 +8,7 @@
   input  logic [11:0] z_i,
   input  logic [11:0] z_q,
   input  logic [7:0]  z_tag,
-  input  logic [28:0] cfg0,
-  input  logic [28:0] cfg1,
+  input  logic [3:0][28:0] block_cfg,
   output logic        soft_valid,
   output logic        soft_first,
   output logic [7:0]  soft_data,
@@ -58,8 +57,8 @@
     .gated_clock(gclk)
   );
 
-  // packet settings at the first value
-  assign cfg = z_tag[7] ? cfg1 : cfg0;
+  // block settings at the first value
+  assign cfg = block_cfg[z_tag[1:0]];
 
   // first block with soft values, M + 2
   always_comb begin
--- a/rtl/fde_weight_calc.sv
+++ b/rtl/fde_weight_calc.sv
@@ -8,8 +8,7 @@
   input  logic [15:0] h_i,
   input  logic [15:0] h_q,
   input  logic [7:0]  h_tag,
-  input  logic [28:0] cfg0,
-  input  logic [28:0] cfg1,
+  input  logic [3:0][28:0] block_cfg,
   output logic        wb_wr_en,
   output logic        wb_wr_bank,
   output logic [6:0]  wb_wr_addr,
@@ -36,7 +35,7 @@
   logic        bank_block_q;
   logic [15:0] n0_block_q;
 
-  assign config_set  = h_tag[7] ? cfg1 : cfg0;
+  assign config_set  = block_cfg[h_tag[1:0]];
   assign block_index = h_tag[6:2];
   assign last_train  = 5'((6'd1 << config_set[2:0]) - 6'd1);
   assign write_now   = block_index >= last_train;
