module fde_fft_twiddle #(
  parameter int LEVEL   = 256,
  parameter bit INVERSE = 1'b0,
  parameter int WIDTH   = 12,
  parameter int SHIFT   = 9
) (
  input  logic             gclk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic             out_valid,
  output logic             out_first,
  output logic [11:0]      out_i,
  output logic [11:0]      out_q
);

  localparam int INDEX_BITS = $clog2(LEVEL);
  localparam int PRODUCT = WIDTH + 12;
  localparam int SUM = WIDTH + 13;

  logic [8:0]                count_q;
  logic [INDEX_BITS-1:0]     index;
  logic [10:0]               table_i;
  logic [9:0]                table_q;
  logic signed [10:0]        c_i;
  logic signed [9:0]         c_q;
  logic signed [WIDTH-1:0]   x_i;
  logic signed [WIDTH-1:0]   x_q;
  logic signed [WIDTH-1:0]   x_i_q;
  logic signed [WIDTH-1:0]   x_q_q;
  logic signed [WIDTH:0]     x_sum_q;
  logic signed [10:0]        c_i_q;
  logic signed [10:0]        c_diff_q;
  logic signed [10:0]        c_sum_q;
  logic signed [PRODUCT-1:0] k1_q;
  logic signed [PRODUCT-1:0] k2_q;
  logic signed [PRODUCT-1:0] k3_q;
  logic signed [SUM-1:0]     sum_i;
  logic signed [SUM-1:0]     sum_q;
  logic [1:0]                valid_q;
  logic [1:0]                first_q;

  function automatic logic signed [11:0] saturate(input logic signed [SUM-1:0] value);
    if (value > SUM'(2047)) begin
      return 12'sd2047;
    end else if (value < -SUM'(2048)) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Position of the incoming value. After a block the count holds at 256, which reads as
  // position 0, so the table is already set for the next block's first value.
  assign index = count_q[INDEX_BITS-1:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= 9'd256;
    end else if (in_valid & in_first) begin
      count_q <= 9'd1;
    end else if (!count_q[8]) begin
      count_q <= count_q + 9'd1;
    end
  end

  if (INVERSE) begin : g_inverse
    if (LEVEL == 256) begin : g_256
      fde_twiddle_inv256 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end else if (LEVEL == 64) begin : g_64
      fde_twiddle_inv64 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end else begin : g_16
      fde_twiddle_inv16 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end
  end else begin : g_forward
    if (LEVEL == 256) begin : g_256
      fde_twiddle_fwd256 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end else if (LEVEL == 64) begin : g_64
      fde_twiddle_fwd64 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end else begin : g_16
      fde_twiddle_fwd16 u_table (.index(index), .c_i(table_i), .c_q(table_q));
    end
  end

  assign c_i = table_i;
  assign c_q = table_q;
  assign x_i = in_i;
  assign x_q = in_q;

  // Three products instead of four, exact in integers:
  // I = c_I (x_I + x_Q) - x_Q (c_I + c_Q), Q = c_I (x_I + x_Q) + x_I (c_Q - c_I).
  // The coefficient sums stay within 11 bits, as c_I lies in [-512, 512] and c_Q in [-512, 511].
  always_ff @(posedge gclk) begin
    x_i_q <= x_i;
    x_q_q <= x_q;
    x_sum_q <= (WIDTH + 1)'(x_i) + (WIDTH + 1)'(x_q);
    c_i_q <= c_i;
    c_diff_q <= 11'(c_q) - c_i;
    c_sum_q <= c_i + 11'(c_q);
  end

  always_ff @(posedge gclk) begin
    k1_q <= c_i_q * x_sum_q;
    k2_q <= x_i_q * c_diff_q;
    k3_q <= x_q_q * c_sum_q;
  end

  // sums, rounding and saturation
  assign sum_i = (SUM'(k1_q) - SUM'(k3_q) + SUM'(1 << (SHIFT - 1))) >>> SHIFT;
  assign sum_q = (SUM'(k1_q) + SUM'(k2_q) + SUM'(1 << (SHIFT - 1))) >>> SHIFT;

  always_ff @(posedge gclk) begin
    out_i <= saturate(sum_i);
    out_q <= saturate(sum_q);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_q <= 2'd0;
      first_q <= 2'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_q <= {valid_q[0], in_valid};
      first_q <= {first_q[0], in_valid & in_first};
      out_valid <= valid_q[1];
      out_first <= first_q[1];
    end
  end

endmodule
