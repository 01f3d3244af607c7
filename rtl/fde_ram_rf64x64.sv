module fde_ram_rf64x64 (
  input  logic        clk,
  input  logic        gclk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic        macro_rd_en;
  logic        macro_wr_en;
  logic [63:0] macro_rd_data;

  // no access while scan shifts
  assign macro_rd_en = rd_en & ~scan_en;
  assign macro_wr_en = wr_en & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rdata_out(macro_rd_data),
    .wdata_in (wr_data),
    .wmask_in (wr_mask),
    .waddr_in (wr_addr),
    .raddr_in (rd_addr),
    .wen_in   (macro_wr_en),
    .ren_in   (macro_rd_en),
    .wclk     (clk),
    .rclk     (clk)
  );

  always_ff @(posedge gclk) begin
    rd_data <= macro_rd_data;
  end

  always_comb begin
    if (scan_en) begin
      assert (!macro_rd_en && !macro_wr_en);
    end
  end

endmodule
