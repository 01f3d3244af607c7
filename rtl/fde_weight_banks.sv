module fde_weight_banks (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [6:0]  wr_addr,
  input  logic        wr_half,
  input  logic [31:0] wr_data
);

  logic        gclk;
  logic        bank0_rd_en;
  logic        bank1_rd_en;
  logic        bank0_wr_en;
  logic        bank1_wr_en;
  logic [63:0] word_data;
  logic [63:0] word_mask;
  logic [63:0] bank0_rd_data;
  logic [63:0] bank1_rd_data;
  logic        rd_bank_q1;
  logic        rd_bank_q2;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // port enables
  assign bank0_rd_en = rd_en & run & ~rd_bank;
  assign bank1_rd_en = rd_en & run & rd_bank;
  assign bank0_wr_en = wr_en & run & ~wr_bank;
  assign bank1_wr_en = wr_en & run & wr_bank;

  // one bin per write, placed by the mask
  assign word_data = {wr_data, wr_data};
  assign word_mask = {{32{wr_half}}, {32{~wr_half}}};

  fde_ram_rf128x64 u_bank0 (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .rd_en  (bank0_rd_en),
    .rd_addr(rd_addr),
    .rd_data(bank0_rd_data),
    .wr_en  (bank0_wr_en),
    .wr_addr(wr_addr),
    .wr_data(word_data),
    .wr_mask(word_mask)
  );

  fde_ram_rf128x64 u_bank1 (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .rd_en  (bank1_rd_en),
    .rd_addr(rd_addr),
    .rd_data(bank1_rd_data),
    .wr_en  (bank1_wr_en),
    .wr_addr(wr_addr),
    .wr_data(word_data),
    .wr_mask(word_mask)
  );

  // bank select, aligned with the wrappers' read registers
  always_ff @(posedge gclk) begin
    rd_bank_q1 <= rd_bank;
    rd_bank_q2 <= rd_bank_q1;
  end

  assign rd_data = rd_bank_q2 ? bank1_rd_data : bank0_rd_data;

endmodule
