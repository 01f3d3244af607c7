module fde_ram_sp256x32 (
  input  logic        clk,
  input  logic        gclk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic        macro_en;
  logic [31:0] macro_rd_data;

  // no access while scan shifts
  assign macro_en = en & ~scan_en;

  fakeram7_256x32 u_macro (
    .rd_out (macro_rd_data),
    .wd_in  (wr_data),
    .addr_in(addr),
    .we_in  (we),
    .ce_in  (macro_en),
    .clk    (clk)
  );

  always_ff @(posedge gclk) begin
    rd_data <= macro_rd_data;
  end

  always_comb begin
    if (scan_en) begin
      assert (!macro_en);
    end
  end

endmodule
