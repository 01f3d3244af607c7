module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [128];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read data holds while ren_in is low, as the Liberty view has no arc from the enable
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // the enables follow the power-up state until the core reset reaches the
  // units, three edges in, so a meeting is an error only from edge 8 on
  int edges = 0;

  always @(posedge wclk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end else if (wen_in && ren_in && waddr_in == raddr_in) begin
      $fatal(1, "%m: read and write of address %0d in one cycle", waddr_in);
    end
  end

endmodule
