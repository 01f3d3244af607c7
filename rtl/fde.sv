module fde (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_sync,
  output logic [7:0]  soft_data,
  output logic        soft_valid,
  output logic        soft_first,
  input  logic        soft_ready,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  // read by the scan chains once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // core reset: pin register and two stages
  logic rst_pin;
  logic rst_core_s1;
  logic rst_core_s2;

  always_ff @(posedge clk) begin
    rst_pin     <= rst_n;
    rst_core_s1 <= ~rst_pin;
    rst_core_s2 <= rst_core_s1;
  end

  // ring clock, the core clock in test mode
  logic ring_clock;

  fde_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(ring_clock)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

  logic run;

  // input buffer to forward transform
  logic        x_valid;
  logic        x_first;
  logic [11:0] x_i;
  logic [11:0] x_q;
  logic [7:0]  x_tag;
  logic        pkt_start;
  logic        pkt_bit;
  logic        overflow_set;
  logic        late_block_set;
  logic        mon_clear;
  logic [11:0] mon_block;
  logic [11:0] mon_track;

  // forward spectrum
  logic        y_valid;
  logic        y_first;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [7:0]  y_tag;

  // weight banks
  logic        wb_rd_en;
  logic        wb_rd_bank;
  logic [6:0]  wb_rd_addr;
  logic [63:0] wb_rd_data;
  logic        wb_wr_en;
  logic        wb_wr_bank;
  logic [6:0]  wb_wr_addr;
  logic        wb_wr_half;
  logic [31:0] wb_wr_data;
  logic        wgt_last;

  // weighted spectrum and equalized block
  logic        z_valid;
  logic        z_first;
  logic [11:0] z_i;
  logic [11:0] z_q;
  logic [7:0]  z_tag;
  logic        e_valid;
  logic        e_first;
  logic [11:0] e_i;
  logic [11:0] e_q;
  logic [7:0]  e_tag;

  // slicer outputs
  logic        out_valid;
  logic        out_first;
  logic [7:0]  out_data;
  logic        d_valid;
  logic        d_first;
  logic        d_dec;
  logic [7:0]  d_tag;

  // decision spectrum
  logic        dd_valid;
  logic        dd_first;
  logic [11:0] dd_i;
  logic [11:0] dd_q;
  logic [7:0]  dd_tag;

  // spectrum store
  logic        ss_rd_en;
  logic [1:0]  ss_rd_slot;
  logic [6:0]  ss_rd_pair;
  logic [47:0] ss_rd_data;

  // channel estimate
  logic        h_valid;
  logic        h_first;
  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [7:0]  h_tag;

  // configuration and reference access
  logic [28:0] cfg0;
  logic [28:0] cfg1;
  logic        ref_req;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;

  // ring handshake
  logic        req;
  logic [41:0] cmd;
  logic        ack;
  logic [63:0] resp;

  fde_hold u_hold (
    .clk       (clk),
    .rst_s1    (rst_core_s1),
    .rst       (rst_core_s2),
    .scan_en   (scan_en),
    .soft_ready(soft_ready),
    .run       (run),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_data (soft_data)
  );

  fde_inbuf u_inbuf (
    .clk           (clk),
    .rst           (rst_core_s2),
    .run           (run),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_sync      (smp_sync),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .x_valid       (x_valid),
    .x_first       (x_first),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_tag         (x_tag),
    .pkt_start     (pkt_start),
    .pkt_bit       (pkt_bit),
    .overflow_set  (overflow_set),
    .late_block_set(late_block_set),
    .mon_clear     (mon_clear),
    .mon_block     (mon_block)
  );

  fde_fft_fwd u_fwd_fft (
    .clk      (clk),
    .rst      (rst_core_s2),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (x_valid),
    .in_first (x_first),
    .in_i     (x_i),
    .in_q     (x_q),
    .in_tag   (x_tag),
    .out_valid(y_valid),
    .out_first(y_first),
    .out_i    (y_i),
    .out_q    (y_q),
    .out_tag  (y_tag)
  );

  fde_weight_banks u_weight_banks (
    .clk    (clk),
    .rst    (rst_core_s2),
    .run    (run),
    .scan_en(scan_en),
    .rd_en  (wb_rd_en),
    .rd_bank(wb_rd_bank),
    .rd_addr(wb_rd_addr),
    .rd_data(wb_rd_data),
    .wr_en  (wb_wr_en),
    .wr_bank(wb_wr_bank),
    .wr_addr(wb_wr_addr),
    .wr_half(wb_wr_half),
    .wr_data(wb_wr_data)
  );

  fde_weighting u_weighting (
    .clk       (clk),
    .rst       (rst_core_s2),
    .run       (run),
    .scan_en   (scan_en),
    .y_valid   (y_valid),
    .y_first   (y_first),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_tag     (y_tag),
    .wb_rd_en  (wb_rd_en),
    .wb_rd_bank(wb_rd_bank),
    .wb_rd_addr(wb_rd_addr),
    .wb_rd_data(wb_rd_data),
    .z_valid   (z_valid),
    .z_first   (z_first),
    .z_i       (z_i),
    .z_q       (z_q),
    .z_tag     (z_tag)
  );

  fde_fft_inv u_inv_fft (
    .clk      (clk),
    .rst      (rst_core_s2),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (z_valid),
    .in_first (z_first),
    .in_i     (z_i),
    .in_q     (z_q),
    .in_tag   (z_tag),
    .out_valid(e_valid),
    .out_first(e_first),
    .out_i    (e_i),
    .out_q    (e_q),
    .out_tag  (e_tag)
  );

  fde_slicer u_slicer (
    .clk       (clk),
    .rst       (rst_core_s2),
    .run       (run),
    .scan_en   (scan_en),
    .z_valid   (e_valid),
    .z_first   (e_first),
    .z_i       (e_i),
    .z_q       (e_q),
    .z_tag     (e_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .soft_valid(out_valid),
    .soft_first(out_first),
    .soft_data (out_data),
    .d_valid   (d_valid),
    .d_first   (d_first),
    .d_dec     (d_dec),
    .d_tag     (d_tag)
  );

  fde_fft_trk u_trk_fft (
    .clk      (clk),
    .rst      (rst_core_s2),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (d_valid),
    .in_first (d_first),
    .in_dec   (d_dec),
    .in_tag   (d_tag),
    .out_valid(dd_valid),
    .out_first(dd_first),
    .out_i    (dd_i),
    .out_q    (dd_q),
    .out_tag  (dd_tag)
  );

  fde_spec_store u_spec_store (
    .clk    (clk),
    .rst    (rst_core_s2),
    .run    (run),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .y_first(y_first),
    .y_i    (y_i),
    .y_q    (y_q),
    .y_tag  (y_tag),
    .rd_en  (ss_rd_en),
    .rd_slot(ss_rd_slot),
    .rd_pair(ss_rd_pair),
    .rd_data(ss_rd_data)
  );

  fde_estimator u_estimator (
    .clk       (clk),
    .rst       (rst_core_s2),
    .run       (run),
    .scan_en   (scan_en),
    .dd_valid  (dd_valid),
    .dd_first  (dd_first),
    .dd_i      (dd_i),
    .dd_q      (dd_q),
    .dd_tag    (dd_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .ss_rd_en  (ss_rd_en),
    .ss_rd_slot(ss_rd_slot),
    .ss_rd_pair(ss_rd_pair),
    .ss_rd_data(ss_rd_data),
    .h_valid   (h_valid),
    .h_first   (h_first),
    .h_i       (h_i),
    .h_q       (h_q),
    .h_tag     (h_tag),
    .ref_req   (ref_req),
    .ref_we    (ref_we),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .ref_done  (ref_done),
    .ref_rdata (ref_rdata)
  );

  fde_weight_calc u_weight_calc (
    .clk       (clk),
    .rst       (rst_core_s2),
    .run       (run),
    .scan_en   (scan_en),
    .h_valid   (h_valid),
    .h_first   (h_first),
    .h_i       (h_i),
    .h_q       (h_q),
    .h_tag     (h_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .wb_wr_en  (wb_wr_en),
    .wb_wr_bank(wb_wr_bank),
    .wb_wr_addr(wb_wr_addr),
    .wb_wr_half(wb_wr_half),
    .wb_wr_data(wb_wr_data),
    .wgt_last  (wgt_last)
  );

  fde_core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst_core_s2),
    .run           (run),
    .scan_en       (scan_en),
    .req           (req),
    .ack           (ack),
    .cmd           (cmd),
    .resp          (resp),
    .pkt_start     (pkt_start),
    .pkt_bit       (pkt_bit),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .overflow_set  (overflow_set),
    .late_block_set(late_block_set),
    .mon_block     (mon_block),
    .mon_track     (mon_track),
    .mon_clear     (mon_clear),
    .ref_req       (ref_req),
    .ref_we        (ref_we),
    .ref_addr      (ref_addr),
    .ref_wdata     (ref_wdata),
    .ref_done      (ref_done),
    .ref_rdata     (ref_rdata)
  );

  // tracking latency is measured on the blocks that write weights, those
  // from block M - 1 of their packet on
  logic [2:0] start_train_log2;
  logic [5:0] start_block;
  logic       start_writes;
  logic       track_start;

  assign start_train_log2 = x_tag[7] ? cfg1[2:0] : cfg0[2:0];
  assign start_block      = {1'b0, x_tag[6:2]} + 6'd1;
  assign start_writes     = start_block >= (6'd1 << start_train_log2);
  assign track_start      = x_valid & x_first & start_writes;

  fde_monitor u_monitor (
    .clk      (clk),
    .rst      (rst_core_s2),
    .run      (run),
    .scan_en  (scan_en),
    .start    (track_start),
    .wgt_last (wgt_last),
    .clear    (mon_clear),
    .mon_track(mon_track)
  );

  fde_ring_node u_ring_node (
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .req           (req),
    .cmd           (cmd),
    .ack           (ack),
    .resp          (resp)
  );

endmodule
