module weight_calc_tb;

  localparam int MaxBlocks = 160;
  localparam int MaxCycles = MaxBlocks * 700;
  localparam int Latency = 24;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        h_valid;
  logic        h_first;
  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [7:0]  h_tag;
  logic [28:0] cfg0;
  logic [28:0] cfg1;
  logic        wb_wr_en;
  logic        wb_wr_bank;
  logic [6:0]  wb_wr_addr;
  logic        wb_wr_half;
  logic [31:0] wb_wr_data;
  logic        wgt_last;

  logic [31:0] blocks [MaxBlocks];
  logic [63:0] values [MaxBlocks * 256];
  logic [31:0] counts [1];

  // unfrozen cycle n presents value schedule[n] (block * 256 + position) or nothing (-1)
  int          schedule [MaxCycles];
  int          schedule_length;
  int          block_count;

  string       dir;
  int          seed;
  int          freeze;
  int          passed;
  int          failed;
  int          unfrozen;
  int          frozen_total;
  int          frozen_left;
  int          writes;
  int          lasts;
  logic [31:0] random_state;

  fde_weight_calc u_dut (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .h_valid   (h_valid),
    .h_first   (h_first),
    .h_i       (h_i),
    .h_q       (h_q),
    .h_tag     (h_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .wb_wr_en  (wb_wr_en),
    .wb_wr_bank(wb_wr_bank),
    .wb_wr_addr(wb_wr_addr),
    .wb_wr_half(wb_wr_half),
    .wb_wr_data(wb_wr_data),
    .wgt_last  (wgt_last)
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
        $display("FAIL at unfrozen cycle %0d: %s", unfrozen, message);
      end
    end
  endtask

  task automatic build_schedule();
    int n;
    int gap;
    n = 0;
    for (int b = 0; b < block_count; b++) begin
      case (next_random() % 6)
        0, 1: gap = 0;
        2: gap = 1 + next_random() % 3;
        3: gap = 1 + next_random() % 40;
        default: gap = next_random() % 350;
      endcase
      for (int i = 0; i < gap; i++) begin
        schedule[n++] = -1;
      end
      for (int p = 0; p < 256; p++) begin
        schedule[n++] = b * 256 + p;
      end
    end
    for (int i = 0; i < Latency + 8; i++) begin
      schedule[n++] = -1;
    end
    schedule_length = n;
  endtask

  function automatic bit is_written(input int b);
    return int'(blocks[b][6:2]) >= (1 << blocks[b][10:8]) - 1;
  endfunction

  // inputs of unfrozen cycle n; the settings are right only when a first value is taken
  task automatic present(input int n);
    int entry;
    int b;
    logic [28:0] settings;
    entry = n < schedule_length ? schedule[n] : -1;
    cfg0 = 29'(next_random());
    cfg1 = 29'(next_random());
    h_tag = 8'(next_random());
    if (entry < 0) begin
      h_valid = 1'b0;
      h_first = 1'(next_random());
      h_i = 16'(next_random());
      h_q = 16'(next_random());
      return;
    end
    b = entry / 256;
    h_valid = 1'b1;
    h_first = entry % 256 == 0;
    h_i = values[entry][15:0];
    h_q = values[entry][31:16];
    if (h_first) begin
      h_tag = blocks[b][7:0];
      settings = {blocks[b][26:11], 6'(next_random()), 4'(next_random()), blocks[b][10:8]};
      if (blocks[b][7]) begin
        cfg1 = settings;
      end else begin
        cfg0 = settings;
      end
    end
  endtask

  // write request of the value taken 24 unfrozen cycles ago
  task automatic check_output();
    int entry;
    int b;
    int p;
    entry = unfrozen >= Latency ? schedule[unfrozen - Latency] : -1;
    if (entry >= 0 && !is_written(entry / 256)) begin
      entry = -1;
    end
    if (entry < 0) begin
      check(!wb_wr_en && !wgt_last, "write request without a written bin");
      return;
    end
    b = entry / 256;
    p = entry % 256;
    check(wb_wr_en, "write request missing");
    check(wb_wr_bank == !blocks[b][0], "bank");
    check(wb_wr_addr == 7'(p / 2) && wb_wr_half == p[0], "address");
    check(wgt_last == (p == 255), "wgt_last");
    check(wb_wr_data == values[entry][63:32],
          $sformatf("block %0d position %0d: H (%0d, %0d) n0 %0d: W (%0d, %0d), expected (%0d, %0d)", b, p,
                    $signed(values[entry][15:0]), $signed(values[entry][31:16]), blocks[b][26:11],
                    $signed(wb_wr_data[15:0]), $signed(wb_wr_data[31:16]),
                    $signed(values[entry][47:32]), $signed(values[entry][63:48])));
    if (run) begin
      writes++;
      lasts += int'(wgt_last);
    end
  endtask

  initial begin
    int written;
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
    $readmemh({dir, "/blocks.hex"}, blocks);
    $readmemh({dir, "/values.hex"}, values);
    $readmemh({dir, "/counts.hex"}, counts);
    block_count = int'(counts[0]);
    build_schedule();
    written = 0;
    for (int b = 0; b < block_count; b++) begin
      written += int'(is_written(b));
    end
    passed = 0;
    failed = 0;
    frozen_left = 0;
    frozen_total = 0;
    writes = 0;
    lasts = 0;
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    present(schedule_length);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    unfrozen = 0;
    while (unfrozen < schedule_length) begin
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      present(unfrozen);
      #1;
      check_output();
      @(negedge clk);
      if (run) begin
        unfrozen++;
      end else begin
        frozen_total++;
      end
    end
    check(writes == 256 * written, $sformatf("%0d writes, expected %0d", writes, 256 * written));
    check(lasts == written, $sformatf("%0d wgt_last pulses, expected %0d", lasts, written));
    $display("seed %0d: %0d blocks, %0d written, %0d unfrozen and %0d frozen cycles", seed, block_count, written,
             unfrozen, frozen_total);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
