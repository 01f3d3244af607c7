module fde_fft_inv (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [7:0]  out_tag
);

  logic        gclk;
  logic [7:0]  tag_in_q;
  logic [7:0]  tag_out_q;
  logic        valid [12];
  logic        first [12];
  logic [11:0] data_i [12];
  logic [11:0] data_q [12];
  logic [23:0] line_in [8];
  logic [23:0] line_out [8];

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  assign valid[0] = in_valid;
  assign first[0] = in_first;
  assign data_i[0] = in_i;
  assign data_q[0] = in_q;

  // stages 8 and 7, twiddle level 16
  // the loop register of the one-entry stage is its whole delay
  fde_fft_butterfly #(.SPAN(1), .SECOND(1'b1), .INVERSE(1'b1)) u_stage8 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[0]),
    .in_first (first[0]),
    .in_i     (data_i[0]),
    .in_q     (data_q[0]),
    .delay_in (line_in[0]),
    .delay_out(line_out[0]),
    .out_valid(valid[1]),
    .out_first(first[1]),
    .out_i    (data_i[1]),
    .out_q    (data_q[1])
  );

  assign line_out[0] = line_in[0];

  fde_fft_butterfly #(.SPAN(2), .SECOND(1'b0), .INVERSE(1'b1)) u_stage7 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[1]),
    .in_first (first[1]),
    .in_i     (data_i[1]),
    .in_q     (data_q[1]),
    .delay_in (line_in[1]),
    .delay_out(line_out[1]),
    .out_valid(valid[2]),
    .out_first(first[2]),
    .out_i    (data_i[2]),
    .out_q    (data_q[2])
  );

  fde_fft_delay_shift #(.WIDTH(24), .LENGTH(1)) u_delay2 (
    .gclk    (gclk),
    .data_in (line_in[1]),
    .data_out(line_out[1])
  );

  fde_fft_twiddle #(.LEVEL(16), .INVERSE(1'b1)) u_twiddle16 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[2]),
    .in_first (first[2]),
    .in_i     (data_i[2]),
    .in_q     (data_q[2]),
    .out_valid(valid[3]),
    .out_first(first[3]),
    .out_i    (data_i[3]),
    .out_q    (data_q[3])
  );

  // stages 6 and 5, twiddle level 64
  fde_fft_butterfly #(.SPAN(4), .SECOND(1'b1), .INVERSE(1'b1)) u_stage6 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[3]),
    .in_first (first[3]),
    .in_i     (data_i[3]),
    .in_q     (data_q[3]),
    .delay_in (line_in[2]),
    .delay_out(line_out[2]),
    .out_valid(valid[4]),
    .out_first(first[4]),
    .out_i    (data_i[4]),
    .out_q    (data_q[4])
  );

  fde_fft_delay_shift #(.WIDTH(24), .LENGTH(3)) u_delay4 (
    .gclk    (gclk),
    .data_in (line_in[2]),
    .data_out(line_out[2])
  );

  fde_fft_butterfly #(.SPAN(8), .SECOND(1'b0), .INVERSE(1'b1)) u_stage5 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[4]),
    .in_first (first[4]),
    .in_i     (data_i[4]),
    .in_q     (data_q[4]),
    .delay_in (line_in[3]),
    .delay_out(line_out[3]),
    .out_valid(valid[5]),
    .out_first(first[5]),
    .out_i    (data_i[5]),
    .out_q    (data_q[5])
  );

  fde_fft_delay_ring #(.WIDTH(24), .ENTRIES(6)) u_delay8 (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .data_in (line_in[3]),
    .data_out(line_out[3])
  );

  fde_fft_twiddle #(.LEVEL(64), .INVERSE(1'b1)) u_twiddle64 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[5]),
    .in_first (first[5]),
    .in_i     (data_i[5]),
    .in_q     (data_q[5]),
    .out_valid(valid[6]),
    .out_first(first[6]),
    .out_i    (data_i[6]),
    .out_q    (data_q[6])
  );

  // stages 4 and 3, twiddle level 256
  fde_fft_butterfly #(.SPAN(16), .SECOND(1'b1), .INVERSE(1'b1)) u_stage4 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[6]),
    .in_first (first[6]),
    .in_i     (data_i[6]),
    .in_q     (data_q[6]),
    .delay_in (line_in[4]),
    .delay_out(line_out[4]),
    .out_valid(valid[7]),
    .out_first(first[7]),
    .out_i    (data_i[7]),
    .out_q    (data_q[7])
  );

  fde_fft_delay_ring #(.WIDTH(24), .ENTRIES(14)) u_delay16 (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .data_in (line_in[4]),
    .data_out(line_out[4])
  );

  fde_fft_butterfly #(.SPAN(32), .SECOND(1'b0), .INVERSE(1'b1)) u_stage3 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[7]),
    .in_first (first[7]),
    .in_i     (data_i[7]),
    .in_q     (data_q[7]),
    .delay_in (line_in[5]),
    .delay_out(line_out[5]),
    .out_valid(valid[8]),
    .out_first(first[8]),
    .out_i    (data_i[8]),
    .out_q    (data_q[8])
  );

  fde_fft_delay_ring #(.WIDTH(24), .ENTRIES(30)) u_delay32 (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .data_in (line_in[5]),
    .data_out(line_out[5])
  );

  fde_fft_twiddle #(.LEVEL(256), .INVERSE(1'b1)) u_twiddle256 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[8]),
    .in_first (first[8]),
    .in_i     (data_i[8]),
    .in_q     (data_q[8]),
    .out_valid(valid[9]),
    .out_first(first[9]),
    .out_i    (data_i[9]),
    .out_q    (data_q[9])
  );

  // stages 2 and 1
  fde_fft_butterfly #(.SPAN(64), .SECOND(1'b1), .INVERSE(1'b1)) u_stage2 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[9]),
    .in_first (first[9]),
    .in_i     (data_i[9]),
    .in_q     (data_q[9]),
    .delay_in (line_in[6]),
    .delay_out(line_out[6]),
    .out_valid(valid[10]),
    .out_first(first[10]),
    .out_i    (data_i[10]),
    .out_q    (data_q[10])
  );

  fde_fft_delay_ring #(.WIDTH(24), .ENTRIES(62)) u_delay64 (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .data_in (line_in[6]),
    .data_out(line_out[6])
  );

  fde_fft_butterfly #(.SPAN(128), .SECOND(1'b0), .INVERSE(1'b1)) u_stage1 (
    .gclk     (gclk),
    .rst      (rst),
    .in_valid (valid[10]),
    .in_first (first[10]),
    .in_i     (data_i[10]),
    .in_q     (data_q[10]),
    .delay_in (line_in[7]),
    .delay_out(line_out[7]),
    .out_valid(valid[11]),
    .out_first(first[11]),
    .out_i    (data_i[11]),
    .out_q    (data_q[11])
  );

  fde_fft_delay_ram u_delay128 (
    .clk     (clk),
    .gclk    (gclk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .data_in (line_in[7]),
    .data_out(line_out[7])
  );

  assign out_valid = valid[11];
  assign out_first = first[11];
  assign out_i = data_i[11];
  assign out_q = data_q[11];

  // The tag is taken at the input and handed on behind stage 2. Blocks start at least
  // 256 cycles apart, so each register holds one block's tag until it is needed.
  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_in_q <= 8'd0;
      tag_out_q <= 8'd0;
    end else begin
      if (in_valid & in_first) begin
        tag_in_q <= in_tag;
      end
      if (valid[10] & first[10]) begin
        tag_out_q <= tag_in_q;
      end
    end
  end

  assign out_tag = tag_out_q;

endmodule
