module fde_fft_butterfly #(
  parameter int SPAN    = 1,
  parameter bit SECOND  = 1'b0,
  parameter bit INVERSE = 1'b0,
  parameter int WIDTH   = 12
) (
  input  logic               gclk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [WIDTH-1:0]   in_i,
  input  logic [WIDTH-1:0]   in_q,
  output logic [2*WIDTH-1:0] delay_in,
  input  logic [2*WIDTH-1:0] delay_out,
  output logic               out_valid,
  output logic               out_first,
  output logic [WIDTH-1:0]   out_i,
  output logic [WIDTH-1:0]   out_q
);

  localparam int PHASE_BIT = $clog2(SPAN);
  localparam int WIDE = WIDTH + 1;
  localparam logic [8:0] HOLD = 9'(256 + SPAN - 1);
  localparam logic signed [WIDTH+1:0] HIGH = (WIDTH + 2)'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [WIDTH+1:0] LOW = -(WIDTH + 2)'(1 << (WIDTH - 1));

  logic [8:0]              count_q;
  logic                    phase;
  logic                    turn;
  logic                    sum_first;
  logic                    sum_valid;
  logic [8:0]              out_count_q;
  logic signed [WIDTH-1:0] a_i;
  logic signed [WIDTH-1:0] a_q;
  logic signed [WIDTH-1:0] x_i;
  logic signed [WIDTH-1:0] x_q;
  logic signed [WIDTH:0]   b_i;
  logic signed [WIDTH:0]   b_q;
  logic signed [WIDTH:0]   sum_i;
  logic signed [WIDTH:0]   sum_q;
  logic signed [WIDTH:0]   diff_i;
  logic signed [WIDTH:0]   diff_q;
  logic signed [WIDTH:0]   loop_i_q;
  logic signed [WIDTH:0]   loop_q_q;
  logic                    loop_phase_q;
  logic                    loop_turn_q;
  logic                    loop_halve;
  logic                    loop_rotate;
  logic signed [WIDTH-1:0] loop_i;
  logic signed [WIDTH-1:0] loop_q;
  logic signed [WIDTH:0]   result_i;
  logic signed [WIDTH:0]   result_q;

  // optional halving with rounding half up, then saturation
  function automatic logic signed [WIDTH-1:0] shape(input logic signed [WIDTH:0] value, input logic halve);
    logic signed [WIDTH+1:0] rounded;
    rounded = (WIDTH + 2)'(value);
    if (halve) begin
      rounded = (rounded + 1) >>> 1;
    end
    if (rounded > HIGH) begin
      return HIGH[WIDTH-1:0];
    end else if (rounded < LOW) begin
      return LOW[WIDTH-1:0];
    end
    return rounded[WIDTH-1:0];
  endfunction

  // Frame position, counted from the first value. Once a block has drained the count holds
  // in the first half of a frame, where the next block's first value arrives, so the phase
  // and the turn come from the register alone.
  assign phase = count_q[PHASE_BIT];
  assign turn = count_q[PHASE_BIT + 1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= HOLD;
    end else if (in_valid & in_first) begin
      count_q <= 9'd1;
    end else if (count_q != HOLD) begin
      count_q <= count_q + 9'd1;
    end
  end

  // output block: the sum of positions 0 and SPAN leads, 256 values follow
  assign sum_first = count_q == 9'(SPAN);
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

  // butterfly
  assign a_i = delay_out[WIDTH-1:0];
  assign a_q = delay_out[2*WIDTH-1:WIDTH];
  assign x_i = in_i;
  assign x_q = in_q;

  always_comb begin
    b_i = WIDE'(x_i);
    b_q = WIDE'(x_q);
    if (SECOND && !INVERSE && turn) begin
      b_i = WIDE'(x_q);
      b_q = -WIDE'(x_i);
    end
    sum_i = WIDE'(a_i) + b_i;
    sum_q = WIDE'(a_q) + b_q;
    diff_i = WIDE'(a_i) - b_i;
    diff_q = WIDE'(a_q) - b_q;
  end

  // feedback: the input in the first half of a frame, the difference in the second
  always_ff @(posedge gclk) begin
    loop_i_q <= phase ? diff_i : WIDE'(x_i);
    loop_q_q <= phase ? diff_q : WIDE'(x_q);
    loop_phase_q <= phase;
    loop_turn_q <= phase & turn;
  end

  // stage kind applied behind the registers, so that none of them holds a constant
  assign loop_halve = SECOND & loop_phase_q;
  assign loop_rotate = SECOND & INVERSE & loop_turn_q;

  always_comb begin
    loop_i = shape(loop_i_q, loop_halve);
    loop_q = shape(loop_q_q, loop_halve);
    if (loop_rotate) begin
      delay_in = {loop_i, -loop_q};
    end else begin
      delay_in = {loop_q, loop_i};
    end
  end

  // output: the line's value in the first half of a frame, the sum in the second
  assign result_i = phase ? sum_i : WIDE'(a_i);
  assign result_q = phase ? sum_q : WIDE'(a_q);

  if (SPAN > 1) begin : g_split
    logic signed [WIDTH:0] result_i_q;
    logic signed [WIDTH:0] result_q_q;
    logic                  result_phase_q;
    logic                  result_valid_q;
    logic                  result_first_q;

    always_ff @(posedge gclk) begin
      result_i_q <= result_i;
      result_q_q <= result_q;
      result_phase_q <= phase;
      out_i <= shape(result_i_q, SECOND & result_phase_q);
      out_q <= shape(result_q_q, SECOND & result_phase_q);
    end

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
  end else begin : g_single
    // a one-entry loop leaves no room for a split, so the sum is finished in one cycle
    always_ff @(posedge gclk) begin
      out_i <= shape(result_i, SECOND & phase);
      out_q <= shape(result_q, SECOND & phase);
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end else begin
        out_valid <= sum_valid;
        out_first <= sum_first;
      end
    end
  end

endmodule
