module fde_fft_delay_ram (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic [23:0] data_in,
  output logic [23:0] data_out
);

  logic [6:0]  pointer_q;
  logic [6:0]  read_pointer;
  logic [63:0] write_mask;
  logic [63:0] read_word;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pointer_q <= 7'd0;
    end else begin
      pointer_q <= pointer_q + 7'd1;
    end
  end

  // one value a cycle into its half of the word
  assign write_mask = pointer_q[0] ? {16'd0, {24{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}};

  // A word is read on odd pointers, two cycles before its low half is due, so the read
  // address is always the word after next and never the one being written.
  assign read_pointer = pointer_q + 7'd3;

  fde_ram_rf64x64 u_ram (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .rd_en  (run & pointer_q[0]),
    .rd_addr(read_pointer[6:1]),
    .rd_data(read_word),
    .wr_en  (run),
    .wr_addr(pointer_q[6:1]),
    .wr_data({16'd0, data_in, data_in}),
    .wr_mask(write_mask)
  );

  assign data_out = pointer_q[0] ? read_word[23:0] : read_word[47:24];

endmodule
