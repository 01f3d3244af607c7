module fde_estimator (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        dd_valid,
  input  logic        dd_first,
  input  logic [11:0] dd_i,
  input  logic [11:0] dd_q,
  input  logic [7:0]  dd_tag,
  input  logic [28:0] cfg0,
  input  logic [28:0] cfg1,
  output logic        ss_rd_en,
  output logic [1:0]  ss_rd_slot,
  output logic [6:0]  ss_rd_pair,
  input  logic [47:0] ss_rd_data,
  output logic        h_valid,
  output logic        h_first,
  output logic [15:0] h_i,
  output logic [15:0] h_q,
  output logic [7:0]  h_tag,
  input  logic        ref_req,
  input  logic        ref_we,
  input  logic [7:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  output logic        ref_done,
  output logic [31:0] ref_rdata
);

  logic gclk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // position in the block, and the block's settings taken with its first value
  logic [7:0]  next_position_q;
  logic [7:0]  position;
  logic [28:0] config_set;
  logic [7:0]  tag_q;
  logic [2:0]  train_log2_q;
  logic [3:0]  mu_shift_q;

  assign position   = dd_first ? 8'd0 : next_position_q;
  assign config_set = dd_tag[7] ? cfg1 : cfg0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_position_q <= 8'd0;
      tag_q           <= 8'd0;
      train_log2_q    <= 3'd0;
      mu_shift_q      <= 4'd0;
    end else if (dd_valid) begin
      next_position_q <= position + 8'd1;
      if (dd_first) begin
        tag_q        <= dd_tag;
        train_log2_q <= config_set[2:0];
        mu_shift_q   <= config_set[6:3];
      end
    end
  end

  assign h_tag = tag_q;

  // valid and first travel with every value, stage n loaded at the end of cycle n - 1
  logic [16:1] valid_s;
  logic [16:1] first_s;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_s <= '0;
      first_s <= '0;
    end else begin
      valid_s <= {valid_s[15:1], dd_valid};
      first_s <= {first_s[15:1], dd_valid & dd_first};
    end
  end

  logic signed [11:0] d_i_s1;
  logic signed [11:0] d_q_s1;
  logic [7:0]         position_s1;

  always_ff @(posedge gclk) begin
    d_i_s1      <= dd_i;
    d_q_s1      <= dd_q;
    position_s1 <= position;
  end

  // cycle 1: phase of the block and per-position settings
  logic [4:0] block_index;
  logic [5:0] train_blocks;
  logic       initial_now;
  logic       train_now;
  logic       track_now;
  logic [3:0] shift_now;
  logic [1:0] bin_low;
  logic [1:0] turn_now;

  assign block_index  = tag_q[6:2];
  assign train_blocks = 6'd1 << train_log2_q;
  assign initial_now  = block_index == 5'd0;
  assign train_now    = {1'b0, block_index} < train_blocks;
  assign track_now    = {1'b0, block_index} >= train_blocks + 6'd3;

  // shift of the update less 4: 9 + train_log2 in training, 4 + mu_shift in tracking
  assign shift_now = train_now ? 4'd5 + {1'b0, train_log2_q} : mu_shift_q;

  // rotation j^((k b) mod 4) of the preamble product, from the two low bits of the bin
  assign bin_low  = {position_s1[6], position_s1[7]};
  assign turn_now = 2'(block_index[1:0] * bin_low);

  logic [14:2] initial_s;
  logic [14:2] train_s;
  logic [14:2] track_s;
  logic [3:0]  shift_s [2:13];
  logic [1:0]  turn_s [2:7];
  logic [1:0]  slot_s [2:5];
  logic [7:0]  position_s [2:7];
  logic signed [11:0] d_i_s [2:7];
  logic signed [11:0] d_q_s [2:7];
  logic        estimate_read_s2;

  always_ff @(posedge gclk) begin
    if (rst) begin
      estimate_read_s2 <= 1'b0;
    end else begin
      estimate_read_s2 <= valid_s[1] & ~position_s1[0] & ~initial_now;
    end
  end

  always_ff @(posedge gclk) begin
    initial_s <= {initial_s[13:2], initial_now};
    train_s   <= {train_s[13:2], train_now};
    track_s   <= {track_s[13:2], track_now};
    shift_s[2]    <= shift_now;
    turn_s[2]     <= turn_now;
    slot_s[2]     <= tag_q[1:0];
    position_s[2] <= position_s1;
    d_i_s[2]      <= d_i_s1;
    d_q_s[2]      <= d_q_s1;
    for (int n = 3; n <= 13; n++) begin
      shift_s[n] <= shift_s[n - 1];
    end
    for (int n = 3; n <= 7; n++) begin
      turn_s[n]     <= turn_s[n - 1];
      position_s[n] <= position_s[n - 1];
      d_i_s[n]      <= d_i_s[n - 1];
      d_q_s[n]      <= d_q_s[n - 1];
    end
    for (int n = 3; n <= 5; n++) begin
      slot_s[n] <= slot_s[n - 1];
    end
  end

  // estimate memory: a pair read in cycle 2, each bin written back in cycle 16
  logic [63:0] estimate_word;
  logic        estimate_wr_en;
  logic [63:0] estimate_wr_data;
  logic [63:0] estimate_wr_mask;
  logic [7:0]  write_position;

  assign estimate_wr_en   = valid_s[16] & run;
  assign estimate_wr_data = {h_q, h_i, h_q, h_i};
  assign estimate_wr_mask = write_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fde_ram_rf128x64 u_est_ram (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .rd_en  (estimate_read_s2 & run),
    .rd_addr(position_s[2][7:1]),
    .rd_data(estimate_word),
    .wr_en  (estimate_wr_en),
    .wr_addr(write_position[7:1]),
    .wr_data(estimate_wr_data),
    .wr_mask(estimate_wr_mask)
  );

  // cycle 4: H of the position; the odd bin takes the word a cycle after the even one,
  // which works because the wrapper holds it until the next read, two cycles later
  logic signed [15:0] h_i_s [5:14];
  logic signed [15:0] h_q_s [5:14];

  always_ff @(posedge gclk) begin
    h_i_s[5] <= position_s[4][0] ? estimate_word[47:32] : estimate_word[15:0];
    h_q_s[5] <= position_s[4][0] ? estimate_word[63:48] : estimate_word[31:16];
    for (int n = 6; n <= 14; n++) begin
      h_i_s[n] <= h_i_s[n - 1];
      h_q_s[n] <= h_q_s[n - 1];
    end
  end

  // cycle 5: products of H D, and the spectrum read of the pair
  logic signed [27:0] hd_ii_s6;
  logic signed [27:0] hd_qq_s6;
  logic signed [27:0] hd_iq_s6;
  logic signed [27:0] hd_qi_s6;

  always_ff @(posedge gclk) begin
    hd_ii_s6 <= h_i_s[5] * d_i_s[5];
    hd_qq_s6 <= h_q_s[5] * d_q_s[5];
    hd_iq_s6 <= h_i_s[5] * d_q_s[5];
    hd_qi_s6 <= h_q_s[5] * d_i_s[5];
  end

  assign ss_rd_en   = valid_s[5] & ~position_s[5][0] & (train_s[5] | track_s[5]);
  assign ss_rd_slot = slot_s[5];
  assign ss_rd_pair = position_s[5][7:1];

  // cycle 6: HD = rhu(H D, 12)
  logic signed [28:0] hd_i_sum;
  logic signed [28:0] hd_q_sum;
  logic signed [16:0] hd_i_s7;
  logic signed [16:0] hd_q_s7;

  assign hd_i_sum = 29'(hd_ii_s6) - 29'(hd_qq_s6) + 29'sd2048;
  assign hd_q_sum = 29'(hd_iq_s6) + 29'(hd_qi_s6) + 29'sd2048;

  always_ff @(posedge gclk) begin
    hd_i_s7 <= hd_i_sum[28:12];
    hd_q_s7 <= hd_q_sum[28:12];
  end

  // cycle 7: Y of the position, E before saturation, and the multiplicand A of the
  // second product: j^turn Y in training, which turns P exactly as the products are
  // exact, and D in tracking
  logic [23:0]        y_odd_q;
  logic [23:0]        y_word;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [12:0] y_i_wide;
  logic signed [12:0] y_q_wide;
  logic signed [12:0] turned_i;
  logic signed [12:0] turned_q;
  logic signed [17:0] error_i_s8;
  logic signed [17:0] error_q_s8;
  logic signed [12:0] a_i_s8;
  logic signed [12:0] a_q_s8;

  // the store's read data is valid for one cycle, so the odd bin of the pair waits here
  always_ff @(posedge gclk) begin
    if (!position_s[7][0]) begin
      y_odd_q <= ss_rd_data[47:24];
    end
  end

  assign y_word   = position_s[7][0] ? y_odd_q : ss_rd_data[23:0];
  assign y_i      = y_word[11:0];
  assign y_q      = y_word[23:12];
  assign y_i_wide = 13'(y_i);
  assign y_q_wide = 13'(y_q);

  always_comb begin
    case (turn_s[7])
      2'd0: begin
        turned_i = y_i_wide;
        turned_q = y_q_wide;
      end
      2'd1: begin
        turned_i = -y_q_wide;
        turned_q = y_i_wide;
      end
      2'd2: begin
        turned_i = -y_i_wide;
        turned_q = -y_q_wide;
      end
      default: begin
        turned_i = y_q_wide;
        turned_q = -y_i_wide;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    error_i_s8 <= 18'(y_i) - 18'(hd_i_s7);
    error_q_s8 <= 18'(y_q) - 18'(hd_q_s7);
    a_i_s8     <= train_s[7] ? turned_i : 13'(d_i_s[7]);
    a_q_s8     <= train_s[7] ? turned_q : 13'(d_q_s[7]);
  end

  // cycle 8: E = sat16(Y - HD)
  logic signed [15:0] error_i_s9;
  logic signed [15:0] error_q_s9;
  logic signed [12:0] a_i_s9;
  logic signed [12:0] a_q_s9;

  function automatic logic signed [15:0] sat16_of18(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'sd32767;
    end else if (x < -18'sd32768) begin
      return -16'sd32768;
    end
    return x[15:0];
  endfunction

  always_ff @(posedge gclk) begin
    error_i_s9 <= sat16_of18(error_i_s8);
    error_q_s9 <= sat16_of18(error_q_s8);
    a_i_s9     <= a_i_s8;
    a_q_s9     <= a_q_s8;
  end

  // cycle 9: products of the second complex product, B = R in training and E in tracking
  logic [31:0]        reference_word;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [27:0] g_ii_s10;
  logic signed [27:0] g_qq_s10;
  logic signed [27:0] g_iq_s10;
  logic signed [27:0] g_qi_s10;

  assign b_i = train_s[9] ? reference_word[15:0] : error_i_s9;
  assign b_q = train_s[9] ? reference_word[31:16] : error_q_s9;

  always_ff @(posedge gclk) begin
    g_ii_s10 <= a_i_s9 * b_i;
    g_qq_s10 <= a_q_s9 * b_q;
    g_iq_s10 <= a_i_s9 * b_q;
    g_qi_s10 <= a_q_s9 * b_i;
  end

  // cycle 10: complex sum; Q is A_Q B_I - A_I B_Q in training (A conj(R)) and
  // A_I B_Q - A_Q B_I in tracking (E conj(D))
  logic signed [27:0] minuend;
  logic signed [27:0] subtrahend;
  logic signed [28:0] sum_i_s11;
  logic signed [28:0] sum_q_s11;

  assign minuend    = train_s[10] ? g_qi_s10 : g_iq_s10;
  assign subtrahend = train_s[10] ? g_iq_s10 : g_qi_s10;

  always_ff @(posedge gclk) begin
    sum_i_s11 <= 29'(g_ii_s10) + 29'(g_qq_s10);
    sum_q_s11 <= 29'(minuend) - 29'(subtrahend);
  end

  // cycle 11: rounding, half of 2^(4 + shift)
  logic signed [28:0] half_step;
  logic signed [28:0] rounded_i_s12;
  logic signed [28:0] rounded_q_s12;

  assign half_step = 29'sd8 <<< shift_s[11];

  always_ff @(posedge gclk) begin
    rounded_i_s12 <= sum_i_s11 + half_step;
    rounded_q_s12 <= sum_q_s11 + half_step;
  end

  // cycles 12 and 13: right shift by 4 + shift in two steps, then sat17, which
  // gives the same sat16 of H + step as the whole step would
  logic signed [24:0] coarse_i_s13;
  logic signed [24:0] coarse_q_s13;
  logic signed [24:0] fine_i;
  logic signed [24:0] fine_q;
  logic signed [16:0] step_i_s14;
  logic signed [16:0] step_q_s14;

  always_ff @(posedge gclk) begin
    coarse_i_s13 <= 25'(rounded_i_s12 >>> {shift_s[12][3:2] + 3'd1, 2'd0});
    coarse_q_s13 <= 25'(rounded_q_s12 >>> {shift_s[12][3:2] + 3'd1, 2'd0});
  end

  assign fine_i = coarse_i_s13 >>> shift_s[13][1:0];
  assign fine_q = coarse_q_s13 >>> shift_s[13][1:0];

  function automatic logic signed [16:0] sat17_of25(input logic signed [24:0] x);
    if (x > 25'sd65535) begin
      return 17'sd65535;
    end else if (x < -25'sd65536) begin
      return -17'sd65536;
    end
    return x[16:0];
  endfunction

  always_ff @(posedge gclk) begin
    step_i_s14 <= sat17_of25(fine_i);
    step_q_s14 <= sat17_of25(fine_q);
  end

  // cycle 14: H + step; block 0 starts from zero and the blocks between training
  // and tracking keep H
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic               hold;
  logic signed [17:0] new_i_s15;
  logic signed [17:0] new_q_s15;

  assign hold   = ~train_s[14] & ~track_s[14];
  assign base_i = initial_s[14] ? 16'sd0 : h_i_s[14];
  assign base_q = initial_s[14] ? 16'sd0 : h_q_s[14];
  assign step_i = hold ? 17'sd0 : step_i_s14;
  assign step_q = hold ? 17'sd0 : step_q_s14;

  always_ff @(posedge gclk) begin
    new_i_s15 <= 18'(base_i) + 18'(step_i);
    new_q_s15 <= 18'(base_q) + 18'(step_q);
  end

  // cycle 15: sat16, and the position of the write back
  logic [7:0] next_write_q;
  logic [7:0] written_position;

  assign written_position = first_s[15] ? 8'd0 : next_write_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_write_q <= 8'd0;
    end else if (valid_s[15]) begin
      next_write_q <= written_position + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    h_i            <= sat16_of18(new_i_s15);
    h_q            <= sat16_of18(new_q_s15);
    write_position <= written_position;
  end

  assign h_valid = valid_s[16];
  assign h_first = first_s[16];

  // reference memory: training reads in cycle 7; a ring access takes a cycle without one
  logic       training_read;
  logic       access_go;
  logic       access_taken_q;
  logic [1:0] access_read_s;
  logic       reference_en;
  logic [7:0] reference_addr;

  assign training_read  = valid_s[7] & train_s[7];
  assign access_go      = ref_req & ~access_taken_q & ~training_read & run;
  assign reference_en   = (training_read & run) | access_go;
  assign reference_addr = training_read ? {position_s[7][0], position_s[7][1], position_s[7][2],
                                           position_s[7][3], position_s[7][4], position_s[7][5],
                                           position_s[7][6], position_s[7][7]} : ref_addr;

  fde_ram_sp256x32 u_ref_ram (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .en     (reference_en),
    .we     (access_go & ref_we),
    .addr   (reference_addr),
    .wr_data(ref_wdata),
    .rd_data(reference_word)
  );

  // read data reaches the wrapper's register after the next unfrozen edge
  always_ff @(posedge gclk) begin
    if (rst) begin
      access_read_s <= 2'b00;
    end else begin
      access_read_s <= {access_read_s[0], access_go & ~ref_we};
    end
  end

  always_ff @(posedge gclk) begin
    if (access_read_s[1]) begin
      ref_rdata <= reference_word;
    end
  end

  // the request stays high until after ref_done, and may fall while frozen, so the
  // handshake runs on the free clock and remembers a request already served
  always_ff @(posedge clk) begin
    if (rst) begin
      access_taken_q <= 1'b0;
      ref_done       <= 1'b0;
    end else begin
      access_taken_q <= ref_req & (access_taken_q | access_go);
      ref_done       <= (access_go & ref_we) | (access_read_s[1] & run);
    end
  end

endmodule
