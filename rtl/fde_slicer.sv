module fde_slicer (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        z_valid,
  input  logic        z_first,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic [7:0]  z_tag,
  input  logic [28:0] cfg0,
  input  logic [28:0] cfg1,
  output logic        soft_valid,
  output logic        soft_first,
  output logic [7:0]  soft_data,
  output logic        d_valid,
  output logic        d_first,
  output logic        d_dec,
  output logic [7:0]  d_tag
);

  logic               gclk;
  logic [28:0]        cfg;
  logic [4:0]         first_sent_block;
  logic signed [12:0] rounded;
  logic signed [7:0]  soft_value;
  logic               valid_q;
  logic               first_q;
  logic [7:0]         position_q;
  logic signed [7:0]  soft_q;
  logic               decision_q;
  logic [5:0]         main_delay_q;
  logic               send_q;
  logic [7:0]         tag_q;
  logic [8:0]         window;
  logic               own_decision;
  logic               in_soft_window;
  logic               keep_shift;
  logic [63:0]        kept_q;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // packet settings at the first value
  assign cfg = z_tag[7] ? cfg1 : cfg0;

  // first block with soft values, M + 2
  always_comb begin
    case (cfg[2:0])
      3'd0:    first_sent_block = 5'd3;
      3'd1:    first_sent_block = 5'd4;
      3'd2:    first_sent_block = 5'd6;
      3'd3:    first_sent_block = 5'd10;
      default: first_sent_block = 5'd18;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      main_delay_q <= 6'd0;
      send_q <= 1'b0;
      tag_q <= 8'd0;
    end else if (z_valid && z_first) begin
      main_delay_q <= cfg[12:7];
      send_q <= z_tag[6:2] >= first_sent_block;
      tag_q <= z_tag;
    end
  end

  // soft value and decision
  assign rounded = (13'(signed'(z_i)) + 13'sd2) >>> 2;

  always_comb begin
    soft_value = rounded[7:0];
    if (rounded > 13'sd127) begin
      soft_value = 8'sd127;
    end else if (rounded < -13'sd128) begin
      soft_value = -8'sd128;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      position_q <= 8'd0;
    end else begin
      valid_q <= z_valid;
      first_q <= z_valid & z_first;
      if (z_valid) begin
        position_q <= z_first ? 8'd0 : position_q + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    soft_q <= soft_value;
    decision_q <= ~z_i[11];
  end

  // position plus main delay: 64 and up is the block's own decision, 64 to 255 the soft window
  assign window = {1'b0, position_q} + {3'b000, main_delay_q};
  assign own_decision = |window[8:6];
  assign in_soft_window = ~window[8] & (|window[7:6]);

  // decisions of positions 192 to 255 shift in, and shift out in order at positions 0 to 63 of the next block;
  // they start as +1 after reset so that the first block's tracking input is defined
  assign keep_shift = valid_q & (position_q[7:6] == 2'b11 || position_q[7:6] == 2'b00);

  always_ff @(posedge gclk) begin
    if (rst) begin
      kept_q <= '1;
    end else if (keep_shift) begin
      kept_q <= {decision_q, kept_q[63:1]};
    end
  end

  // outputs
  always_ff @(posedge gclk) begin
    if (rst) begin
      soft_valid <= 1'b0;
      soft_first <= 1'b0;
      d_valid <= 1'b0;
      d_first <= 1'b0;
    end else begin
      soft_valid <= valid_q & send_q & in_soft_window;
      soft_first <= valid_q & send_q & (window == 9'd64);
      d_valid <= valid_q;
      d_first <= first_q;
    end
  end

  always_ff @(posedge gclk) begin
    soft_data <= soft_q;
    d_dec <= own_decision ? decision_q : kept_q[0];
  end

  assign d_tag = tag_q;

endmodule
