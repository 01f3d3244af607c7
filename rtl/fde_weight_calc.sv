module fde_weight_calc (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        h_valid,
  input  logic        h_first,
  input  logic [15:0] h_i,
  input  logic [15:0] h_q,
  input  logic [7:0]  h_tag,
  input  logic [28:0] cfg0,
  input  logic [28:0] cfg1,
  output logic        wb_wr_en,
  output logic        wb_wr_bank,
  output logic [6:0]  wb_wr_addr,
  output logic        wb_wr_half,
  output logic [31:0] wb_wr_data,
  output logic        wgt_last
);

  logic gclk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // blocks from k = M - 1 on are written; their settings are taken with the first value
  logic [28:0] config_set;
  logic [4:0]  block_index;
  logic [4:0]  last_train;
  logic        write_now;
  logic        write_block_q;
  logic        bank_block_q;
  logic [15:0] n0_block_q;

  assign config_set  = h_tag[7] ? cfg1 : cfg0;
  assign block_index = h_tag[6:2];
  assign last_train  = 5'((6'd1 << config_set[2:0]) - 6'd1);
  assign write_now   = block_index >= last_train;

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_block_q <= 1'b0;
      bank_block_q  <= 1'b0;
      n0_block_q    <= 16'd0;
    end else if (h_valid && h_first) begin
      write_block_q <= write_now;
      bank_block_q  <= ~h_tag[0];
      n0_block_q    <= config_set[28:13];
    end
  end

  // only bins of written blocks enter the pipeline; stage n is loaded at the end of cycle n - 1
  logic [24:1] valid_s;
  logic [23:1] first_s;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_s <= '0;
      first_s <= '0;
    end else begin
      valid_s <= {valid_s[23:1], h_valid & (h_first ? write_now : write_block_q)};
      first_s <= {first_s[22:1], h_valid & h_first & write_now};
    end
  end

  // H waits for q1 until cycle 17
  logic signed [15:0] h_i_s [1:17];
  logic signed [15:0] h_q_s [1:17];

  always_ff @(posedge gclk) begin
    h_i_s[1] <= h_i;
    h_q_s[1] <= h_q;
    for (int n = 2; n <= 17; n++) begin
      h_i_s[n] <= h_i_s[n - 1];
      h_q_s[n] <= h_q_s[n - 1];
    end
  end

  // cycle 1: magnitudes
  logic [15:0] magnitude_i_s2;
  logic [15:0] magnitude_q_s2;

  always_ff @(posedge gclk) begin
    magnitude_i_s2 <= h_i_s[1][15] ? 16'(-h_i_s[1]) : h_i_s[1];
    magnitude_q_s2 <= h_q_s[1][15] ? 16'(-h_q_s[1]) : h_q_s[1];
  end

  // cycles 2 and 3: squares from the products of the magnitude's bytes
  logic [15:0] high_high_i_s3;
  logic [15:0] high_low_i_s3;
  logic [15:0] low_low_i_s3;
  logic [15:0] high_high_q_s3;
  logic [15:0] high_low_q_s3;
  logic [15:0] low_low_q_s3;
  logic [30:0] square_i_s4;
  logic [30:0] square_q_s4;

  always_ff @(posedge gclk) begin
    high_high_i_s3 <= magnitude_i_s2[15:8] * magnitude_i_s2[15:8];
    high_low_i_s3  <= magnitude_i_s2[15:8] * magnitude_i_s2[7:0];
    low_low_i_s3   <= magnitude_i_s2[7:0] * magnitude_i_s2[7:0];
    high_high_q_s3 <= magnitude_q_s2[15:8] * magnitude_q_s2[15:8];
    high_low_q_s3  <= magnitude_q_s2[15:8] * magnitude_q_s2[7:0];
    low_low_q_s3   <= magnitude_q_s2[7:0] * magnitude_q_s2[7:0];
  end

  always_ff @(posedge gclk) begin
    square_i_s4 <= {high_high_i_s3[14:0], 16'd0} + {6'd0, high_low_i_s3, 9'd0} + {15'd0, low_low_i_s3};
    square_q_s4 <= {high_high_q_s3[14:0], 16'd0} + {6'd0, high_low_q_s3, 9'd0} + {15'd0, low_low_q_s3};
  end

  // cycle 4: d = |H|^2 + 256 n0; n0 of the block is taken as its first bin gets here
  logic [15:0] n0_q;
  logic [31:0] d_s5;

  always_ff @(posedge gclk) begin
    if (rst) begin
      n0_q <= 16'd0;
    end else if (first_s[3]) begin
      n0_q <= n0_block_q;
    end
  end

  always_ff @(posedge gclk) begin
    d_s5 <= {1'b0, square_i_s4} + {1'b0, square_q_s4} + {8'd0, n0_q, 8'd0};
  end

  // cycles 5 to 9: normalization, one level a cycle; the shift is 31 - e,
  // and d = 0 ends with a shift of 31 (e = 0) and m = 0
  logic [31:0] level16_s6;
  logic [31:0] level8_s7;
  logic [31:0] level4_s8;
  logic [31:0] level2_s9;
  logic [15:0] mantissa_s10;
  logic [4:1]  level_shift_s [6:9];
  logic [4:0]  normal_shift;
  logic [4:0]  exponent_s [10:23];

  always_ff @(posedge gclk) begin
    if (d_s5[31:16] == 16'd0) begin
      level16_s6 <= {d_s5[15:0], 16'd0};
      level_shift_s[6] <= 4'b1000;
    end else begin
      level16_s6 <= d_s5;
      level_shift_s[6] <= 4'b0000;
    end
    if (level16_s6[31:24] == 8'd0) begin
      level8_s7 <= {level16_s6[23:0], 8'd0};
      level_shift_s[7] <= level_shift_s[6] | 4'b0100;
    end else begin
      level8_s7 <= level16_s6;
      level_shift_s[7] <= level_shift_s[6];
    end
    if (level8_s7[31:28] == 4'd0) begin
      level4_s8 <= {level8_s7[27:0], 4'd0};
      level_shift_s[8] <= level_shift_s[7] | 4'b0010;
    end else begin
      level4_s8 <= level8_s7;
      level_shift_s[8] <= level_shift_s[7];
    end
    if (level4_s8[31:30] == 2'd0) begin
      level2_s9 <= {level4_s8[29:0], 2'd0};
      level_shift_s[9] <= level_shift_s[8] | 4'b0001;
    end else begin
      level2_s9 <= level4_s8;
      level_shift_s[9] <= level_shift_s[8];
    end
  end

  assign normal_shift = {level_shift_s[9], ~level2_s9[31]};

  always_ff @(posedge gclk) begin
    mantissa_s10   <= level2_s9[31] ? level2_s9[31:16] : level2_s9[30:15];
    exponent_s[10] <= ~normal_shift;
    for (int n = 11; n <= 23; n++) begin
      exponent_s[n] <= exponent_s[n - 1];
    end
  end

  // cycle 10: table seed q0 for t = (m - 32768) / 512
  logic [15:0] seed;
  logic [15:0] seed_s [11:16];
  logic [15:0] mantissa_s11;

  fde_recip_rom u_recip_rom (
    .index(mantissa_s10[14:9]),
    .value(seed)
  );

  always_ff @(posedge gclk) begin
    seed_s[11]   <= seed;
    mantissa_s11 <= mantissa_s10;
    for (int n = 12; n <= 16; n++) begin
      seed_s[n] <= seed_s[n - 1];
    end
  end

  // cycles 11 and 12: c = 2^32 - m q0 lies within 2^24 of 2^31, so the Newton-Raphson
  // step works on delta = c - 2^31 = -(m q0) mod 2^25 and q1 = q0 + rhu(q0 delta, 31)
  logic [23:0]        seed_low_product_s12;
  logic [16:0]        seed_high_product_s12;
  logic signed [24:0] delta_s13;

  always_ff @(posedge gclk) begin
    seed_low_product_s12  <= mantissa_s11 * seed_s[11][7:0];
    seed_high_product_s12 <= 17'(mantissa_s11 * seed_s[11][15:8]);
  end

  always_ff @(posedge gclk) begin
    delta_s13 <= 25'(25'd0 - ({1'b0, seed_low_product_s12} + {seed_high_product_s12, 8'd0}));
  end

  // cycles 13 to 16: q0 delta from the two bytes of q0, its rounding by 2^31, and q1
  logic signed [32:0] delta_low_product_s14;
  logic signed [32:0] delta_high_product_s14;
  logic signed [40:0] correction_sum;
  logic signed [10:0] correction_top_s15;
  logic signed [10:0] correction_s16;
  logic [15:0]        q1_s17;

  always_ff @(posedge gclk) begin
    delta_low_product_s14  <= delta_s13 * $signed({1'b0, seed_s[13][7:0]});
    delta_high_product_s14 <= delta_s13 * $signed({1'b0, seed_s[13][15:8]});
  end

  assign correction_sum = 41'(delta_low_product_s14) + (41'(delta_high_product_s14) <<< 8);

  always_ff @(posedge gclk) begin
    correction_top_s15 <= correction_sum[40:30];
    correction_s16     <= 11'((12'(correction_top_s15) + 12'sd1) >>> 1);
    q1_s17             <= 16'(seed_s[16] + 16'(correction_s16));
  end

  // cycles 17 and 18: P = H q1 from the two bytes of q1
  logic signed [23:0] p_i_low_s18;
  logic signed [23:0] p_i_high_s18;
  logic signed [23:0] p_q_low_s18;
  logic signed [23:0] p_q_high_s18;
  logic signed [31:0] p_i_s19;
  logic signed [31:0] p_q_s19;

  always_ff @(posedge gclk) begin
    p_i_low_s18  <= h_i_s[17] * $signed({1'b0, q1_s17[7:0]});
    p_i_high_s18 <= h_i_s[17] * $signed({1'b0, q1_s17[15:8]});
    p_q_low_s18  <= h_q_s[17] * $signed({1'b0, q1_s17[7:0]});
    p_q_high_s18 <= h_q_s[17] * $signed({1'b0, q1_s17[15:8]});
  end

  always_ff @(posedge gclk) begin
    p_i_s19 <= 32'(p_i_low_s18) + (32'(p_i_high_s18) <<< 8);
    p_q_s19 <= 32'(p_q_low_s18) + (32'(p_q_high_s18) <<< 8);
  end

  // cycle 19: rhu(x, e - 8) is rhu(256 x, e), which rounds for e >= 1 only; W_Q takes -P_Q
  logic signed [40:0] half_step;
  logic signed [40:0] scaled_i_s20;
  logic signed [40:0] scaled_q_s20;

  assign half_step = (exponent_s[19] == 5'd0) ? 41'sd0 : 41'sd1 <<< (exponent_s[19] - 5'd1);

  always_ff @(posedge gclk) begin
    scaled_i_s20 <= (41'(p_i_s19) <<< 8) + half_step;
    scaled_q_s20 <= half_step - (41'(p_q_s19) <<< 8);
  end

  // cycles 20 to 22: right shift by e; |W| stays below 2^25 before saturation
  logic signed [32:0] shifted16_i_s21;
  logic signed [32:0] shifted16_q_s21;
  logic signed [26:0] shifted4_i_s22;
  logic signed [26:0] shifted4_q_s22;
  logic signed [25:0] shifted_i_s23;
  logic signed [25:0] shifted_q_s23;

  always_ff @(posedge gclk) begin
    shifted16_i_s21 <= 33'(scaled_i_s20 >>> {exponent_s[20][4:3], 3'd0});
    shifted16_q_s21 <= 33'(scaled_q_s20 >>> {exponent_s[20][4:3], 3'd0});
    shifted4_i_s22  <= 27'(shifted16_i_s21 >>> {exponent_s[21][2:1], 1'b0});
    shifted4_q_s22  <= 27'(shifted16_q_s21 >>> {exponent_s[21][2:1], 1'b0});
    shifted_i_s23   <= 26'(shifted4_i_s22 >>> exponent_s[22][0]);
    shifted_q_s23   <= 26'(shifted4_q_s22 >>> exponent_s[22][0]);
  end

  // cycle 23: sat16 and the write request of the bin
  function automatic logic [15:0] sat16_of26(input logic signed [25:0] x);
    if (x > 26'sd32767) begin
      return 16'h7fff;
    end else if (x < -26'sd32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  logic [7:0] next_position_q;
  logic [7:0] position;

  assign position = first_s[23] ? 8'd0 : next_position_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_position_q <= 8'd0;
      wb_wr_bank      <= 1'b0;
      wgt_last        <= 1'b0;
    end else begin
      if (valid_s[23]) begin
        next_position_q <= position + 8'd1;
      end
      if (first_s[23]) begin
        wb_wr_bank <= bank_block_q;
      end
      wgt_last <= valid_s[23] & (position == 8'd255);
    end
  end

  always_ff @(posedge gclk) begin
    wb_wr_data <= {sat16_of26(shifted_q_s23), sat16_of26(shifted_i_s23)};
    wb_wr_addr <= position[7:1];
    wb_wr_half <= position[0];
  end

  assign wb_wr_en = valid_s[24];

endmodule
