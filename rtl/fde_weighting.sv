module fde_weighting (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic        y_first,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  input  logic [7:0]  y_tag,
  output logic        wb_rd_en,
  output logic        wb_rd_bank,
  output logic [6:0]  wb_rd_addr,
  input  logic [63:0] wb_rd_data,
  output logic        z_valid,
  output logic        z_first,
  output logic [11:0] z_i,
  output logic [11:0] z_q,
  output logic [7:0]  z_tag
);

  logic               gclk;
  logic [7:0]         position;
  logic [7:0]         next_position_q;
  logic [7:0]         tag_q;
  logic [7:0]         valid_q;
  logic [7:0]         first_q;
  logic [1:0]         half_q;
  logic signed [11:0] y_i_delay [4];
  logic signed [11:0] y_q_delay [4];
  logic signed [12:0] y_sum_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [15:0] w_i_q;
  logic signed [15:0] w_q_q;
  logic signed [15:0] w_i_aligned_q;
  logic signed [16:0] w_sum_q;
  logic signed [16:0] w_diff_q;
  logic signed [28:0] k1_q;
  logic signed [28:0] k2_q;
  logic signed [28:0] k3_q;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [16:0] round_i_q;
  logic signed [16:0] round_q_q;
  logic signed [11:0] sat_i;
  logic signed [11:0] sat_q;
  logic signed [11:0] sat_i_q;
  logic signed [11:0] sat_q_q;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // position and bank of the incoming value
  assign position = y_first ? 8'd0 : next_position_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_position_q <= 8'd0;
      tag_q <= 8'd0;
    end else if (y_valid) begin
      next_position_q <= position + 8'd1;
      if (y_first) begin
        tag_q <= y_tag;
      end
    end
  end

  // weight read, two bins a word
  assign wb_rd_en = y_valid;
  assign wb_rd_bank = y_first ? y_tag[0] : tag_q[0];
  assign wb_rd_addr = position[7:1];

  // stream control
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_q <= 8'd0;
      first_q <= 8'd0;
    end else begin
      valid_q <= {valid_q[6:0], y_valid};
      first_q <= {first_q[6:0], y_valid & y_first};
    end
  end

  always_ff @(posedge gclk) begin
    half_q <= {half_q[0], position[0]};
  end

  // spectrum waits for the weight
  always_ff @(posedge gclk) begin
    y_i_delay[0] <= y_i;
    y_q_delay[0] <= y_q;
    for (int stage = 1; stage < 4; stage++) begin
      y_i_delay[stage] <= y_i_delay[stage - 1];
      y_q_delay[stage] <= y_q_delay[stage - 1];
    end
    y_sum_q <= y_i_delay[2] + y_q_delay[2];
  end

  // weight of the position
  assign w_i = half_q[1] ? wb_rd_data[47:32] : wb_rd_data[15:0];
  assign w_q = half_q[1] ? wb_rd_data[63:48] : wb_rd_data[31:16];

  always_ff @(posedge gclk) begin
    w_i_q <= w_i;
    w_q_q <= w_q;
  end

  // three products instead of four, exact in integers:
  // Z_I = W_I (Y_I + Y_Q) - Y_Q (W_I + W_Q), Z_Q = W_I (Y_I + Y_Q) + Y_I (W_Q - W_I)
  always_ff @(posedge gclk) begin
    w_i_aligned_q <= w_i_q;
    w_sum_q <= w_i_q + w_q_q;
    w_diff_q <= w_q_q - w_i_q;
  end

  always_ff @(posedge gclk) begin
    k1_q <= w_i_aligned_q * y_sum_q;
    k2_q <= y_i_delay[3] * w_diff_q;
    k3_q <= y_q_delay[3] * w_sum_q;
  end

  // sums with rounding, then saturation; 29 bits hold every sum exactly
  assign sum_i = k1_q - k3_q + 29'sd2048;
  assign sum_q = k1_q + k2_q + 29'sd2048;

  always_ff @(posedge gclk) begin
    round_i_q <= sum_i[28:12];
    round_q_q <= sum_q[28:12];
  end

  always_comb begin
    sat_i = round_i_q[11:0];
    if (round_i_q > 17'sd2047) begin
      sat_i = 12'sd2047;
    end else if (round_i_q < -17'sd2048) begin
      sat_i = -12'sd2048;
    end
    sat_q = round_q_q[11:0];
    if (round_q_q > 17'sd2047) begin
      sat_q = 12'sd2047;
    end else if (round_q_q < -17'sd2048) begin
      sat_q = -12'sd2048;
    end
  end

  always_ff @(posedge gclk) begin
    sat_i_q <= sat_i;
    sat_q_q <= sat_q;
    z_i <= sat_i_q;
    z_q <= sat_q_q;
  end

  assign z_valid = valid_q[7];
  assign z_first = first_q[7];
  assign z_tag = tag_q;

endmodule
