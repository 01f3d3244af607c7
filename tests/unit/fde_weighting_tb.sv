module fde_weighting_tb;

  localparam int MaxCycles = 1 << 16;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        y_valid;
  logic        y_first;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [7:0]  y_tag;
  logic        wb_rd_en;
  logic        wb_rd_bank;
  logic [6:0]  wb_rd_addr;
  logic [63:0] wb_rd_data;
  logic        wb_wr_en;
  logic        wb_wr_bank;
  logic [6:0]  wb_wr_addr;
  logic        wb_wr_half;
  logic [31:0] wb_wr_data;
  logic        z_valid;
  logic        z_first;
  logic [11:0] z_i;
  logic [11:0] z_q;
  logic [7:0]  z_tag;

  logic [127:0] vectors [MaxCycles];
  logic [31:0]  counts [1];
  logic [127:0] vector;
  logic [33:0]  held;
  logic         held_run;
  string        dir;
  int           seed;
  int           freeze;
  int           passed;
  int           failed;
  int           cycle;
  int           frozen_left;
  int           frozen_total;
  logic [31:0]  random_state;

  fde_weighting u_dut (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .y_valid   (y_valid),
    .y_first   (y_first),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_tag     (y_tag),
    .wb_rd_en  (wb_rd_en),
    .wb_rd_bank(wb_rd_bank),
    .wb_rd_addr(wb_rd_addr),
    .wb_rd_data(wb_rd_data),
    .z_valid   (z_valid),
    .z_first   (z_first),
    .z_i       (z_i),
    .z_q       (z_q),
    .z_tag     (z_tag)
  );

  fde_weight_banks u_banks (
    .clk    (clk),
    .rst    (rst),
    .run    (run),
    .scan_en(scan_en),
    .rd_en  (wb_rd_en),
    .rd_bank(wb_rd_bank),
    .rd_addr(wb_rd_addr),
    .rd_data(wb_rd_data),
    .wr_en  (wb_wr_en),
    .wr_bank(wb_wr_bank),
    .wr_addr(wb_wr_addr),
    .wr_half(wb_wr_half),
    .wr_data(wb_wr_data)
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
    y_valid    = vector[127];
    y_first    = vector[126];
    y_i        = vector[125:114];
    y_q        = vector[113:102];
    y_tag      = vector[101:94];
    wb_wr_en   = vector[84];
    wb_wr_bank = vector[83];
    wb_wr_addr = vector[82:76];
    wb_wr_half = vector[75];
    wb_wr_data = vector[74:43];
  endtask

  task automatic check_outputs(input logic [127:0] vector);
    check(wb_rd_en == vector[93], "weight read enable");
    if (vector[93]) begin
      check(wb_rd_bank == vector[92] && wb_rd_addr == vector[91:85], $sformatf(
            "weight read bank %0d word %0d, expected %0d %0d", wb_rd_bank, wb_rd_addr, vector[92], vector[91:85]));
    end
    check(z_valid == vector[42], "z_valid");
    if (z_valid && vector[42]) begin
      check(z_first == vector[41], "z_first");
      check(z_i == vector[40:29] && z_q == vector[28:17], $sformatf("z (%0d, %0d), expected (%0d, %0d)",
            $signed(z_i), $signed(z_q), $signed(vector[40:29]), $signed(vector[28:17])));
      if (vector[41]) begin
        check(z_tag == vector[16:9], "z_tag");
      end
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
    held_run = 1'b1;
    cycle = 0;
    while (cycle < counts[0]) begin
      // random freezes, short ones often and long ones now and then
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      vector = vectors[cycle];
      apply(vector);
      #1;
      if (run) begin
        check_outputs(vector);
      end else if (!held_run) begin
        check({z_valid, z_first, z_i, z_q, z_tag} == held, "output changed in a frozen cycle");
      end
      held = {z_valid, z_first, z_i, z_q, z_tag};
      held_run = run;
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
