module fde_spec_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic        y_first,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,
  input  logic [7:0]  y_tag,
  input  logic        rd_en,
  input  logic [1:0]  rd_slot,
  input  logic [6:0]  rd_pair,
  output logic [47:0] rd_data
);

  logic        gclk;
  logic [7:0]  next_position_q;
  logic [1:0]  slot_q;
  logic [23:0] even_q;
  logic [23:0] odd_q;
  logic        direct_write;
  logic        direct_store;
  logic [7:0]  direct_addr;
  logic [7:0]  read_addr;
  logic [1:0]  read_store;
  logic        conflict;
  logic        pending_q;
  logic        pending_store_q;
  logic [7:0]  pending_addr_q;
  logic        write_store;
  logic [7:0]  write_addr;
  logic [63:0] write_word;
  logic [1:0]  write_go;
  logic        ram0_en;
  logic        ram1_en;
  logic [7:0]  ram0_addr;
  logic [7:0]  ram1_addr;
  logic [63:0] ram0_rd_data;
  logic [63:0] ram1_rd_data;
  logic        rd_store_q1;
  logic        rd_store_q2;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // position in the block and slot of the block
  always_ff @(posedge gclk) begin
    if (rst) begin
      next_position_q <= 8'd0;
      slot_q <= 2'd0;
    end else if (y_valid) begin
      if (y_first) begin
        next_position_q <= 8'd1;
        slot_q <= y_tag[1:0];
      end else begin
        next_position_q <= next_position_q + 8'd1;
      end
    end
  end

  // even position waits for its odd partner
  always_ff @(posedge gclk) begin
    if (y_valid && (y_first || !next_position_q[0])) begin
      even_q <= {y_q, y_i};
    end
  end

  // pair 2j + s goes to store s, word 64 slot + j
  assign direct_write = y_valid & ~y_first & next_position_q[0];
  assign direct_store = next_position_q[1];
  assign direct_addr = {slot_q, next_position_q[7:2]};

  assign read_store = {rd_en & rd_pair[0], rd_en & ~rd_pair[0]};
  assign read_addr = {rd_slot, rd_pair[6:1]};

  // a read keeps its cycle, and the write it meets follows in the next one
  assign conflict = direct_write & (direct_store ? read_store[1] : read_store[0]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= conflict;
    end
  end

  // the waiting word keeps its odd half here, and its even half stays in even_q, which the next even
  // value replaces only at the end of the cycle in which the waiting write is made
  always_ff @(posedge gclk) begin
    if (conflict) begin
      pending_store_q <= direct_store;
      pending_addr_q <= direct_addr;
      odd_q <= {y_q, y_i};
    end
  end

  // at most one write a cycle, so both stores share the write address and data
  assign write_store = pending_q ? pending_store_q : direct_store;
  assign write_addr = pending_q ? pending_addr_q : direct_addr;
  assign write_word = {16'd0, pending_q ? odd_q : {y_q, y_i}, even_q};
  assign write_go[0] = (pending_q | (direct_write & ~conflict)) & ~write_store;
  assign write_go[1] = (pending_q | (direct_write & ~conflict)) & write_store;

  // ports of the two stores
  assign ram0_en = run & (read_store[0] | write_go[0]);
  assign ram1_en = run & (read_store[1] | write_go[1]);
  assign ram0_addr = read_store[0] ? read_addr : write_addr;
  assign ram1_addr = read_store[1] ? read_addr : write_addr;

  fde_ram_sp256x64 u_ram0 (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .en     (ram0_en),
    .we     (~read_store[0]),
    .addr   (ram0_addr),
    .wr_data(write_word),
    .rd_data(ram0_rd_data)
  );

  fde_ram_sp256x64 u_ram1 (
    .clk    (clk),
    .gclk   (gclk),
    .scan_en(scan_en),
    .en     (ram1_en),
    .we     (~read_store[1]),
    .addr   (ram1_addr),
    .wr_data(write_word),
    .rd_data(ram1_rd_data)
  );

  // read data of the addressed store
  always_ff @(posedge gclk) begin
    rd_store_q1 <= rd_pair[0];
    rd_store_q2 <= rd_store_q1;
  end

  assign rd_data = rd_store_q2 ? ram1_rd_data[47:0] : ram0_rd_data[47:0];

  // writes of one store are four cycles apart and so are its reads, so a waiting write never meets another access
  always_ff @(posedge clk) begin
    if (!rst && run && pending_q) begin
      assert (!(pending_store_q ? read_store[1] : read_store[0]));
      assert (!(direct_write && direct_store == pending_store_q));
    end
  end

endmodule
