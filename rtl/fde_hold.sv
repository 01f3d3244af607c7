module fde_hold (
  input  logic       clk,
  input  logic       rst_s1,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       soft_ready,
  output logic       run,
  input  logic       out_valid,
  input  logic       out_first,
  input  logic [7:0] out_data,
  output logic       soft_valid,
  output logic       soft_first,
  output logic [7:0] soft_data
);

  logic ready_q;
  logic gclk;

  // ready pin register, held at 1 one cycle ahead of the units' reset so
  // that every gated register sees clock edges while it is reset
  always_ff @(posedge clk) begin
    if (rst_s1) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= soft_ready;
    end
  end

  assign run = ready_q;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // output stages
  logic       stage_valid;
  logic       stage_first;
  logic [7:0] stage_data;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= out_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage_first <= out_first;
    stage_data  <= out_data;
    soft_first  <= stage_first;
    soft_data   <= stage_data;
  end

  // soft_valid is never frozen: it follows the second stage's load and so
  // drops in the first frozen cycle
  always_ff @(posedge clk) begin
    if (rst_s1 || rst) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= stage_valid & run;
    end
  end

endmodule
