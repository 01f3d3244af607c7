module fde_weight_banks_tb;

  localparam int MaxCycles = 1 << 16;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        rd_en;
  logic        rd_bank;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic        wr_bank;
  logic [6:0]  wr_addr;
  logic        wr_half;
  logic [31:0] wr_data;

  logic [127:0] vectors [MaxCycles];
  logic [31:0]  counts [1];
  string        dir;
  int           seed;
  int           freeze;
  int           passed;
  int           failed;
  int           cycle;
  int           frozen_left;
  int           frozen_total;
  logic [31:0]  random_state;
  logic [63:0]  mask;

  fde_weight_banks u_dut (
    .clk    (clk),
    .rst    (rst),
    .run    (run),
    .scan_en(scan_en),
    .rd_en  (rd_en),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en  (wr_en),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_half(wr_half),
    .wr_data(wr_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at unfrozen cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic apply(input logic [127:0] vector);
    wr_en   = vector[127];
    wr_bank = vector[126];
    wr_addr = vector[125:119];
    wr_half = vector[118];
    wr_data = vector[117:86];
    rd_en   = vector[85];
    rd_bank = vector[84];
    rd_addr = vector[83:77];
  endtask

  // macro ports of this cycle
  task automatic check_ports();
    logic [1:0] read_now;
    logic [1:0] write_now;
    read_now = {u_dut.u_bank1.macro_rd_en, u_dut.u_bank0.macro_rd_en};
    write_now = {u_dut.u_bank1.macro_wr_en, u_dut.u_bank0.macro_wr_en};
    if (!run) begin
      check(read_now == 2'b00 && write_now == 2'b00, "bank enabled in a frozen cycle");
      return;
    end
    check(read_now == (rd_en ? (rd_bank ? 2'b10 : 2'b01) : 2'b00), "read enables");
    check(write_now == (wr_en ? (wr_bank ? 2'b10 : 2'b01) : 2'b00), "write enables");
    if (wr_en) begin
      check(u_dut.u_bank0.wr_mask == (wr_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}), "write mask");
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("freeze=%d", freeze)) begin
      freeze = 0;
    end
    random_state = 32'h9e3779b9 ^ seed;
    $readmemh({dir, "/vectors.hex"}, vectors);
    $readmemh({dir, "/counts.hex"}, counts);
    passed = 0;
    failed = 0;
    frozen_left = 0;
    frozen_total = 0;
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    apply('0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cycle = 0;
    while (cycle < counts[0]) begin
      // random freezes, short ones often and long ones now and then
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      apply(vectors[cycle]);
      #1;
      check_ports();
      if (run && vectors[cycle][65:64] != 2'b00) begin
        mask = {{32{vectors[cycle][65]}}, {32{vectors[cycle][64]}}};
        check((rd_data & mask) == (vectors[cycle][63:0] & mask), $sformatf("read data %h, expected %h",
              rd_data & mask, vectors[cycle][63:0] & mask));
      end
      @(negedge clk);
      if (run) begin
        cycle++;
      end else begin
        frozen_total++;
      end
    end
    $display("seed %0d, %0d frozen cycles", seed, frozen_total);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
