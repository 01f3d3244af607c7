--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -79,8 +79,7 @@
   logic        wb_wr_en;
   logic        wb_wr_bank;
   logic [6:0]  wb_wr_addr;
-  logic        wb_wr_half;
-  logic [31:0] wb_wr_data;
+  logic [63:0] wb_wr_data;
   logic        wgt_last;
   logic        weighting_clock;
 
@@ -113,7 +112,6 @@
   logic [7:0]  dd_tag;
 
   // spectrum store
-  logic [1:0]  ss_rd_request;
   logic        ss_rd_en;
   logic [1:0]  ss_rd_slot;
   logic [6:0]  ss_rd_pair;
@@ -210,7 +208,6 @@
     .wr_en     (wb_wr_en),
     .wr_bank   (wb_wr_bank),
     .wr_addr   (wb_wr_addr),
-    .wr_half   (wb_wr_half),
     .wr_data   (wb_wr_data)
   );
 
@@ -301,7 +298,6 @@
     .y_i       (y_i),
     .y_q       (y_q),
     .y_tag     (y_tag),
-    .rd_request(ss_rd_request),
     .rd_en     (ss_rd_en),
     .rd_slot   (ss_rd_slot),
     .rd_pair   (ss_rd_pair),
@@ -320,7 +316,6 @@
     .dd_tag       (dd_tag),
     .cfg0         (cfg0),
     .cfg1         (cfg1),
-    .ss_rd_request(ss_rd_request),
     .ss_rd_en     (ss_rd_en),
     .ss_rd_slot   (ss_rd_slot),
     .ss_rd_pair   (ss_rd_pair),
@@ -354,7 +349,6 @@
     .wb_wr_en  (wb_wr_en),
     .wb_wr_bank(wb_wr_bank),
     .wb_wr_addr(wb_wr_addr),
-    .wb_wr_half(wb_wr_half),
     .wb_wr_data(wb_wr_data),
     .wgt_last  (wgt_last)
   );
--- a/rtl/fde_estimator.sv
+++ b/rtl/fde_estimator.sv
@@ -10,7 +10,6 @@
   input  logic [7:0]  dd_tag,
   input  logic [28:0] cfg0,
   input  logic [28:0] cfg1,
-  output logic [1:0]  ss_rd_request,
   output logic        ss_rd_en,
   output logic [1:0]  ss_rd_slot,
   output logic [6:0]  ss_rd_pair,
@@ -174,30 +173,32 @@
     end
   end
 
-  // estimate memory: a pair read in cycle 2, each bin written back in cycle 16
+  // estimate memory: a pair read in cycle 2, the pair written back in cycle 16
+  // of its odd bin, the even bin waiting a cycle in even_bin_q
   logic [63:0] estimate_word;
   logic        estimate_wr_en;
-  logic [63:0] estimate_wr_data;
-  logic [63:0] estimate_wr_mask;
+  logic [31:0] even_bin_q;
   logic [7:0]  write_position;
 
