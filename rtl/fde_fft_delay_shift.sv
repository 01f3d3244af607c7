module fde_fft_delay_shift #(
  parameter int WIDTH  = 24,
  parameter int LENGTH = 1
) (
  input  logic             gclk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] entry_q [LENGTH];

  always_ff @(posedge gclk) begin
    entry_q[0] <= data_in;
    for (int index = 1; index < LENGTH; index++) begin
      entry_q[index] <= entry_q[index - 1];
    end
  end

  assign data_out = entry_q[LENGTH - 1];

endmodule
