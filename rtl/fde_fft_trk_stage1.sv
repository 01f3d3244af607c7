module fde_fft_trk_stage1 (
  input  logic       gclk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic       in_first,
  input  logic       in_dec,
  output logic [1:0] delay_in,
  input  logic [1:0] delay_out,
  output logic       out_valid,
  output logic       out_first,
  output logic [2:0] out_i,
  output logic [2:0] out_q
);

  logic [8:0] count_q;
  logic       phase;
  logic       sum_first;
  logic       sum_valid;
  logic [8:0] out_count_q;
  logic [1:0] loop_q;
  logic       result_sum_q;
  logic [1:0] value;
  logic [1:0] value_q;
  logic [1:0] result_pair_q;
  logic       result_valid_q;
  logic       result_first_q;

  // Frame position, counted from the first decision. Once a block has drained the count
  // holds in the first half of a frame, where the next block's first decision arrives.
  assign phase = count_q[7];

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= 9'd383;
    end else if (in_valid & in_first) begin
      count_q <= 9'd1;
    end else if (count_q != 9'd383) begin
      count_q <= count_q + 9'd1;
    end
  end

  // output block: the sum of positions 0 and 128 leads, 256 values follow
  assign sum_first = count_q == 9'd128;
  assign sum_valid = sum_first | ~out_count_q[8];

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_count_q <= 9'h100;
    end else if (sum_first) begin
      out_count_q <= 9'd1;
    end else if (!out_count_q[8]) begin
      out_count_q <= out_count_q + 9'd1;
    end
  end

  // The line holds the decision in the first half of a frame and the pair of decisions
  // in the second, which codes their difference of 0 or +-512.
  always_ff @(posedge gclk) begin
    loop_q <= {phase & delay_out[0], in_dec};
  end

  assign delay_in = loop_q;

  // sum or difference of the pair, in units of 256
  always_ff @(posedge gclk) begin
    result_sum_q <= phase;
    result_pair_q <= phase ? {delay_out[0], in_dec} : delay_out;
  end

  // a value of 0 or +-2 is kept as its sign and whether it is nonzero
  always_comb begin
    case ({result_sum_q, result_pair_q})
      3'b111: value = 2'b01;
      3'b100: value = 2'b11;
      3'b010: value = 2'b01;
      3'b001: value = 2'b11;
      default: value = 2'b00;
    endcase
  end

  always_ff @(posedge gclk) begin
    value_q <= value;
  end

  assign out_i = {value_q[1], value_q[0], 1'b0};
  assign out_q = 3'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      result_first_q <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      result_valid_q <= sum_valid;
      result_first_q <= sum_first;
      out_valid <= result_valid_q;
      out_first <= result_first_q;
    end
  end

endmodule