-  assign estimate_wr_en   = valid_s[16] & run;
-  assign estimate_wr_data = {h_q, h_i, h_q, h_i};
-  assign estimate_wr_mask = write_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+  assign estimate_wr_en = valid_s[16] & write_position[0] & run;
+
+  always_ff @(posedge gclk) begin
+    if (valid_s[16] && !write_position[0]) begin
+      even_bin_q <= {h_q, h_i};
+    end
+  end
 
   fde_ram_rf128x64 u_est_ram (
-    .clk       (clk),
-    .gclk      (gclk),
-    .scan_en   (scan_en),
-    .rd_request(estimate_read_s2),
-    .wr_request(valid_s[16]),
-    .rd_en     (estimate_read_s2 & run),
-    .rd_addr   (position_s[2][7:1]),
-    .rd_data   (estimate_word),
-    .wr_en     (estimate_wr_en),
-    .wr_addr   (write_position[7:1]),
-    .wr_data   (estimate_wr_data),
-    .wr_mask   (estimate_wr_mask)
+    .clk    (clk),
+    .gclk   (gclk),
+    .scan_en(scan_en),
+    .rd_en  (estimate_read_s2 & run),
+    .rd_addr(position_s[2][7:1]),
+    .rd_data(estimate_word),
+    .wr_en  (estimate_wr_en),
+    .wr_addr(write_position[7:1]),
+    .wr_data({h_q, h_i, even_bin_q}),
+    .wr_mask({64{1'b1}})
   );
 
   // cycle 4: H of the position; the odd bin takes the word a cycle after the even one,
@@ -231,19 +232,6 @@
   assign ss_rd_slot = slot_s[5];
   assign ss_rd_pair = position_s[5][7:1];
 
-  // the same read a cycle ahead, per store, for the stores' clocks
-  logic store_read_s4;
-
-  assign store_read_s4 = valid_s[4] & ~position_s[4][0] & (train_s[4] | track_s[4]);
-
-  always_ff @(posedge gclk) begin
-    if (rst) begin
-      ss_rd_request <= 2'b00;
-    end else begin
-      ss_rd_request <= {store_read_s4 & position_s[4][1], store_read_s4 & ~position_s[4][1]};
-    end
-  end
-
   // cycle 6: HD = rhu(H D, 12)
   logic signed [28:0] hd_i_sum;
   logic signed [28:0] hd_q_sum;
@@ -460,7 +448,6 @@
 
   // reference memory: training reads in cycle 7; a ring access takes a cycle without one
   logic       training_read;
-  logic       training_read_s7;
   logic       access_go;
   logic       access_taken_q;
   logic [1:0] access_read_s;
@@ -474,20 +461,10 @@
                                            position_s[7][3], position_s[7][4], position_s[7][5],
                                            position_s[7][6], position_s[7][7]} : ref_addr;
 
-  // training reads a cycle ahead, for the memory's clock
-  always_ff @(posedge gclk) begin
-    if (rst) begin
-      training_read_s7 <= 1'b0;
-    end else begin
-      training_read_s7 <= valid_s[6] & train_s[6];
-    end
-  end
-
   fde_ram_sp256x32 u_ref_ram (
     .clk    (clk),
     .gclk   (gclk),
     .scan_en(scan_en),
-    .request(training_read_s7 | (ref_req & ~access_taken_q)),
     .en     (reference_en),
     .we     (access_go & ref_we),
     .addr   (reference_addr),
@@ -523,11 +500,4 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst) begin
-      assert (training_read_s7 == training_read);
-      assert (ss_rd_request == {ss_rd_en & ss_rd_pair[0], ss_rd_en & ~ss_rd_pair[0]});
-    end
-  end
-
 endmodule
--- a/rtl/fde_fft_delay_ram.sv
+++ b/rtl/fde_fft_delay_ram.sv
@@ -12,10 +12,11 @@
 
   logic [6:0]  pointer_q;
   logic [6:0]  read_pointer;
-  logic [63:0] write_mask;
   logic [63:0] read_word;
+  logic [23:0] even_value_q;
   logic        rd_request_q;
-  logic        wr_request_q;
+  logic        wr_valid_q;
+  logic        wr_word_q;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -25,39 +26,43 @@
     end
   end
 
-  // one value a cycle into its half of the word
-  assign write_mask = pointer_q[0] ? {16'd0, {24{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}};
-
   // A word is read on odd pointers, two cycles before its low half is due, so the read
   // address is always the word after next and never the one being written.
   assign read_pointer = pointer_q + 7'd3;
 
-  // Port requests for the coming edge. A value is written only if it came from a valid
-  // input, and a word is read only if one of its halves is used, so both ports stand
-  // between blocks.
+  // Accesses of the coming edge. A word is written whole at its odd pointer when either
+  // of its values came from a valid input, and read only if one of its halves is used,
+  // so both ports stand between blocks.
   always_ff @(posedge gclk) begin
     if (rst) begin
-      wr_request_q <= 1'b0;
+      wr_valid_q   <= 1'b0;
+      wr_word_q    <= 1'b0;
       rd_request_q <= 1'b0;
     end else begin
-      wr_request_q <= write_ahead;
+      wr_valid_q   <= write_ahead;
+      wr_word_q    <= ~pointer_q[0] & (write_ahead | wr_valid_q);
       rd_request_q <= read_ahead & ~pointer_q[0];
     end
   end
 
+  // the even pointer's value waits for the odd one
+  always_ff @(posedge gclk) begin
+    if (wr_valid_q && !pointer_q[0]) begin
+      even_value_q <= data_in;
+    end
+  end
+
   fde_ram_rf64x64 u_ram (
     .clk       (clk),
     .gclk      (gclk),
     .scan_en   (scan_en),
-    .rd_request(rd_request_q),
     .rd_en     (run & rd_request_q),
     .rd_addr   (read_pointer[6:1]),
     .rd_data   (read_word),
-    .wr_request(wr_request_q),
-    .wr_en     (run & wr_request_q),
+    .wr_en     (run & wr_word_q),
     .wr_addr   (pointer_q[6:1]),
-    .wr_data   ({16'd0, data_in, data_in}),
-    .wr_mask   (write_mask)
+    .wr_data   ({16'd0, data_in, even_value_q}),
+    .wr_mask   ({16'd0, {48{1'b1}}})
   );
 
   assign data_out = pointer_q[0] ? read_word[23:0] : read_word[47:24];
--- a/rtl/fde_inbuf.sv
+++ b/rtl/fde_inbuf.sv
@@ -261,25 +261,19 @@
     end
   end
 
-  // read pointer, one sample a cycle, and the word read that the pointer
-  // asks for in the next unfrozen cycle, which opens the memory's read clock
-  logic read_request_q;
-
+  // read pointer, one sample a cycle
   always_ff @(posedge gclk) begin
     if (rst) begin
-      read_busy      <= 1'b0;
-      read_seq       <= '0;
-      read_index     <= '0;
-      read_request_q <= 1'b0;
+      read_busy  <= 1'b0;
+      read_seq   <= '0;
+      read_index <= '0;
     end else if (start_d2) begin
-      read_busy      <= 1'b1;
-      read_seq       <= head_first;
-      read_index     <= '0;
-      read_request_q <= 1'b1;
+      read_busy  <= 1'b1;
+      read_seq   <= head_first;
+      read_index <= '0;
     end else if (read_busy) begin
-      read_seq       <= read_seq + 11'd1;
-      read_index     <= read_index + 8'd1;
-      read_request_q <= (read_index != 8'd255) & (read_seq[1:0] == 2'd3);
+      read_seq   <= read_seq + 11'd1;
+      read_index <= read_index + 8'd1;
       if (read_index == 8'd255) begin
         read_busy <= 1'b0;
       end
@@ -311,8 +305,6 @@
     .clk       (clk),
     .gclk      (gclk),
     .scan_en   (scan_en),
-    .rd_request(read_request_q),
-    .wr_request(write_pending),
     .rd_en     (read_enable),
     .rd_addr   (read_seq[8:2]),
     .rd_data   (ram_rd_data),
@@ -376,7 +368,6 @@
     if (!rst) begin
       assert (!(push && queue_full));
       assert (!(write_pending && read_enable && pack_word == read_seq[8:2]));
-      assert (read_request_q == read_need);
     end
   end
 
--- a/rtl/fde_ram_rf128x64.sv
+++ b/rtl/fde_ram_rf128x64.sv
@@ -2,8 +2,6 @@
   input  logic        clk,
   input  logic        gclk,
   input  logic        scan_en,
-  input  logic        rd_request,
-  input  logic        wr_request,
   input  logic        rd_en,
   input  logic [6:0]  rd_addr,
   output logic [63:0] rd_data,
@@ -23,17 +21,17 @@
   assign macro_rd_en = rd_en & ~scan_en;
   assign macro_wr_en = wr_en & ~scan_en;
 
-  // a port gets an edge only when its owner requests an access for it
+  // a port gets an edge only in a cycle in which it is accessed
   fde_clock_gate u_rclk_gate (
     .clk        (clk),
-    .enable     (rd_request),
+    .enable     (rd_en),
     .test_enable(scan_en),
     .gated_clock(macro_rclk)
   );
 
   fde_clock_gate u_wclk_gate (
     .clk        (clk),
-    .enable     (wr_request),
+    .enable     (wr_en),
     .test_enable(scan_en),
     .gated_clock(macro_wclk)
   );
--- a/rtl/fde_ram_rf64x64.sv
+++ b/rtl/fde_ram_rf64x64.sv
@@ -2,11 +2,9 @@
   input  logic        clk,
   input  logic        gclk,
   input  logic        scan_en,
-  input  logic        rd_request,
   input  logic        rd_en,
   input  logic [5:0]  rd_addr,
   output logic [63:0] rd_data,
-  input  logic        wr_request,
   input  logic        wr_en,
   input  logic [5:0]  wr_addr,
   input  logic [63:0] wr_data,
@@ -23,17 +21,18 @@
   assign macro_rd_en = rd_en & ~scan_en;
   assign macro_wr_en = wr_en & ~scan_en;
 
-  // each clock pin is charged on every edge, so each port has its own gate
+  // each clock pin is charged on every edge, so a port gets an edge only
+  // in a cycle in which it is accessed
   fde_clock_gate u_rclk_gate (
     .clk        (clk),
-    .enable     (rd_request),
+    .enable     (rd_en),
     .test_enable(scan_en),
     .gated_clock(read_clock)
   );
 
   fde_clock_gate u_wclk_gate (
     .clk        (clk),
-    .enable     (wr_request),
+    .enable     (wr_en),
     .test_enable(scan_en),
     .gated_clock(write_clock)
   );
--- a/rtl/fde_ram_sp256x32.sv
+++ b/rtl/fde_ram_sp256x32.sv
@@ -2,7 +2,6 @@
   input  logic        clk,
   input  logic        gclk,
   input  logic        scan_en,
-  input  logic        request,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -17,10 +16,10 @@
   // no access while scan shifts
   assign macro_en = en & ~scan_en;
 
-  // clocked only for an access request
+  // clocked only in a cycle with an access
   fde_clock_gate u_clk_gate (
     .clk        (clk),
-    .enable     (request),
+    .enable     (en),
     .test_enable(scan_en),
     .gated_clock(macro_clk)
   );
--- a/rtl/fde_ram_sp256x64.sv
+++ b/rtl/fde_ram_sp256x64.sv
@@ -2,7 +2,6 @@
   input  logic        clk,
   input  logic        gclk,
   input  logic        scan_en,
-  input  logic        request,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -17,10 +16,10 @@
   // no access while scan shifts
   assign macro_en = en & ~scan_en;
 
-  // clocked only for an access request
+  // clocked only in a cycle with an access
   fde_clock_gate u_clk_gate (
     .clk        (clk),
-    .enable     (request),
+    .enable     (en),
     .test_enable(scan_en),
     .gated_clock(macro_clk)
   );
--- a/rtl/fde_spec_store.sv
+++ b/rtl/fde_spec_store.sv
@@ -9,7 +9,6 @@
   input  logic [11:0] y_i,
   input  logic [11:0] y_q,
   input  logic [7:0]  y_tag,
-  input  logic [1:0]  rd_request,
   input  logic        rd_en,
   input  logic [1:0]  rd_slot,
   input  logic [6:0]  rd_pair,
@@ -35,7 +34,6 @@
   logic [7:0]  write_addr;
   logic [63:0] write_word;
   logic [1:0]  write_go;
-  logic [1:0]  write_request_q;
   logic        ram0_en;
   logic        ram1_en;
   logic [7:0]  ram0_addr;
@@ -97,22 +95,11 @@
   // a read keeps its cycle, and the write it meets follows in the next one
   assign conflict = direct_write & (direct_store ? read_store[1] : read_store[0]);
 
-  // writes of the next unfrozen cycle, direct from an even position or
-  // waiting, which open the stores' clocks a cycle ahead
-  logic [7:0] position;
-  logic       next_write;
-
-  assign position   = y_first ? 8'd0 : next_position_q;
-  assign next_write = y_valid & ~position[0];
-
   always_ff @(posedge gclk) begin
     if (rst) begin
-      pending_q       <= 1'b0;
-      write_request_q <= 2'b00;
+      pending_q <= 1'b0;
     end else begin
-      pending_q          <= conflict;
-      write_request_q[0] <= (next_write & ~position[1]) | (conflict & ~direct_store);
-      write_request_q[1] <= (next_write & position[1]) | (conflict & direct_store);
+      pending_q <= conflict;
     end
   end
 
@@ -143,7 +130,6 @@
     .clk    (clk),
     .gclk   (read_clock),
     .scan_en(scan_en),
-    .request(rd_request[0] | write_request_q[0]),
     .en     (ram0_en),
     .we     (~read_store[0]),
     .addr   (ram0_addr),
@@ -155,7 +141,6 @@
     .clk    (clk),
     .gclk   (read_clock),
     .scan_en(scan_en),
-    .request(rd_request[1] | write_request_q[1]),
     .en     (ram1_en),
     .we     (~read_store[1]),
     .addr   (ram1_addr),
@@ -171,14 +156,6 @@
 
   assign rd_data = rd_store_q2 ? ram1_rd_data[47:0] : ram0_rd_data[47:0];
 
-  // no access without a clock edge
-  always_ff @(posedge clk) begin
-    if (!rst) begin
-      assert (!(ram0_en && !(rd_request[0] || write_request_q[0])));
-      assert (!(ram1_en && !(rd_request[1] || write_request_q[1])));
-    end
-  end
-
   // writes of one store are four cycles apart and so are its reads, so a waiting write never meets another access
   always_ff @(posedge clk) begin
     if (!rst && run && pending_q) begin
--- a/rtl/fde_weight_banks.sv
+++ b/rtl/fde_weight_banks.sv
@@ -11,69 +11,49 @@
   input  logic        wr_en,
   input  logic        wr_bank,
   input  logic [6:0]  wr_addr,
-  input  logic        wr_half,
-  input  logic [31:0] wr_data
+  input  logic [63:0] wr_data
 );
 
-  logic        bank0_rd_request;
-  logic        bank1_rd_request;
-  logic        bank0_wr_request;
-  logic        bank1_wr_request;
   logic        bank0_rd_en;
   logic        bank1_rd_en;
   logic        bank0_wr_en;
   logic        bank1_wr_en;
-  logic [63:0] word_data;
-  logic [63:0] word_mask;
   logic [63:0] bank0_rd_data;
   logic [63:0] bank1_rd_data;
   logic        rd_bank_q1;
   logic        rd_bank_q2;
 
-  // clock requests per bank and port, then the enables with run
-  assign bank0_rd_request = rd_en & ~rd_bank;
-  assign bank1_rd_request = rd_en & rd_bank;
-  assign bank0_wr_request = wr_en & ~wr_bank;
-  assign bank1_wr_request = wr_en & wr_bank;
-
-  assign bank0_rd_en = bank0_rd_request & run;
-  assign bank1_rd_en = bank1_rd_request & run;
-  assign bank0_wr_en = bank0_wr_request & run;
-  assign bank1_wr_en = bank1_wr_request & run;
-
-  // one bin per write, placed by the mask
-  assign word_data = {wr_data, wr_data};
-  assign word_mask = {{32{wr_half}}, {32{~wr_half}}};
+  // accesses per bank and port, the freeze last
+  assign bank0_rd_en = rd_en & ~rd_bank & run;
+  assign bank1_rd_en = rd_en & rd_bank & run;
+  assign bank0_wr_en = wr_en & ~wr_bank & run;
+  assign bank1_wr_en = wr_en & wr_bank & run;
 
   // the read registers run on the weighting's clock, which is open while it reads
   fde_ram_rf128x64 u_bank0 (
     .clk       (clk),
     .gclk      (read_clock),
     .scan_en   (scan_en),
-    .rd_request(bank0_rd_request),
-    .wr_request(bank0_wr_request),
     .rd_en     (bank0_rd_en),
     .rd_addr   (rd_addr),
     .rd_data   (bank0_rd_data),
     .wr_en     (bank0_wr_en),
     .wr_addr   (wr_addr),
-    .wr_data   (word_data),
-    .wr_mask   (word_mask)
+    .wr_data   (wr_data),
+    .wr_mask   ({64{1'b1}})
   );
 
   fde_ram_rf128x64 u_bank1 (
     .clk       (clk),
     .gclk      (read_clock),
     .scan_en   (scan_en),
-    .rd_request(bank1_rd_request),
-    .wr_request(bank1_wr_request),
     .rd_en     (bank1_rd_en),
     .rd_addr   (rd_addr),
     .rd_data   (bank1_rd_data),
     .wr_en     (bank1_wr_en),
     .wr_addr   (wr_addr),
-    .wr_data   (word_data),
-    .wr_mask   (word_mask)
+    .wr_data   (wr_data),
+    .wr_mask   ({64{1'b1}})
   );
 
   // bank select, aligned with the wrappers' read registers
--- a/rtl/fde_weight_calc.sv
+++ b/rtl/fde_weight_calc.sv
@@ -13,8 +13,7 @@
   output logic        wb_wr_en,
   output logic        wb_wr_bank,
   output logic [6:0]  wb_wr_addr,
-  output logic        wb_wr_half,
-  output logic [31:0] wb_wr_data,
+  output logic [63:0] wb_wr_data,
   output logic        wgt_last
 );
 
@@ -333,12 +332,24 @@
     end
   end
 
+  logic [31:0] weight_q;
+  logic [31:0] even_weight_q;
+  logic        odd_q;
+
   always_ff @(posedge gclk) begin
-    wb_wr_data <= {sat16_of26(shifted_q_s23), sat16_of26(shifted_i_s23)};
+    weight_q   <= {sat16_of26(shifted_q_s23), sat16_of26(shifted_i_s23)};
     wb_wr_addr <= position[7:1];
-    wb_wr_half <= position[0];
+    odd_q      <= position[0];
+  end
+
+  // the even bin waits for the odd one, and the pair is written as one word
+  always_ff @(posedge gclk) begin
+    if (valid_s[24] && !odd_q) begin
+      even_weight_q <= weight_q;
+    end
   end
 
-  assign wb_wr_en = valid_s[24];
+  assign wb_wr_en   = valid_s[24] & odd_q;
+  assign wb_wr_data = {weight_q, even_weight_q};
 
 endmodule
--- a/rtl/fde_weighting.sv
+++ b/rtl/fde_weighting.sv
@@ -86,8 +86,9 @@
     end
   end
 
-  // weight read, two bins a word
-  assign wb_rd_en = y_valid;
+  // weight read, two bins a word: the odd position takes the word that the
+  // macro still holds from the even one
+  assign wb_rd_en = y_valid & ~position[0];
   assign wb_rd_bank = y_first ? y_tag[0] : tag_q[0];
   assign wb_rd_addr = position[7:1];
 
